"""Bit-exact reference model of the Osorno-TEQ lane datapath and its port formats."""

import math
from collections import namedtuple

# Frame geometry
FRAME_SYMBOLS = 3240
FRAME_SAMPLES = 2 * FRAME_SYMBOLS
FRAME_BEATS = FRAME_SAMPLES // 4
LANES = 4
CORE_SYMBOLS = 810
OVERLAP_SYMBOLS = 8
SEGMENT_SYMBOLS = CORE_SYMBOLS + 2 * OVERLAP_SYMBOLS
SEGMENT_SAMPLES = 2 * SEGMENT_SYMBOLS
SEGMENT_BEATS = SEGMENT_SAMPLES // 4
HEADER_BEATS = 8
MAX_FF_TAPS = 7
UNIT_VARIANCE = 2048
NO_CANDIDATE = 131071


# Integer helpers

def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def ssat6(x):
    return max(-31, min(31, x))


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def signed_field(word, lsb, width):
    value = field(word, lsb, width)
    return value - (1 << width) if value >> (width - 1) else value


def put(value, lsb, width):
    return (value & ((1 << width) - 1)) << lsb


def round_half_up(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


# Tables
#
# Each table is computed from its formula and checked at import against the
# figures typed in from the Osorno-TEQ specification.

GF = [min(255, round_half_up(8192, i + 32)) for i in range(64)]
LAM = [min(255, math.floor(256 * math.tanh(m / 4) + 0.5)) for m in range(32)]
ATAN = [math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5) for i in range(12)]

RING_SIZES = (4, 12, 16)
RING_THETA = (128, 128, 64)


def ring_phase(ring, index):
    size = RING_SIZES[ring]
    return round_half_up(RING_THETA[ring] * size + index * 1024, size) % 1024


PSI = [[ring_phase(k, i) for i in range(RING_SIZES[k])] for k in range(3)]

# Osorno-TEQ specification, section "Symbol processing" (ring index to label),
# which is the bit mapping of ETSI EN 302 307-1, section 5.4.4
RING_LABELS = (
    (17, 21, 23, 19),
    (0, 1, 5, 4, 20, 22, 6, 7, 3, 2, 18, 16),
    (8, 25, 9, 13, 29, 12, 28, 30, 14, 31, 15, 11, 27, 10, 26, 24),
)


def _label_points():
    points = [None] * 32
    for k, labels in enumerate(RING_LABELS):
        for i, label in enumerate(labels):
            angle = 2 * math.pi * (RING_THETA[k] / 1024 + i / RING_SIZES[k])
            phase = math.floor(angle * 1024 / (2 * math.pi) + 0.5) % 1024
            uc_i = math.floor(1024 * math.cos(angle) + 0.5)
            uc_q = math.floor(1024 * math.sin(angle) + 0.5)
            points[label] = (k + 1, phase, uc_i, uc_q)
    return points


LABEL_POINTS = _label_points()
LABEL_RING = [point[0] for point in LABEL_POINTS]
LABEL_PHASE = [point[1] for point in LABEL_POINTS]
UC_I = [point[2] for point in LABEL_POINTS]
UC_Q = [point[3] for point in LABEL_POINTS]

# Osorno-TEQ specification, section "Symbol processing" (gf)
_SPEC_GF = (
    255, 248, 241, 234, 228, 221, 216, 210, 205, 200, 195, 191, 186, 182, 178, 174,
    171, 167, 164, 161, 158, 155, 152, 149, 146, 144, 141, 139, 137, 134, 132, 130,
    128, 126, 124, 122, 120, 119, 117, 115, 114, 112, 111, 109, 108, 106, 105, 104,
    102, 101, 100, 99, 98, 96, 95, 94, 93, 92, 91, 90, 89, 88, 87, 86,
)

# Osorno-TEQ specification, section "Symbol processing" (LAM)
_SPEC_LAM = (0, 63, 118, 163, 195, 217, 232, 241, 247, 250, 253, 254) + (255,) * 20

# Osorno-TEQ specification, section "Symbol processing" (ATAN)
_SPEC_ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

# Osorno-TEQ specification, section "Constellation": ring, phase, UC I, UC Q
_SPEC_LABEL_POINTS = (
    (2, 128, 724, 724), (2, 213, 265, 989), (2, 896, 724, -724), (2, 811, 265, -989),
    (2, 384, -724, 724), (2, 299, -265, 989), (2, 640, -724, -724), (2, 725, -265, -989),
    (3, 64, 946, 392), (3, 192, 392, 946), (3, 896, 724, -724), (3, 768, 0, -1024),
    (3, 384, -724, 724), (3, 256, 0, 1024), (3, 576, -946, -392), (3, 704, -392, -946),
    (2, 43, 989, 265), (1, 128, 724, 724), (2, 981, 989, -265), (1, 896, 724, -724),
    (2, 469, -989, 265), (1, 384, -724, 724), (2, 555, -989, -265), (1, 640, -724, -724),
    (3, 0, 1024, 0), (3, 128, 724, 724), (3, 960, 946, -392), (3, 832, 392, -946),
    (3, 448, -946, 392), (3, 320, -392, 946), (3, 512, -1024, 0), (3, 640, -724, -724),
)

assert GF == list(_SPEC_GF)
assert LAM == list(_SPEC_LAM)
assert ATAN == list(_SPEC_ATAN)
assert LABEL_POINTS == list(_SPEC_LABEL_POINTS)
assert sorted(sum(RING_LABELS, ())) == list(range(32))
assert all(LABEL_PHASE[label] == PSI[k][i]
           for k, labels in enumerate(RING_LABELS) for i, label in enumerate(labels))


# Coefficient words

FilterSet = namedtuple("FilterSet", "taps h g_lin")
DemapSet = namedtuple("DemapSet", "radii weights llr_scale nvar")


def unpack_filter_word(word):
    taps = [(signed_field(word, 20 * t, 10), signed_field(word, 20 * t + 10, 10))
            for t in range(MAX_FF_TAPS)]
    h = [(signed_field(word, 140 + 20 * i, 10), signed_field(word, 150 + 20 * i, 10))
         for i in range(4)]
    return FilterSet(taps, h, field(word, 220, 12))


def pack_filter_word(taps, h, g_lin, reserved=0):
    assert len(taps) <= MAX_FF_TAPS and len(h) == 4
    word = 0
    for t, (ci, cq) in enumerate(taps):
        assert -512 <= ci < 512 and -512 <= cq < 512
        word |= put(ci, 20 * t, 10) | put(cq, 20 * t + 10, 10)
    for i, (hi, hq) in enumerate(h):
        assert -512 <= hi < 512 and -512 <= hq < 512
        word |= put(hi, 140 + 20 * i, 10) | put(hq, 150 + 20 * i, 10)
    assert 0 <= g_lin < 4096
    return word | put(g_lin, 220, 12) | put(reserved, 232, 24)


def unpack_demap_word(word):
    return DemapSet(
        radii=[field(word, 12 * k, 12) for k in range(3)],
        weights=[field(word, 36 + 12 * k, 12) for k in range(3)],
        llr_scale=field(word, 72, 12),
        nvar=field(word, 84, 12),
    )


def pack_demap_word(radii, weights, llr_scale, nvar, reserved=0):
    values = list(radii) + list(weights) + [llr_scale, nvar]
    assert len(values) == 8 and all(0 <= v < 4096 for v in values)
    word = 0
    for n, value in enumerate(values):
        word |= put(value, 12 * n, 12)
    return word | put(reserved, 96, 160)


def filter_set(word):
    return word if isinstance(word, FilterSet) else unpack_filter_word(word)


def demap_set(word):
    return word if isinstance(word, DemapSet) else unpack_demap_word(word)


def quarters(word):
    return [field(word, 64 * q, 64) for q in range(4)]


def coef_addr(table, carrier, quarter):
    return (table << 8) | (carrier << 2) | quarter


def coef_writes(carrier, filter_word, demap_word):
    """The eight (coef_addr, coef_data) writes that load one carrier's set."""
    writes = []
    for table, word in enumerate((filter_word, demap_word)):
        for q, data in enumerate(quarters(word)):
            writes.append((coef_addr(table, carrier, q), data))
    return writes


# Samples, beats, LLR and statistics words

def pack_sample(i, q):
    return (i & 0xFF) | ((q & 0xFF) << 8)


def unpack_sample(value):
    return signed_field(value, 0, 8), signed_field(value, 8, 8)


def pack_beat(samples):
    word = 0
    for n, (i, q) in enumerate(samples):
        word |= pack_sample(i, q) << (16 * n)
    return word


def unpack_beat(word):
    return [unpack_sample(field(word, 16 * n, 16)) for n in range(4)]


def sample_beats(samples):
    assert len(samples) % 4 == 0
    return [pack_beat(samples[n:n + 4]) for n in range(0, len(samples), 4)]


def header_beats(filter_word, demap_word):
    return quarters(filter_word) + quarters(demap_word)


def pack_llr30(llrs):
    word = 0
    for b, value in enumerate(llrs):
        assert -32 <= value < 32
        word |= put(value, 6 * b, 6)
    return word


def unpack_llr30(word):
    return [signed_field(word, 6 * b, 6) for b in range(5)]


def pack_lanes(words30):
    word = 0
    for lane, value in enumerate(words30):
        word |= put(value, 30 * lane, 30)
    return word


def pack_stat(mean_i, mean_q, var):
    return put(mean_i, 0, 10) | put(mean_q, 10, 10) | put(var, 20, 12)


def unpack_stat(stat):
    return signed_field(stat, 0, 10), signed_field(stat, 10, 10), field(stat, 20, 12)


# Stages

def ffe(window_samples, taps, ff_taps=6):
    assert len(window_samples) == ff_taps
    acc_i = 0
    acc_q = 0
    for (xi, xq), (ci, cq) in zip(window_samples, taps[:ff_taps]):
        acc_i += ci * xi - cq * xq
        acc_q += ci * xq + cq * xi
    return sat(acc_i >> 6, 12), sat(acc_q >> 6, 12)


def interference(means, h):
    acc_i = 0
    acc_q = 0
    for (mi, mq), (hi, hq) in zip(means, h):
        acc_i += hi * mi - hq * mq
        acc_q += hi * mq + hq * mi
    return sat(acc_i >> 8, 12), sat(acc_q >> 8, 12)


def cancel(y, means, h):
    e = interference(means, h)
    return sat(y[0] - e[0], 12), sat(y[1] - e[1], 12)


def gain(u, g_lin):
    return sat((u[0] * g_lin) >> 8, 12), sat((u[1] * g_lin) >> 8, 12)


def symbol_scale(var, llr_scale, nvar):
    """The carrier's llr_scale weighted by gf of the symbol's own variance."""
    index = min((var + nvar) >> 6, 63)
    return (llr_scale * GF[index]) >> 7


def cordic(zi, zq):
    if zi < 0:
        x, y, a = -zi, -zq, 32768
    else:
        x, y, a = zi, zq, 0
    x <<= 3
    y <<= 3

    for i in range(12):
        if y >= 0:
            x, y, a = x + (y >> i), y - (x >> i), a + ATAN[i]
        else:
            x, y, a = x - (y >> i), y + (x >> i), a - ATAN[i]
        a &= 0xFFFF
        assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)

    return (x * 19898) >> 18, a >> 6


def candidates(phi):
    """The six (ring, index) pairs around phase phi, two a ring."""
    pairs = []
    for k in range(3):
        size = RING_SIZES[k]
        offset = (phi - RING_THETA[k]) % 1024
        i0 = (offset * size) >> 10
        pairs.append((k, i0))
        pairs.append((k, (i0 + 1) % size))
    return pairs


def distance(r, phi, demap, ring, index):
    dr = min(abs(r - demap.radii[ring]), 255)
    delta = ((phi - PSI[ring][index] + 512) % 1024) - 512
    arc = min(abs(delta), 255)
    p = min((demap.weights[ring] * arc) >> 8, 255)
    return dr * dr + p * p


def demap_llrs(r, phi, demap_word, scale):
    demap = demap_set(demap_word)
    best = [[NO_CANDIDATE, NO_CANDIDATE] for _ in range(5)]
    for ring, index in candidates(phi):
        d = distance(r, phi, demap, ring, index)
        label = RING_LABELS[ring][index]
        for b in range(5):
            bit = (label >> b) & 1
            best[b][bit] = min(best[b][bit], d)
    return [ssat6(((d1 - d0) * scale) >> 20) for d0, d1 in best]


def demap(r, phi, demap_word, scale):
    return pack_llr30(demap_llrs(r, phi, demap_word, scale))


def soft_map(llr30, demap_word):
    demap = demap_set(demap_word)
    llrs = unpack_llr30(llr30)
    label = sum((value < 0) << b for b, value in enumerate(llrs))
    lam = LAM[min(31, min(abs(value) for value in llrs))]
    q = (lam * demap.radii[LABEL_RING[label] - 1]) >> 8
    mean_i = sat((q * UC_I[label]) >> 10, 10)
    mean_q = sat((q * UC_Q[label]) >> 10, 10)
    var = (65536 - lam * lam) >> 5
    return pack_stat(mean_i, mean_q, var)


# Segments and passes

SymbolTrace = namedtuple("SymbolTrace", "m y e u var z scale r phi llr")


def segments(frame_samples):
    assert len(frame_samples) == FRAME_SAMPLES
    result = []
    for k in range(LANES):
        first = 2 * (CORE_SYMBOLS * k - OVERLAP_SYMBOLS)
        result.append([frame_samples[n] if 0 <= n < FRAME_SAMPLES else (0, 0)
                       for n in range(first, first + SEGMENT_SAMPLES)])
    return result


def segment_beats(segment_samples):
    assert len(segment_samples) == SEGMENT_SAMPLES
    return sample_beats(segment_samples)


def window(segment_samples, m, ff_taps=6):
    start = 2 * m - (ff_taps - 1) // 2
    return [segment_samples[n] if 0 <= n < SEGMENT_SAMPLES else (0, 0)
            for n in range(start, start + ff_taps)]


def pass_trace(segment_samples, filter_word, demap_word, stats=None, ff_taps=6):
    """Every stage's output for all 826 segment symbols of one pass."""
    assert len(segment_samples) == SEGMENT_SAMPLES
    assert 1 <= ff_taps <= MAX_FF_TAPS
    filters = filter_set(filter_word)
    demapper = demap_set(demap_word)

    means = [(0, 0)] * SEGMENT_SYMBOLS
    variances = [UNIT_VARIANCE] * SEGMENT_SYMBOLS
    if stats is not None:
        assert len(stats) == CORE_SYMBOLS
        for j, stat in enumerate(stats):
            mean_i, mean_q, var = unpack_stat(stat)
            means[OVERLAP_SYMBOLS + j] = (mean_i, mean_q)
            variances[OVERLAP_SYMBOLS + j] = var

    trace = []
    for m in range(SEGMENT_SYMBOLS):
        y = ffe(window(segment_samples, m, ff_taps), filters.taps, ff_taps)
        neighbours = [means[n] if 0 <= n < SEGMENT_SYMBOLS else (0, 0)
                      for n in (m - 2, m - 1, m + 1, m + 2)]
        e = interference(neighbours, filters.h)
        u = (sat(y[0] - e[0], 12), sat(y[1] - e[1], 12))
        z = gain(u, filters.g_lin)
        scale = symbol_scale(variances[m], demapper.llr_scale, demapper.nvar)
        r, phi = cordic(*z)
        llr = demap(r, phi, demapper, scale)
        trace.append(SymbolTrace(m, y, e, u, variances[m], z, scale, r, phi, llr))
    return trace


def lane_pass(segment_samples, filter_word, demap_word, stats=None, ff_taps=6, trace=False):
    """The 810 core LLR words of one pass; stats (810 words) makes it pass 2."""
    symbols = pass_trace(segment_samples, filter_word, demap_word, stats, ff_taps)
    llrs = [s.llr for s in symbols[OVERLAP_SYMBOLS:OVERLAP_SYMBOLS + CORE_SYMBOLS]]
    return (llrs, symbols) if trace else llrs


def frame_passes(frame_samples, filter_word, demap_word, apr=None, ff_taps=6):
    """Pass-1 LLRs of a frame per lane and, given its a-priori words, pass-2 LLRs.

    apr is a list of four lists of 810 LLR words (lane, then core symbol)."""
    pass1 = []
    pass2 = []
    for lane, samples in enumerate(segments(frame_samples)):
        pass1.append(lane_pass(samples, filter_word, demap_word, None, ff_taps))
        if apr is not None:
            stats = [soft_map(word, demap_word) for word in apr[lane]]
            pass2.append(lane_pass(samples, filter_word, demap_word, stats, ff_taps))
    return pass1, (pass2 if apr is not None else None)


# Registers and the a-priori framing check

REVISION = 1


def revision_register():
    """REVISION (0x006): the function revision in [7:0], [15:8] zero."""
    return REVISION


def apr_framing_errors(lasts):
    """Indices of the used a-priori beats that set STATUS bit 1.

    lasts holds apr_last of every used beat, starting with the beat that
    carries apr_restart. The count runs modulo 810 whatever apr_last says."""
    return [n for n, last in enumerate(lasts)
            if bool(last) != (n % CORE_SYMBOLS == CORE_SYMBOLS - 1)]


def status_register(sample_error, apr_error):
    """STATUS (0x002) as read: bit 0 the sample port's framing error, bit 1
    the a-priori framing error."""
    return int(bool(sample_error)) | (int(bool(apr_error)) << 1)
