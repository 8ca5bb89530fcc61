Osorno-TEQ specification
========================

Osorno-TEQ is the fractionally spaced turbo equalizer and 32APSK demapper of
a DVB-S2X gateway receiver. Four identical lanes (``teq_lane``, instances
``u_lane0`` to ``u_lane3``) each equalize one segment of a frame. The top level
(``osorno_teq``) distributes samples, merges LLRs, loads coefficient sets and
holds the register ring node, the memory BIST controller and the TAP. The
design is built in ASAP7 for 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V,
100 C).

This page is the contract that the RTL, the reference model and the testbench
are written against. Every number that verification needs is given here once.

Frame and segments
------------------

A 32APSK short frame has 3,240 symbols at two samples a symbol, 6,480 samples
or 1,620 beats of the sample port (four samples a beat). Frame symbol ``s``
owns frame samples ``2s`` and ``2s+1``.

Segment ``k`` (``k`` = 0 to 3) covers frame symbols ``810k-8`` to
``810k+817``, 826 symbols in all. Segment symbol ``m`` (0 to 825) is frame
symbol ``810k-8+m``. Segment symbols 8 to 817 are the core symbols, and core
symbol ``j = m-8`` (0 to 809) is frame symbol ``810k+j``. Symbols 0 to 7 and
818 to 825 are overlap symbols. Frame symbols outside 0 to 3,239 are zero
samples. Only core symbols produce LLRs.

Each lane therefore receives 1,652 samples (413 beats) a frame. Sample beat
``b`` of the frame (0 to 1,619) goes to lane ``k`` when
``405k-4 <= b <= 405k+408``, so beats 401 to 408, 806 to 813 and 1,211 to
1,218 go to two lanes at once. Lane 0 gets four zero beats ahead of beat 0 and
lane 3 four zero beats after beat 1,619 (the padding beats).

Numeric formats
---------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(floor). ``sat_n(x)`` clamps ``x`` to the ``n``-bit signed range
``[-2^(n-1), 2^(n-1)-1]``. ``ssat6(x)`` clamps to the symmetric range
``[-31, 31]``.

============================  ===========  =========================================
quantity                      bits         scale
============================  ===========  =========================================
sample I, Q                   8 signed     free; the test sets put unit energy at 64
filter tap I, Q               10 signed    1.0 = 256
symbol estimate (y, e, u, z)  12 signed    1.0 = 256
linear gain ``g_lin``         12 unsigned  1.0 = 256
gain factor ``gf``            8 unsigned   1.0 = 128
symbol mean I, Q              10 signed    1.0 = 256
symbol variance               12 unsigned  1.0 = 2,048
noise variance ``nvar``       12 unsigned  1.0 = 2,048
ring radius ``R1..R3``        12 unsigned  1.0 = 256
radius ``r``                  12 unsigned  1.0 = 256
phase                         10 unsigned  1,024 = one turn
LLR                           6 signed     0.5 nat; positive means bit 0 is likelier
============================  ===========  =========================================

A sample is 16 bits, I in the low byte and Q in the high byte.

Coefficient sets
----------------

A carrier (0 to 63) has a filter word and a demapper word of 256 bits each.

Filter word:

========================  =============================================
bits                      field
========================  =============================================
20t+9 : 20t               feedforward tap ``c_t`` I, ``t`` = 0 to 6
20t+19 : 20t+10           feedforward tap ``c_t`` Q
140+20i+9 : 140+20i       cancellation tap ``h_i`` I, ``i`` = 0 to 3
140+20i+19 : 140+20i+10   cancellation tap ``h_i`` Q
231 : 220                 linear gain ``g_lin``
255 : 232                 reserved, ignored
========================  =============================================

Taps at or above ``FF_TAPS`` are ignored. Cancellation tap ``h_0`` to ``h_3``
weigh the means of segment symbols ``m-2``, ``m-1``, ``m+1`` and ``m+2``.

Demapper word:

==========  ==============================
bits        field
==========  ==============================
11 : 0      ring radius ``R1`` (inner)
23 : 12     ``R2`` (middle)
35 : 24     ``R3`` (outer)
47 : 36     phase weight ``V1``
59 : 48     ``V2``
71 : 60     ``V3``
83 : 72     LLR scale ``llr_scale``
95 : 84     noise variance ``nvar``
255 : 96    reserved, ignored
==========  ==============================

The phase weights turn a phase error into an arc length. The model's carrier
sets use ``Vk = floor(Rk * 2*pi/1024 * 256 + 0.5)`` with ``Rk`` in its 12-bit
scale, ``llr_scale = floor(32/sigma^2 + 0.5)`` and
``nvar = floor(2048*sigma^2 + 0.5)``, where ``sigma^2`` is the noise variance
per complex symbol at unit symbol energy.

Constellation
-------------

The 32APSK labels follow ETSI EN 302 307-1, section 5.4.4 (bit mapping into
32APSK), with the rings at 4, 12 and 16 points. Label ``l`` has bits ``l[4]``
(first bit of the symbol) to ``l[0]``. Its ring and phase are fixed; only the
radii come from the carrier set. ``UC`` is the unit-circle point in 1/1,024.

=====  ====  =====  =====  =====
label  ring  phase  UC I   UC Q
=====  ====  =====  =====  =====
0      2     128    724    724
1      2     213    265    989
2      2     896    724    -724
3      2     811    265    -989
4      2     384    -724   724
5      2     299    -265   989
6      2     640    -724   -724
7      2     725    -265   -989
8      3     64     946    392
9      3     192    392    946
10     3     896    724    -724
11     3     768    0      -1024
12     3     384    -724   724
13     3     256    0      1024
14     3     576    -946   -392
15     3     704    -392   -946
16     2     43     989    265
17     1     128    724    724
18     2     981    989    -265
19     1     896    724    -724
20     2     469    -989   265
21     1     384    -724   724
22     2     555    -989   -265
23     1     640    -724   -724
24     3     0      1024   0
25     3     128    724    724
26     3     960    946    -392
27     3     832    392    -946
28     3     448    -946   392
29     3     320    -392   946
30     3     512    -1024  0
31     3     640    -724   -724
=====  ====  =====  =====  =====

Phases are ``floor(angle*1024/(2*pi) + 0.5) mod 1024`` and UC values
``floor(1024*cos + 0.5)``, ``floor(1024*sin + 0.5)``.

The ring ratios of ETSI EN 302 307-1, section 5.4.4 (table of 32APSK ring
ratios) are used by the model's carrier sets: 2.84 and 5.27 for rate 3/4,
2.72 and 4.87 for 4/5, 2.64 and 4.64 for 5/6, 2.54 and 4.33 for 8/9,
2.53 and 4.30 for 9/10, radii normalized to unit average energy.

Symbol processing
-----------------

A lane computes, for every segment symbol ``m`` of a pass, an estimate and its
five LLRs. Both passes use the same arithmetic. In pass 1 every mean is zero
and every variance is 2,048. In pass 2 the means and variances of core symbols
come from the a-priori LLRs, and any symbol outside the core has mean zero and
variance 2,048.

Feedforward filter. With ``T = FF_TAPS`` and ``D = floor((T-1)/2)``, segment
symbol ``m`` uses segment samples ``x[2m-D+t]`` for ``t`` = 0 to ``T-1``
(samples outside 0 to 1,651 are zero)::

   yI_full = sum_t (cI_t*xI - cQ_t*xQ)
   yQ_full = sum_t (cI_t*xQ + cQ_t*xI)
   y = sat12(y_full >>> 6)

Cancellation, with ``n = (m-2, m-1, m+1, m+2)``::

   eI_full = sum_i (hI_i*meanI[n_i] - hQ_i*meanQ[n_i])
   eQ_full = sum_i (hI_i*meanQ[n_i] + hQ_i*meanI[n_i])
   e = sat12(e_full >>> 8)
   u = sat12(y - e)

Gain and symbol scale, with the symbol's own variance ``v``::

   idx   = min((v + nvar) >> 6, 63)
   z     = sat12((u * g_lin) >>> 8)             (I and Q alike)
   scale = (llr_scale * gf[idx]) >> 7           (13 bits unsigned)

The estimate ``z`` stays at the scale of the ring radii whatever the
variance, and the variance goes into the symbol's own LLR scale, which travels
with the symbol to the demapper. A symbol that the a-priori data makes certain
gets nearly twice the scale of a pass-1 symbol. For example, with
``llr_scale`` = 843 and ``nvar`` = 78, a symbol at ``v`` = 2,048 gets
``scale`` = 829 and one at ``v`` = 15 gets 1,633.

``gf[i] = min(255, floor(8192/(i+32) + 0.5))``:

   255 248 241 234 228 221 216 210 205 200 195 191 186 182 178 174
   171 167 164 161 158 155 152 149 146 144 141 139 137 134 132 130
   128 126 124 122 120 119 117 115 114 112 111 109 108 106 105 104
   102 101 100  99  98  96  95  94  93  92  91  90  89  88  87  86

CORDIC vectoring, on ``z`` (18-bit signed internal ``X``, ``Y``, 16-bit ``A``
wrapping, one turn = 65,536)::

   if zI < 0: X = -zI, Y = -zQ, A = 32768  else: X = zI, Y = zQ, A = 0
   X = X << 3; Y = Y << 3
   for i in 0..11:
      if Y >= 0: X, Y, A = X + (Y >>> i), Y - (X >>> i), A + ATAN[i]
      else:      X, Y, A = X - (Y >>> i), Y + (X >>> i), A - ATAN[i]
   r   = (X * 19898) >> 18          (12 bits unsigned)
   phi = A[15:6]                    (10 bits)

``ATAN`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5
(``round(atan(2^-i) * 65536 / (2*pi))``), and 19,898 is the CORDIC gain
inverse 0.60725 in 1/32,768.

Demapper (polar max-log over the nearest points). Each ring ``k`` has
``n_k`` points (4, 12, 16) at index ``i`` = 0 to ``n_k-1``, with phase
``psi(k,i)`` = ``floor(theta_k + i*1024/n_k + 0.5) mod 1024`` where
``theta`` is 128, 128 and 64. The label at each index:

=====  ==========================================================
ring   labels at index 0, 1, 2, ...
=====  ==========================================================
1      17 21 23 19
2      0 1 5 4 20 22 6 7 3 2 18 16
3      8 25 9 13 29 12 28 30 14 31 15 11 27 10 26 24
=====  ==========================================================

For each ring the two points around ``phi`` are the candidates::

   u  = (phi - theta_k) mod 1024
   i0 = (u * n_k) >> 10            (ring 1: u >> 8, ring 2: (3u) >> 8, ring 3: u >> 6)
   i1 = (i0 + 1) mod n_k

For each of the six candidates (ring ``k``, index ``i``)::

   dr    = min(|r - Rk|, 255)
   delta = ((phi - psi(k,i) + 512) mod 1024) - 512
   a     = min(|delta|, 255)
   p     = min((Vk * a) >> 8, 255)
   d     = dr*dr + p*p                (17 bits)

For each bit ``b`` (0 to 4), ``D0`` is the least ``d`` over the candidates
whose label has ``l[b] = 0``, and ``D1`` over those with ``l[b] = 1``. Where
no candidate has that bit value, the value is 131,071. The symbol's
``scale`` from the gain stage weighs the difference::

   LLR_b = ssat6(((D1 - D0) * scale) >>> 20)

Soft mapper (a-priori LLRs to mean and variance). With a-priori LLRs
``L_b``::

   hard label  l = sum_b (L_b < 0) << b
   m           = min(31, min_b |L_b|)
   lam         = LAM[m]
   q           = (lam * Rk) >> 8            (ring k of label l, radius of the
                                             frame's demapper set)
   meanI       = sat10((q * UC_I[l]) >>> 10)
   meanQ       = sat10((q * UC_Q[l]) >>> 10)
   var         = (65536 - lam*lam) >> 5

``LAM[m] = min(255, floor(256*tanh(m/4) + 0.5))``: 0, 63, 118, 163, 195, 217,
232, 241, 247, 250, 253, 254, then 255 from ``m`` = 12 on.

A statistics entry is 32 bits: mean I in [9:0], mean Q in [19:10], variance
in [31:20].

LLR fields. A symbol's five LLRs form 30 bits, LLR ``b`` (for label bit
``l[b]``) in bits ``[6b+5:6b]``.

Top-level ports
---------------

====================  =====  ========  =====================================================
port                  dir    clock     meaning
====================  =====  ========  =====================================================
clk, rst_n            in               core clock, core reset (asynchronous, active low)
smp_tdata[63:0]       in     clk       four samples, sample 0 earliest at [15:0]
smp_tvalid            in     clk
smp_tready            out    clk
smp_tlast             in     clk       high on beat 1,619 of a frame
smp_tuser[6:0]        in     clk       on a frame's first beat: carrier [5:0], start of frame [6]
llr_data[119:0]       out    clk       lane L's 30 LLR bits at [30L+29:30L]
llr_valid             out    clk
llr_ready             in     clk
llr_lane_valid[3:0]   out    clk       lane L's field holds a symbol
llr_pass[3:0]         out    clk       0 = pass 1, 1 = pass 2, per lane
llr_last[3:0]         out    clk       lane L's field is core symbol 809 of its pass
llr_restart           out    clk       first LLR beat after a core reset
apr_data[119:0]       in     clk       core symbol j of every segment in beat j, same layout
apr_valid             in     clk
apr_ready             out    clk
apr_last              in     clk       beat 809
apr_restart           in     clk       see "Restart"
coef_valid            in     clk
coef_ready            out    clk
coef_addr[8:0]        in     clk       {table, carrier[5:0], quarter[1:0]}; table 0 filter, 1 demapper
coef_data[63:0]       in     clk       bits [64q+63:64q] of the word
ring_clk              in               register ring clock, 200 MHz
ring_rst_n            in               ring reset (asynchronous, active low)
ring_in_data[15:0]    in     ring_clk
ring_in_valid         in     ring_clk
ring_out_data[15:0]   out    ring_clk
ring_out_valid        out    ring_clk
tck, trst_n           in               TAP clock and reset
tms, tdi              in     tck
tdo, tdo_en           out    tck       driven on the falling edge of tck
scan_en, test_mode    in
scan_in[71:0]         in               lane L chain c at 16L+c, top chain c at 64+c
scan_out[71:0]        out
====================  =====  ========  =====================================================

A transfer on a valid/ready port happens at a rising clock edge where both are
high.

Sample port
-----------

A frame is exactly 1,620 beats. The first carries ``smp_tuser[6]`` = 1 and the
carrier number. The distributor counts beats. It does not act on
``smp_tlast`` or on ``smp_tuser[6]`` inside a frame, but either one out of
place sets the sticky framing error in the STATUS register. After a core reset
the distributor drops beats (with ``smp_tready`` high) until one with
``smp_tuser[6]`` = 1.

At each frame start the distributor reads the carrier's two words, sends them
to all lanes as eight header beats (filter word quarters 0 to 3, then demapper
word quarters 0 to 3), then the padding and sample beats. Each beat is registered at the port and
enters a three-beat input buffer in the next cycle. ``smp_tready`` is high
while the buffer and the port register together hold two beats or fewer. The buffer
does not drain while header and padding beats go out or while a lane lacks
room. A frame occupies the segment bus for 1,636 cycles.

Coefficient port
----------------

A coefficient write carries one quarter (64 bits) of one word. The loader keeps
a staged set of one carrier, eight quarter-valid bits and the carrier number.
A write to the staged carrier fills its quarter (a repeated quarter is
overwritten). A write to another carrier discards an incomplete staged set and
starts a new one. Once all eight quarters have arrived, in any order, the loader
writes both SRAMs in the same cycle. Each write is registered at the port and
reaches the staged set in the next cycle. ``coef_ready`` is low while a
complete set waits for its SRAM write and while a write is held. A write
accepted in the cycle after the eighth is held until the SRAM write and then
starts a new set.

The per-frame read of a carrier has priority over the set write in the same
cycle. A frame uses the set that is in the SRAMs in the cycle of its header
read, so a frame always gets one carrier's old or new set whole.

LLR port and a-priori port
--------------------------

Each lane sends the 810 core LLRs of a pass in order, one symbol per beat in
its field. A beat holds a symbol for every lane whose ``llr_lane_valid`` bit is
set, and different lanes' fields may belong to different frames and passes.
``llr_valid`` is high when any lane has a symbol ready. All lanes with a symbol
move together on a transfer.

The decoder returns a frame's a-priori LLRs as 810 beats: beat ``j`` holds core
symbol ``j`` of all four segments, with ``apr_last`` on beat 809. It sends
frame ``n``'s a-priori beats after it has received all pass-1 LLRs of frame
``n`` from all four lanes, and frames return in order. ``apr_ready`` is high
only when all four lanes have room.

Restart. ``llr_restart`` is high on the first LLR beat after a core reset,
the power-up reset included. A core reset withdraws an LLR beat that is
waiting for ``llr_ready``.
On seeing it, the decoder discards every frame it holds, and marks with
``apr_restart`` beat 0 of the a-priori stream of the first frame whose pass-1
LLRs started at or after the ``llr_restart`` beat. After a core reset the
splitter accepts and drops a-priori beats until its own ``llr_restart`` beat
has been accepted and a beat arrives with ``apr_restart`` = 1. That beat and
the ones after it are used.

Misframing. The splitter and every lane count the used a-priori beats modulo
810 from that beat, whatever ``apr_last`` says, and a lane never reads
``apr_last``. The splitter sets STATUS bit 1 on every used beat whose
``apr_last`` differs from (count = 809). A frame of 809 or 811 beats
shifts every later frame by a symbol, so the flag is set again in every frame
until a core reset clears the count. A lane neither hangs nor loses its FIFO
accounting on such a stream, its pass-2 LLRs are undefined until a core reset,
and after a short frame the frame period rises above 1,700 cycles until then.
The interface description gives worked examples.

Lane scheduling
---------------

A lane keeps three frame records. Frame ``n``'s header reaches all lanes at its
frame start, and each lane runs pass 1 and pass 2 of every frame. After pass 1
of frame ``f``:

1. if a frame older than ``f`` still needs pass 2, the lane runs pass 2 of the
   oldest such frame;
2. otherwise it runs pass 1 of frame ``f+1`` once its header has arrived. If
   that header has not arrived and the a-priori stream of frame ``f`` is
   complete, the lane runs pass 2 of frame ``f`` first.

After a pass 2 the same rules apply with the same ``f``. In steady state this
gives pass 1 of frame ``n``, pass 2 of ``n-1``, pass 1 of ``n+1``, and so on.
A pass issues one symbol a cycle once its samples are resident, its statistics
are in the stats FIFO (pass 2), and the LLR FIFO has room for every symbol in
flight. The datapath never stalls.

Lane ports
----------

The lane's ports, and the rules by which the top sends it segment and
a-priori beats, are given in the Osorno-TEQ interface, section Lane ports.

Register ring
-------------

The ring is 16 bits wide with no ready. A packet is two consecutive valid
beats: a header (``[15:12]`` node, ``[11]`` write, ``[10]`` reply, ``[9:0]``
register address) and a data beat (write data, zero in a read request, read
data in a reply). Osorno-TEQ is node ``RING_NODE_ID`` (parameter, default 5).

The node forwards every beat one ring_clk cycle later, except packets it takes.
It takes a request (reply = 0) addressed to itself when its 4-entry packet FIFO
has room and it does not see the core in reset; a taken packet leaves the ring
(idle beats in its place). Otherwise the packet passes untouched, and a
request that comes back to the master was not executed and must be sent again.
Requests are executed in order through a four-phase handshake to the core,
which takes 6 ring_clk cycles. A request is taken while the FIFO holds fewer
than four packets, counting the one in its handshake.
A read's reply (header with reply = 1, this node's number and the address,
then the data) enters the ring at a packet boundary. Beats that arrive while
a reply is sent wait in a two-beat bypass FIFO, and the next reply waits
until that FIFO has drained.

Registers (core domain, 16 bits; other addresses read 0 and ignore writes):

=======  ===========  ====  ========================================================
address  name         type  contents
=======  ===========  ====  ========================================================
0x000    ID           RO    0x7E51
0x001    SCRATCH      RW    reset 0
0x002    STATUS       W1C   [0] framing error, [1] a-priori framing error,
                            both sticky
0x003    FRAMES_IN    RO    frames started by the distributor, wraps
0x004    PASSES_OUT   RO    lane passes completed (llr_last beats sent), wraps
0x005    BIST         RO    [15] done, [14] busy, [13:0] fail vector
0x006    REVISION     RO    [7:0] function revision, 1
=======  ===========  ====  ========================================================

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value
0001). Instructions: IDCODE 0001 (the one after reset, 32 bits, 0x1E710001),
MBIST_RUN 1000 (1-bit data register), MBIST_RESULT 1001 (16 bits, captured as
the BIST register above stood 2 to 6 tck cycles earlier, see the interface's
TAP section), BYPASS 1111 and every other code. ``trst_n`` resets
the TAP controller, instruction, ``tdo_en`` and the BIST request
asynchronously, with no tck edge. TMS must be high when ``trst_n`` rises. Test-Logic-Reset, reached by
``trst_n`` or by ``tms``, selects IDCODE and clears the request level.
The instruction and the request level are updated at the rising tck edge
that leaves Update-IR or Update-DR, which is not visible at the pins. The
IDCODE manufacturer field is zero, because the block carries no JEDEC code
of its own.

MBIST_RUN's Update-DR sets a request level to the value shifted in. A rise of
that level, seen in the clk domain through a synchronizer, starts March C-
(⇕w0, ⇑(r0,w1), ⇑(r1,w0), ⇓(r0,w1), ⇓(r1,w0), ⇕r0) on all 14 SRAMs at once, with
all-zero and all-one words. The 64-word SRAMs take part at addresses 0 to 63 of
the 256-address sweep. A run clears the fail vector, sets busy, and ends with
done set. Fail bits: lane L bank 0, bank 1 and stats SRAM at 3L, 3L+1, 3L+2;
filter-set SRAM at 12; demapper-set SRAM at 13. The SRAMs' contents are lost,
so coefficient sets must be loaded again after a BIST run. A run owns all
14 SRAMs until done, so it must be started only with no frame in any lane.
A core reset stops a run, and a request level that rose before or during a
core reset does not start one (a level that rises within four clk edges after
``rst_n`` rises may or may not start one).

Resets
------

========== ================================= =======================================
reset      minimum low time                  effect
========== ================================= =======================================
rst_n      16 clk cycles                     core logic, lanes, BIST controller
ring_rst_n 4 ring_clk cycles                 ring node
trst_n     10 ns                             TAP, asynchronously
========== ================================= =======================================

``rst_n`` is synchronized in both edges to clk, and a registered copy of the
synchronized reset goes to each lane and to the top's logic. The core is in
reset from the fourth clk edge after ``rst_n`` falls (the lanes from the
fifth) until the fourth edge after it rises, and no transfer completes there: ``smp_tready``,
``apr_ready`` and ``coef_ready`` are low and ``llr_valid`` is withdrawn.
The sample and coefficient ports take a waiting beat at the fourth edge after
release. ``apr_ready`` follows the lanes' room through a register in each lane
and two more at the top, and the lanes leave reset one edge later, so a
waiting a-priori beat is taken at the eighth edge.
``clk`` and ``ring_clk`` must run during their resets. The coefficient sets in
the SRAMs survive a core reset.

Requests that the ring node took before it saw the core reset are executed
after the reset ends. A ring reset alone drops the beats inside the node, so it
should be asserted on the whole ring. The node takes requests again from the
fifth ring_clk edge after release. A TAP reset does not stop a BIST run.

The top-level testbench covers each reset case in a test of its own, which
prints its name and verdict on a ``TEST`` line within the run named here.

=====================================================  =================  ==========
case                                                   test               run
=====================================================  =================  ==========
``rst_n`` alone in mid-traffic                         core_alone         core_reset
a transfer in the first cycle after ``rst_n``          core_first_access  core_reset
``rst_n`` at its minimum, from a loaded state          core_minimum       resets
``ring_rst_n`` alone in mid-traffic                    ring_alone         ring
a request in the first cycles after ``ring_rst_n``     ring_first_access  ring
``ring_rst_n`` at its minimum, with requests queued    ring_minimum       ring
``trst_n`` alone in mid-traffic and in a BIST run      tap_alone          tap_bist
IDCODE from the first tck edge after ``trst_n``        tap_first_access   tap_bist
``trst_n`` at its minimum                              tap_minimum        tap_bist
all three together at their minimum                    all_minimum        resets
resets from a random state                             random_start       resets
each clk cycle of a ring request to the core           ring_core_sweep    resets
each clk cycle of the BIST request from the TAP        tap_core_sweep     tap_bist
=====================================================  =================  ==========

Clock gating
------------

Register banks that only change on a load are clocked through a clock gate
(``teq_clock_gate``, an ICGx1) whose enable is the bank's load condition.
Nothing seen at a port changes with the gates, and every gate is open while
``test_mode`` is 1, so scan shift and capture clock every flop. At the top:

- The staged coefficient quarters are clocked only in a cycle in which the
  stage takes a write, and the held write only when a write meets a complete
  set. Each set SRAM's read register is clocked only in the cycle after a
  read of its macro, BIST reads included.
- The distributor's input buffer entries are clocked only in a cycle with a
  push or a pop. The segment bus data register loads only when a beat leaves,
  so between beats it holds the last beat's data. The spine register and the
  slice under each lane load that data only with the lane's valid bit, and a
  lane reads ``seg_data`` only with ``seg_valid``.
- The splitter's field register under each lane, which drives the lane's
  ``apr_data``, is clocked only with a used beat. Each of the merger's five
  queue entries per lane is clocked only in the cycle that writes it.
- SCRATCH, FRAMES_IN, PASSES_OUT and the ring's read data register are
  clocked only in reset, in the cycle in which the core executes a request,
  and in cycles with a frame start or completed passes. STATUS stays on the
  free clock, so an error pulse is never lost to a closed gate.

In the lane:

The register banks below are clocked only in the cycles in which they can
change. Each gate is a ``teq_clock_gate`` with ``test_mode`` on its test
enable, so scan shift and capture clock every flop. A gated bank takes its
input at every edge of its gated clock and needs no hold multiplexer, except
that the frame bases keep one to pick the record. Beside each gated bank,
a check on the free clock records what the bank must hold after the next
edge, its input after a load condition and its own value otherwise, and
fails when the bank differs one edge later (for the soft mapper's stages,
one edge after each stage takes a symbol). In test mode every bank takes its
input at every edge, so a check compares only where neither that edge nor the
one that recorded its expectation is in test mode.

=============================  =======================  =====  ==========================================
bank                           unit                     flops  clocked when
=============================  =======================  =====  ==========================================
next radii                     ``teq_lane``             36     ``stage_load``
frame bases                    ``teq_lane_ctrl``        27     ``frame_start``
lower half and word address    ``teq_sample_buffer``    73     ``new_word``
write queue entry e (4)        ``teq_sample_buffer``    140    ``push`` and ``queue_tail`` = e
SRAM read register (3)         ``teq_sram_256x128``     128    ``read_done``
packing slot s (4)             ``teq_stats_fifo``       32     ``in_valid`` and ``out_slot`` = s
stage registers                ``teq_soft_mapper``      247    ``in_valid`` or any of ``valid_pipe[4:0]``
=============================  =======================  =====  ==========================================

The flop counts are those of the synthesized netlist.

Lane top level. The staged radii of the next a-priori frame
(``next_radii``) load only with ``stage_load``, as the read of the frame's
word 2 returns, and hold until the next frame's radii are staged. The
port registers are clocked every cycle, so that no lane input drives a clock
gate's enable.

Lane controller. The frame bases are clocked only at a frame start, where
the record at ``tail`` takes the new base and the other two hold theirs. A
base is held until its record is used again.

Sample buffer. The lower half of a word and its address load only with a beat
that opens a new word. A write queue entry loads only when a word is pushed
into it, and holds it until the next push to that entry. The read register of
each 256x128 SRAM loads only in the cycle after a read, BIST reads included,
and holds its word through writes and idle cycles.

Statistics FIFO. A 32-bit slot of the packing register loads only when the
soft mapper delivers an entry for that slot.

Soft mapper. The stage registers are clocked from the cycle in which an
a-priori beat enters until its entry leaves the last stage, and are read only
with their stage's valid bit. Their value between symbols, and ``out_stat``
while ``out_valid`` is low, are undefined.

Scan and test
-------------

``test_mode`` = 1 selects test. Scan ports exist in the RTL of both levels.
Every ``scan_out`` is ANDed with ``scan_en``.
