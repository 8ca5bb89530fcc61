"""Checks of the reference model against independent arithmetic and of the committed cases."""

import cmath
import math
import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import teq_model as tm  # noqa: E402
import make_cases as mc  # noqa: E402

STREAM = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "stream")
PHASE_UNIT = 2 * math.pi / 1024


def demap_word_for(rate, sigma2=0.04):
    radii = [math.floor(256 * radius + 0.5) for radius in mc.ring_radii(rate)]
    weights = [math.floor(radius * 2 * math.pi / 1024 * 256 + 0.5) for radius in radii]
    return tm.pack_demap_word(radii, weights, math.floor(32 / sigma2 + 0.5),
                              math.floor(2048 * sigma2 + 0.5))


def unit_scale(demap_word):
    demap = tm.unpack_demap_word(demap_word)
    return tm.symbol_scale(tm.UNIT_VARIANCE, demap.llr_scale, demap.nvar)


def demap_at_unit_variance(z, demap_word):
    return tm.demap(*tm.cordic(*z), demap_word, unit_scale(demap_word))


def hard_label(llr30):
    return sum((value < 0) << b for b, value in enumerate(tm.unpack_llr30(llr30)))


def phase_error(phi, angle):
    error = phi - angle / PHASE_UNIT
    return (error + 512) % 1024 - 512


# CORDIC

def cordic_inputs():
    rng = random.Random(1)
    edges = [-2048, -2047, -1, 0, 1, 2047]
    points = [(i, q) for i in edges for q in edges]
    points += [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(20000)]
    points += [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(2000)]
    return points


def test_cordic_against_atan2_and_hypot():
    # Radius within 1.5 LSB. A[15:6] truncates, so for |z| of 48 or more the
    # phase lies from 1.6 LSB below to 1 LSB above atan2 (smaller inputs lose
    # bits in the shifts and are only checked for range).
    for zi, zq in cordic_inputs():
        r, phi = tm.cordic(zi, zq)
        assert 0 <= r < 4096 and 0 <= phi < 1024
        assert abs(r - math.hypot(zi, zq)) <= 1.5, (zi, zq, r)
        if math.hypot(zi, zq) >= 48:
            assert -1.6 <= phase_error(phi, math.atan2(zq, zi)) <= 1.0, (zi, zq, phi)


# Demapper

@pytest.mark.parametrize("rate", sorted(mc.RING_RATIOS))
def test_demapper_decides_noiseless_points(rate):
    demap_word = demap_word_for(rate)
    radii = tm.unpack_demap_word(demap_word).radii
    for label in range(32):
        ring = tm.LABEL_RING[label] - 1
        angle = tm.LABEL_PHASE[label] * PHASE_UNIT
        z = (round(radii[ring] * math.cos(angle)), round(radii[ring] * math.sin(angle)))
        llrs = tm.unpack_llr30(demap_at_unit_variance(z, demap_word))
        assert hard_label(tm.pack_llr30(llrs)) == label
        assert all(abs(value) >= 2 for value in llrs), (label, llrs)


def test_demapper_follows_small_offsets():
    # Points moved by a tenth of the smallest distance keep their label.
    rng = random.Random(2)
    demap_word = demap_word_for("3/4")
    radii = mc.ring_radii("3/4")
    for _ in range(3000):
        label = rng.randrange(32)
        point = mc.symbol_point(label, radii) + 0.02 * cmath.exp(2j * math.pi * rng.random())
        z = (round(256 * point.real), round(256 * point.imag))
        assert hard_label(demap_at_unit_variance(z, demap_word)) == label


def test_llr_between_two_rings():
    # Labels 0 (ring 2) and 25 (ring 3) share phase 128 and differ in bits 0, 3
    # and 4. Half way between the rings those LLRs are near zero, while bits 1
    # and 2 (0 in both) stay confident.
    demap_word = demap_word_for("3/4")
    radii = tm.unpack_demap_word(demap_word).radii
    scale = unit_scale(demap_word)
    llrs = tm.demap_llrs((radii[1] + radii[2]) // 2, 128, demap_word, scale)
    assert all(abs(llrs[b]) <= 1 for b in (0, 3, 4)), llrs
    assert all(llrs[b] >= 10 for b in (1, 2)), llrs
    assert all(value > 0 for value in tm.demap_llrs(radii[1], 128, demap_word, scale))
    assert tm.demap_llrs(radii[2], 128, demap_word, scale)[0] < 0


def test_llr_grows_with_the_symbol_scale():
    # The same point gives LLRs in proportion to the scale, clipped at 31.
    demap_word = demap_word_for("3/4")
    radii = tm.unpack_demap_word(demap_word).radii
    r = (2 * radii[1] + radii[2]) // 3
    low = tm.demap_llrs(r, 140, demap_word, 400)
    high = tm.demap_llrs(r, 140, demap_word, 800)
    assert any(value != 0 for value in low)
    for a, b in zip(low, high):
        assert abs(b - 2 * a) <= 1 or abs(b) == 31, (low, high)
    assert tm.demap_llrs(r, 140, demap_word, 0) == [0] * 5


# Soft mapper

@pytest.mark.parametrize("rate", sorted(mc.RING_RATIOS))
def test_soft_map_of_large_llrs_is_the_point(rate):
    demap_word = demap_word_for(rate)
    radii = tm.unpack_demap_word(demap_word).radii
    for label in range(32):
        llrs = [-31 if (label >> b) & 1 else 31 for b in range(5)]
        mean_i, mean_q, var = tm.unpack_stat(tm.soft_map(tm.pack_llr30(llrs), demap_word))
        point = radii[tm.LABEL_RING[label] - 1] * cmath.exp(1j * tm.LABEL_PHASE[label] * PHASE_UNIT)
        assert abs(mean_i - point.real) <= 3 and abs(mean_q - point.imag) <= 3, label
        assert var == 15


def test_soft_map_of_zero_llrs():
    demap_word = demap_word_for("9/10")
    assert tm.unpack_stat(tm.soft_map(0, demap_word)) == (0, 0, tm.UNIT_VARIANCE)


def test_soft_map_variance_against_tanh():
    demap_word = demap_word_for("4/5")
    for magnitude in range(32):
        word = tm.pack_llr30([magnitude, -31, 31, 31, -31])
        var = tm.unpack_stat(tm.soft_map(word, demap_word))[2]
        expected = 2048 * (1 - math.tanh(magnitude / 4) ** 2)
        assert abs(var - expected) <= 20, (magnitude, var, expected)


# Filter, canceller and gain

def test_ffe_window_alignment():
    # An impulse at sample 2*m0 + offset meets tap t in symbol m where 2m - D + t = 2*m0 + offset.
    for ff_taps in range(4, 8):
        skew = (ff_taps - 1) // 2
        for t in range(ff_taps):
            taps = [(0, 0)] * tm.MAX_FF_TAPS
            taps[t] = (256, 0)
            for offset in (0, 1):
                samples = [(0, 0)] * tm.SEGMENT_SAMPLES
                samples[2 * 100 + offset] = (50, -20)
                hits = [m for m in range(tm.SEGMENT_SYMBOLS)
                        if tm.ffe(tm.window(samples, m, ff_taps), taps, ff_taps) != (0, 0)]
                if (offset + skew - t) % 2 == 0:
                    assert hits == [100 + (offset + skew - t) // 2]
                    m = hits[0]
                    assert tm.ffe(tm.window(samples, m, ff_taps), taps, ff_taps) == (200, -80)
                else:
                    assert hits == []


def test_ffe_against_complex_product():
    rng = random.Random(3)
    for _ in range(3000):
        window = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(6)]
        taps = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(7)]
        exact = sum(complex(*c) * complex(*x) for c, x in zip(taps, window)) / 64
        y = tm.ffe(window, taps, 6)
        for part, value in zip((exact.real, exact.imag), y):
            assert value == max(-2048, min(2047, math.floor(part)))


def test_cancel_against_complex_product():
    rng = random.Random(4)
    for _ in range(3000):
        means = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(4)]
        h = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(4)]
        y = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        exact = sum(complex(*a) * complex(*b) for a, b in zip(means, h)) / 256
        e = (max(-2048, min(2047, math.floor(exact.real))),
             max(-2048, min(2047, math.floor(exact.imag))))
        assert tm.interference(means, h) == e
        assert tm.cancel(y, means, h) == tuple(max(-2048, min(2047, a - b)) for a, b in zip(y, e))


def test_gain_is_linear_only():
    for u in ((-2048, 2047), (-700, 355), (-1, 0), (1, -1), (2047, -2048)):
        assert tm.gain(u, 256) == u
    assert tm.gain((2047, -2048), 4095) == (2047, -2048)
    assert tm.gain((1000, -1000), 384) == (1500, -1500)
    assert tm.gain((-3, 5), 85) == (-1, 1)


def test_symbol_scale_follows_inverse_variance():
    for var in range(0, 4096, 17):
        for nvar in (0, 41, 123, 500):
            index = min((var + nvar) >> 6, 63)
            expected = min(255 / 128, 64 / (index + 32))
            assert abs(tm.symbol_scale(var, 1024, nvar) / 1024 - expected) < 0.01
    assert tm.symbol_scale(0, 4095, 0) == 8158
    assert tm.symbol_scale(4095, 4095, 4095) == 2751


# Words and geometry

def test_word_fields_at_their_bits():
    assert tm.pack_filter_word([], [(0, 0)] * 4, 0xFFF) == 0xFFF << 220
    assert tm.pack_filter_word([(0, 0)] * 6 + [(-1, 0)], [(0, 0)] * 4, 0) == 0x3FF << 120
    assert tm.pack_filter_word([], [(0, -1)] + [(0, 0)] * 3, 0) == 0x3FF << 150
    assert tm.pack_demap_word([0, 0, 0], [0, 0, 0], 0, 0xFFF) == 0xFFF << 84
    assert tm.pack_demap_word([0, 0, 1], [0, 0, 0], 0, 0) == 1 << 24
    assert tm.pack_stat(-1, 0, 0) == 0x3FF and tm.pack_stat(0, 0, 4095) == 0xFFF << 20
    assert tm.pack_llr30([0, 0, 0, 0, -1]) == 0x3F << 24
    assert tm.coef_addr(1, 63, 2) == 0x1FE


def test_word_round_trip():
    rng = random.Random(5)
    for _ in range(500):
        taps = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(7)]
        h = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(4)]
        g_lin = rng.randrange(4096)
        word = tm.pack_filter_word(taps, h, g_lin, rng.getrandbits(24))
        assert tm.unpack_filter_word(word) == (taps, h, g_lin)
        values = [rng.randrange(4096) for _ in range(8)]
        word = tm.pack_demap_word(values[:3], values[3:6], values[6], values[7])
        assert tm.unpack_demap_word(word) == (values[:3], values[3:6], values[6], values[7])
        samples = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(4)]
        assert tm.unpack_beat(tm.pack_beat(samples)) == samples


def test_segments_match_the_beat_rule():
    # Beat b of the frame goes to lane k when 405k-4 <= b <= 405k+408, and zero
    # beats fill the rest of a segment.
    frame = [(n % 251 - 125, n // 251 - 13) for n in range(tm.FRAME_SAMPLES)]
    frame_beats = tm.sample_beats(frame)
    for k, segment in enumerate(tm.segments(frame)):
        expected = [frame_beats[b] if 0 <= b < tm.FRAME_BEATS else 0
                    for b in range(405 * k - 4, 405 * k + 409)]
        assert tm.segment_beats(segment) == expected


def test_pass1_decides_a_clean_frame():
    # A frame straight from the constellation (no channel, unit tap) gives every
    # core symbol of every lane its own label back, which pins the segment and
    # core symbol numbering.
    rng = random.Random(6)
    radii = mc.ring_radii("5/6")
    labels = [rng.randrange(32) for _ in range(tm.FRAME_SYMBOLS)]
    frame = []
    for label in labels:
        point = 64 * mc.symbol_point(label, radii)
        frame += [(round(point.real), round(point.imag)), (0, 0)]
    skew = (6 - 1) // 2
    taps = [(0, 0)] * tm.MAX_FF_TAPS
    taps[skew] = (256, 0)
    filter_word = tm.pack_filter_word(taps, [(0, 0)] * 4, 260)
    demap_word = demap_word_for("5/6")
    for k, segment in enumerate(tm.segments(frame)):
        llrs = tm.lane_pass(segment, filter_word, demap_word)
        assert [hard_label(word) for word in llrs] == labels[810 * k:810 * k + 810]


def test_pass2_uses_core_statistics_only():
    rng = random.Random(7)
    segment = [(rng.randint(-90, 90), rng.randint(-90, 90)) for _ in range(tm.SEGMENT_SAMPLES)]
    taps = [(rng.randint(-60, 60), rng.randint(-60, 60)) for _ in range(6)] + [(0, 0)]
    h = [(40, -10), (90, 25), (-70, 5), (30, 30)]
    filter_word = tm.pack_filter_word(taps, h, 260)
    demap_word = demap_word_for("8/9")
    stats = [tm.pack_stat(100, -100, 300)] * tm.CORE_SYMBOLS
    _, trace = tm.lane_pass(segment, filter_word, demap_word, stats, trace=True)
    assert [s.var for s in trace[:8] + trace[818:]] == [2048] * 16
    assert all(s.var == 300 for s in trace[8:818])
    assert trace[5].e == (0, 0) and trace[820].e == (0, 0)
    assert trace[6].e != (0, 0) and trace[819].e != (0, 0)


# Generated carrier sets

@pytest.mark.parametrize("number", [12, 40])
def test_carrier_fit_and_cancellation(number):
    # The pass-1 error of u against the sent points must match the sigma2 the
    # set was made for, and with exact a-priori data pass 2 must remove most
    # of the interference of symbols m-2 to m+2.
    carrier = mc.CARRIERS[number]
    rng = random.Random(8)
    noise = mc.sample_noise(carrier)
    filter_word, demap_word, sigma2 = mc.carrier_set(carrier, noise, 6, rng)
    taps = [complex(*tap) / 256 for tap in tm.unpack_filter_word(filter_word).taps[:6]]
    weights = mc.response(taps, mc.channel(carrier), 6)
    near = sum(abs(weights.get(k, 0)) ** 2 for k in (-2, -1, 1, 2))
    labels, samples, _ = mc.frame_data(carrier, noise, rng)
    radii = mc.ring_radii(carrier.rate)

    errors = [0.0, 0.0]
    for k, segment in enumerate(tm.segments(samples)):
        sent = labels[810 * k:810 * k + 810]
        stats = [tm.soft_map(tm.pack_llr30([-31 if (label >> b) & 1 else 31 for b in range(5)]),
                             demap_word) for label in sent]
        for n, pass_stats in enumerate((None, stats)):
            _, trace = tm.lane_pass(segment, filter_word, demap_word, pass_stats, trace=True)
            for symbol, label in zip(trace[8:818], sent):
                errors[n] += abs(complex(*symbol.u) / 256 - mc.symbol_point(label, radii)) ** 2
    pass1, pass2 = (error / tm.FRAME_SYMBOLS for error in errors)
    assert abs(pass1 - sigma2) < 0.15 * sigma2
    assert pass2 < pass1 - near / 2


def bit_errors(llr_words, labels):
    return sum((value < 0) != ((label >> b) & 1)
               for word, label in zip(llr_words, labels)
               for b, value in enumerate(tm.unpack_llr30(word)))


@pytest.mark.parametrize("number", [12, 40])
def test_pass2_beats_pass1(number):
    # With the decoder's a-priori words of the stream case (3% of them flipped)
    # pass 2 must make clearly fewer bit errors than pass 1, and its estimates
    # must stay at the ring radii. A gain that grows as the variance falls
    # breaks both (pass 2 near 22% against 2 to 5%).
    carrier = mc.CARRIERS[number]
    rng = random.Random(9)
    noise = mc.sample_noise(carrier)
    filter_word, demap_word, _ = mc.carrier_set(carrier, noise, 6, rng)
    labels, samples, _ = mc.frame_data(carrier, noise, rng)
    apr = mc.apriori(labels, rng)

    errors = [0, 0]
    radius = [0, 0]
    for k, segment in enumerate(tm.segments(samples)):
        sent = labels[810 * k:810 * k + 810]
        stats = [tm.soft_map(word, demap_word) for word in apr[k]]
        for n, pass_stats in enumerate((None, stats)):
            llrs, trace = tm.lane_pass(segment, filter_word, demap_word, pass_stats, trace=True)
            errors[n] += bit_errors(llrs, sent)
            radius[n] += sum(symbol.r for symbol in trace[8:818])
    assert 0 < errors[1] < 0.85 * errors[0], errors
    assert 0.95 < radius[1] / radius[0] < 1.05, radius


# Registers and a-priori framing

def apr_framing_table(lengths):
    """For frames of the given lengths after a restart pairing: each frame's
    count at its first and last beat, and its beats that set STATUS bit 1."""
    lasts = []
    starts = []
    for length in lengths:
        starts.append(len(lasts))
        lasts += [0] * (length - 1) + [1]
    errors = tm.apr_framing_errors(lasts)
    rows = []
    for start, length in zip(starts, lengths):
        end = start + length
        rows.append(((start % tm.CORE_SYMBOLS, (end - 1) % tm.CORE_SYMBOLS),
                     [n - start for n in errors if start <= n < end]))
    return rows


def test_apr_framing_short_frame():
    # Interface description, section "Misframed a-priori stream", first example
    assert apr_framing_table([810, 809, 810, 810, 810]) == [
        ((0, 809), []),
        ((0, 808), [808]),
        ((809, 808), [0, 809]),
        ((809, 808), [0, 809]),
        ((809, 808), [0, 809]),
    ]


def test_apr_framing_long_frame():
    # Interface description, section "Misframed a-priori stream", second example
    assert apr_framing_table([810, 811, 810, 810, 810]) == [
        ((0, 809), []),
        ((0, 0), [809, 810]),
        ((1, 0), [808, 809]),
        ((1, 0), [808, 809]),
        ((1, 0), [808, 809]),
    ]


def test_apr_framing_good_stream():
    assert apr_framing_table([810] * 6) == [((0, 809), [])] * 6
    assert tm.apr_framing_errors([0] * 810) == [809]


def test_registers():
    assert tm.revision_register() == 0x0001
    assert tm.status_register(False, False) == 0
    assert tm.status_register(True, False) == 1
    assert tm.status_register(False, True) == 2
    assert tm.status_register(True, True) == 3


# Committed stream case

def read_hex(name):
    with open(os.path.join(STREAM, name)) as handle:
        return handle.read().split("\n")[:-1]


def test_stream_files_shape():
    lines = {
        "coef.hex": (48, 20), "coef_new.hex": (8, 20), "frames.hex": (10, 2),
        "samples.hex": (16200, 16), "apr.hex": (8100, 30), "case.hex": (3, 2),
        "llr1.hex": (32400, 8), "llr2.hex": (32400, 8),
        "llr1_new.hex": (32400, 8), "llr2_new.hex": (32400, 8),
    }
    total = 0
    for name, (count, digits) in lines.items():
        text = read_hex(name)
        assert len(text) == count and all(len(line) == digits for line in text), name
        assert all(int(line, 16) >= 0 for line in text)
        total += os.path.getsize(os.path.join(STREAM, name))
    assert total < 5 * 2 ** 20


def test_stream_frame_order():
    frames = [int(line, 16) for line in read_hex("frames.hex")]
    count, carrier_x, ff_taps = (int(line, 16) for line in read_hex("case.hex"))
    assert count == len(frames) == 10 and 4 <= ff_taps <= 7
    assert all(a != b for a, b in zip(frames, frames[1:]))
    assert frames.count(carrier_x) >= 4
    addresses = [int(line, 16) >> 64 for line in read_hex("coef.hex")]
    carriers = sorted(set(frames))
    assert addresses == [tm.coef_addr(table, c, q) for c in carriers
                         for table in (0, 1) for q in range(4)]


def test_stream_new_set_changes_carrier_x_only():
    frames = [int(line, 16) for line in read_hex("frames.hex")]
    carrier_x = int(read_hex("case.hex")[1], 16)
    size = tm.LANES * tm.CORE_SYMBOLS
    for old_name, new_name in (("llr1.hex", "llr1_new.hex"), ("llr2.hex", "llr2_new.hex")):
        old = read_hex(old_name)
        new = read_hex(new_name)
        for n, carrier in enumerate(frames):
            same = old[n * size:(n + 1) * size] == new[n * size:(n + 1) * size]
            assert same == (carrier != carrier_x), (old_name, n)


def test_stream_regenerates_identically(tmp_path):
    ff_taps = int(read_hex("case.hex")[2], 16)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "make_cases.py")
    subprocess.run([sys.executable, script, "--ff-taps", str(ff_taps), "--out", str(tmp_path)],
                   check=True, stdout=subprocess.DEVNULL)
    for name in sorted(os.listdir(STREAM)):
        if name.endswith(".hex"):
            with open(tmp_path / name) as fresh:
                assert fresh.read().split("\n")[:-1] == read_hex(name), name
