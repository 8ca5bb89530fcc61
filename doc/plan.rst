Osorno-TEQ plan
===============

Osorno-TEQ equalizes and demaps DVB-S2X 32APSK short frames for a gateway
receiver. A frame is cut into four overlapping segments, and each of four
identical lanes (``teq_lane``, one hardened partition placed four times) runs a
linear MMSE pass over its segment, sends the bit LLRs to the LDPC decoder, and
reruns the segment with soft interference cancellation once the decoder's LLRs
come back. The top level (``osorno_teq``) feeds the lanes from the sample port,
merges their LLRs, loads coefficient sets and holds the register ring node, the
memory BIST controller and the TAP. We build it in ASAP7 for 1.125 GHz (889 ps)
at the slow corner (SS, 0.63 V, 100 C).

Segments
--------

A short frame has 3,240 symbols at two samples a symbol, so the sample port
delivers 6,480 samples in 1,620 beats of four samples. Each lane owns 810 core
symbols and needs 8 more on each side, because the feedforward filter and the
cancellation filter reach past the core. A segment is therefore 826 symbols,
1,652 samples or 413 beats.

Segment ``k`` starts at frame symbol ``810k - 8``, which is sample
``1620k - 16`` and beat ``405k - 4``. It ends at beat ``405k + 408``. Two
neighbouring segments overlap in 8 beats (16 symbols), so beats 401 to 408,
806 to 813 and 1,211 to 1,218 go to two lanes at once. Segment 0 starts four
beats before the frame and segment 3 ends four beats after it, and the
distributor sends zero beats there.

For example, frame beat 810 goes to lanes 1 and 2. Lane 1 gets it as segment
beat 810 - 401 = 409, and lane 2 as segment beat 810 - 806 = 4.

The distributor sends a duplicated beat once on the segment bus with two bits
of the lane mask set. The bus therefore carries the 8 header beats of the
frame's coefficient set, 4 padding beats for lane 0, the 1,620 sample beats and
4 padding beats for lane 3, which is 1,636 beats a frame. The lanes together
take 4 x 413 = 1,652 sample and padding beats (1,620 + 24 duplicated + 8
padding).

Throughput budget
-----------------

The sample port sets the pace at one frame per 1,700 cycles in steady state,
and two common resources must fit in that period.

================================================  ========  =========
resource                                          cycles    of 1,700
================================================  ========  =========
segment bus (8 header + 1,620 + 8 padding)        1,636     96.2%
lane (2 passes x 826 symbols + 2 x 4 to switch)   1,660     97.6%
================================================  ========  =========

A lane issues one symbol a cycle. Between two passes the sequencer spends four
cycles reading the frame's filter and demapper words and its first two sample
words, and it chooses the next pass during the previous one, so a lane needs
1,660 of its 1,700 cycles and keeps 40 to spare. The bus keeps 64. The testbench's workload run
holds the design to 1,700 (the ``bench_frame_cycles`` figure).

Lane schedule
-------------

Lane ``k`` starts pass 1 of frame ``n`` as soon as the header and its first two
sample words are in its buffer, and then reads behind the writer. The writer
delivers a word (two beats, eight samples) every two cycles and pass 1 needs
one every four, so the reader never catches up with the writer. Between two of
its pass 1 runs the lane runs pass 2 of the previous frame, so the
steady-state order is pass 1 of ``n``, pass 2 of ``n-1``, pass 1 of ``n+1``.

We count time in cycles from ``T_n``, the cycle in which the first header beat
of frame ``n`` reaches the lanes, which is 7 cycles after the sample port
accepts the frame's first beat. Take a source that sends each frame's beats as
fast as the port takes them, one frame every 1,700 cycles. Segment beat ``i``
of lane ``k`` then reaches the lane at ``T_n + 405k + 8 + i``. The lane issues
its first pass-1 symbol 10 cycles after its first sample beat, once its second
sample word has passed the port register, the word assembly, the write and the
registered start check. Lane 0 takes 12, because its preamble reads hold that
word back. The table gives the cycles in which lanes 0 and 3 issue symbols.

==========================  ======================  ======================
event                       lane 0                  lane 3
==========================  ======================  ======================
header of ``n`` arrives     ``T_n`` to +7           ``T_n`` to +7
segment of ``n`` arrives    +8 to +420              +1,223 to +1,635
pass 1 of ``n``             +20 to +845             +1,233 to +2,058
pass 2 of ``n-1``           +850 to +1,675          +2,063 to +2,888
pass 1 of ``n+1``           +1,720 to +2,545        +2,933 to +3,758
pass 2 of ``n``             +2,550 to +3,375        +3,763 to +4,588
==========================  ======================  ======================

Frame ``n`` therefore stays in lane 3 for about 4,590 cycles from its header.
Because the header of ``n`` reaches every lane at ``T_n``, lanes 1 to 3 for a time
hold three frames. In lane 3 at ``T_n`` these are ``n-2`` (whose pass 2 issues
from ``T_n + 363`` to ``T_n + 1,188``), ``n-1`` (in pass 1) and the header of
``n``. The lane controller keeps three frame records for this reason. With two,
lane 3 would refuse the header of ``n`` until ``n-2`` left, and the segment bus
would stall every frame.

The pause rule covers the end of a stream. If the header of the next frame has
not arrived and the older frame's a-priori stream is complete, the lane runs
that pass 2 first. In steady state the header always arrives before any
a-priori data of the older frame, so the rule never changes the order above.

Sample buffer
-------------

Each lane keeps its frames in a 512-word circular buffer made of two
256x128 SRAMs, with even words in bank 0 and odd words in bank 1. A frame takes
211 words: 4 header words (the two 256-bit coefficient words) and 207 sample
words for the 413 beats, the upper half of the last word being zero. A frame's
words are freed when its pass 2 issues its last symbol.

The peak is in lanes 1 to 3 just after a frame start. Lane 3 at ``T_n + 8``
holds frame ``n-2`` whole (its pass 2 has not begun), frame ``n-1`` whole and
the header of ``n``, which is 211 + 211 + 4 = 426 words of 512. Frame ``n-2``
is freed at ``T_n + 1,188``, before lane 3's segment of ``n`` starts to arrive
at ``T_n + 1,223``. Lane 0 peaks at 422 words at ``T_n + 421``, holding
``n-1`` and all of ``n``. ``seg_room`` drops when more than 500 words are in
use, which leaves room for the 16 beats that the top may still send, so in
steady state the buffer never holds back the bus.

Statistics FIFO
---------------

The third SRAM holds the soft mapper's output, four 32-bit statistics a word,
as a circular FIFO of 1,024 symbols (256 words) across frames. A frame takes
203 words, because its last word holds only symbols 808 and 809.

The a-priori stream of frame ``n`` reaches all lanes at once, 810 beats at up
to one a cycle, one decoder turnaround after the last pass-1 LLR of ``n``
(at ``T_n + 2,086``, see below). Lanes 2 and 3 use it last, so they hold the
most. Lane 3 holds the whole of frame ``n`` (812 slots) from the end of the
stream until its pass 2 of ``n`` starts at ``T_n + 3,763``, and the stream of
``n+1`` starts only as that pass drains ``n`` at the same rate. The peak is
thus 812 of 1,024 slots whatever the turnaround. ``apr_room`` drops above
1,000 slots. The next frame's radii are staged long before its first a-priori
beat, because that beat follows the frame's pass 1, so room needs no rule at
the frame boundary.

Decoder turnaround
------------------

The decoder may start frame ``n``'s a-priori stream only after it has every
pass-1 LLR of ``n``. Lane 3 sends the last one, and lane 0 needs the a-priori
data first, so the time between them sets how long the decoder may take.

Lane 3 issues segment symbol 817 (core symbol 809) of pass 1 at
``T_n + 2,050``. The symbol then passes the command delay (2 cycles, to meet
the SRAM read data), the datapath (``FFE_LATENCY`` + ``GAIN_LATENCY`` +
``CORDIC_LATENCY`` + ``DEMAP_LATENCY``, 4 + 3 + 13 + 10 = 30 cycles), the LLR
FIFO (2) and the merger's slice, queue and port register (3). It is transferred
on the LLR port at ``T_n + 2,087``, 37 cycles after issue.

Lane 0 issues symbol 0 of pass 2 of ``n`` at ``T_n + 2,550``. Its first
statistics word (core symbols 0 to 3) must be ready when it issues segment
symbol 6, at ``T_n + 2,556``. A-priori beat 3 reaches the statistics FIFO
after the splitter's two registers, the lane's port register and the soft
mapper (``SOFT_LATENCY``, 6 cycles), and the word is flagged ready the cycle
after it is written, 10 cycles in all. From then on the stream and the pass both move one
symbol a cycle, so this first word sets the deadline: beat 3 by
``T_n + 2,546``, so beat 0 by ``T_n + 2,543``. The window is

``W = 2,543 - 2,087 = 456 cycles``

from the transfer of the last pass-1 LLR to that of the first a-priori beat.
For the first frame after a reset the window is one cycle shorter, because its
header takes a cycle longer to leave the distributor while the next frame keeps
the source's spacing.

With an evenly paced source the window is smaller. Such a source spreads
1,620 beats over 1,700 cycles. The header and padding hold it back 12 cycles at
each frame start, and it catches up on that backlog in about 300 beats, so
lane 0's beats still arrive at full rate and lane 0 keeps its schedule. Lane
3's first beats (frame beats 1,211 to 1,214) are offered only about 1,275
cycles into the frame, so lane 3 and its last pass-1 LLR move 43 cycles later
and ``W`` shrinks to 413 cycles.

A longer turnaround makes lane 0 wait in pass 2, but the lane absorbs the delay
in its idle cycles and its buffer. It falls behind the source only when frame
``n`` is still held while frame ``n+2`` arrives and the buffer passes 500
words, which happens at a turnaround of about 640 cycles. Beyond that
``seg_room`` holds back the sample port, and nothing is lost or reordered. The
workload run's decoder model answers 300 cycles after the last pass-1 LLR,
which leaves 115 cycles against the evenly paced window, and the backpressure
run uses 3,000 cycles.

We checked these figures by simulating the RTL with a source and a decoder
model, sweeping the turnaround over 30 frames, before the top's a-priori field
register and the merger's queues each added a cycle. The first two rows below
are the derivation above with those cycles counted, not a new sweep. The frame
periods come from the present RTL with the turnaround held fixed over 14
frames:

======================================  ================  ================
figure                                  full-rate         evenly paced
                                        frames            source
======================================  ================  ================
last pass-1 LLR after ``T_n``           2,087             2,130
longest turnaround without a wait       456               413
longest turnaround at 1,700 cycles      640               640
frame period at 1,000, mean             1,881             1,881
frame periods at 1,000, alternating     1,698 and 2,064   1,700 and 2,062
frame period at 3,000, mean             2,881             2,881
frame periods at 3,000, alternating     1,698 and 4,064   1,700 and 4,062
sample buffer peak (lane 0, lanes 1-3)  422, 426          422, 426
statistics FIFO peak (slots)            812               812
======================================  ================  ================

With a long turnaround the period alternates between two values that add up
to twice the mean. How they split depends on how the stream began. A source
that sends its frames back to back, without the 1,700-cycle spacing, gives
1,660 and 2,102 cycles at a turnaround of 1,000.

A-priori path
-------------

In pass 2 each symbol needs the means of its four neighbours and the
variance of the symbol, which come out of the statistics SRAM while its
samples come out of the sample buffer. The two paths meet at the combiner in ``teq_gain``, so they
must take the same number of cycles from their SRAM reads.

======================================  ======  ======
stage                                   stats   samples
======================================  ======  ======
SRAM read                               1       1
read register next to the macro         1       1
canceller or feedforward filter         4       4
combine and gain                        3       3
total, read to scaled estimate          9       9
======================================  ======  ======

``CANCEL_LATENCY`` is defined as ``FFE_LATENCY``, and both reads leave the
sequencer through the same two-stage command delay, which is how the sample
window's delay matches the a-priori path. One word read serves four symbols,
and the read register holds it while the next three entries are pushed into
the canceller's window.

The path is 9 cycles, 2 under the limit of 11. The gain stage multiplies by
the carrier's linear gain alone, and the per-symbol factor from the variance
goes into the symbol's LLR scale, which travels with the symbol through the
CORDIC to the demapper, off this path.

Lane
----

The lane's units, in the order of the sample path:

=====================  =========================================================
unit                   job
=====================  =========================================================
teq_sample_buffer      two banks as one 512-word circular buffer, header words
teq_lane_ctrl          pass sequencer, three frame records, LLR FIFO credits
teq_ffe                sample window and ``FF_TAPS`` complex half-symbol taps
teq_stats_fifo         third SRAM, 1,024 statistics, room to the top
teq_soft_mapper        a-priori LLRs to symbol mean and variance
teq_canceller          interference from the means of symbols m-2 to m+2
teq_gain               combiner, linear gain, and each symbol's LLR scale from
                       its variance
teq_cordic             radius and phase, two iterations a stage
teq_demapper           polar max-log demapper over the nearest ring points,
                       weighted by the symbol's LLR scale
teq_llr_fifo           output skid FIFO, 35 entries
teq_mbist_collar       BIST muxes and comparators of the three SRAMs
=====================  =========================================================

The datapath never stalls. The sequencer issues a symbol only when its samples
are in the buffer, its statistics are in the FIFO (pass 2), and the LLR FIFO
has a credit for it. The FIFO has one entry for each cycle from issue to its
output plus three, 35 in all, so the credits never stop a pass while the port
takes LLRs. A pass token travels with the first symbol and each unit loads its
coefficients when the token reaches it, so two passes of different carriers
can be in flight at once.

Lane outline
~~~~~~~~~~~~

The lane is a 2:1 rectangle at 53% utilization, counted as standard cells
(taps included) plus macros over the core area. The three 256x128 SRAMs take
3 x 16.72 x 84 = 4,213 um2. At the planned 27,000 cells of about 0.14 um2 the
core is (3,780 + 4,213) / 0.53 = 15,082 um2, which is 173.7 x 86.8 um.

The SRAMs stand 84 um tall, flush with the north edge and with a 2 um halo on
their south side, so the lane must be at least 86 um tall. At 2:1 that is
2 x 86 x 86 x 0.53 = 7,840 um2 of cells and macros, which takes about 25,900
cells. If a lane lands below that floor (``FF_TAPS`` = 4 was expected to give
about 24,000 cells and a lane 84.5 um tall), the sample banks lie turned (R90
and MXR90) in a pair facing each other across the window and FFE, and the
statistics SRAM lies turned near the canceller.

The outline is fixed from the first synthesis. The flow's outline step sums the
synthesized cells, the area that the scan swap adds, the tap cells and the
three SRAMs, and grows a 2:1 core row by row until they fill 53% of it, with
1.08 um (four rows) all round. The run record "Lane trial synthesis and
outline" gives the figures:

=================================  ==============  ===================  =====================
figure                             planned         six taps             four taps (built)
=================================  ==============  ===================  =====================
cells                              27,000          59,829               56,151
cell area                          3,780 um2       8,053 um2            7,601 um2
scan swap                          not counted     578 um2              571 um2
core at 53%                        173.7 x 86.8    222.5 x 110.2 um     218.7 x 108.3 um
die                                175.9 x 89.0    224.6 x 112.3 um     220.86 x 110.43 um
=================================  ==============  ===================  =====================

The lane has about twice the planned cells at about the planned size
(0.135 um2 on average), most of them in the demapper, the FFE and the
canceller. A tap costs about 1,700 cells, so every count from 4 to 7 taps
(56,148 to 61,274 cells) stays far from 27,000. ``FF_TAPS`` is therefore 4,
the count nearest the plan, and the planned lane size is corrected to the
synthesized one. The core is 108 um tall, well above the 86 um floor, so the
banks stand and the turned arrangement is not needed.

With the SRAMs standing, bank 0 is mirrored at the west edge and bank 1 faces
it across the window column that holds the sample buffer and FFE. The column
gets the share of the free width that those units have of the logic area. The
combiner, gain, CORDIC, demapper, LLR FIFO and sequencer follow to the east,
then the canceller and soft mapper, and the statistics SRAM stands at the east
edge with its pins facing west. No row strip narrower than 14 um is left beside
a macro, because such rows get no tap cells.

Lane pins
~~~~~~~~~

Every pin is on the south edge, the long edge facing the spine, in the spine's
order from west to east:

==============  ============================================  =====
group           pins                                          count
==============  ============================================  =====
scan and test   scan_in, scan_out, scan_en, test_mode         34
BIST            bist_*                                        15
segment bus     seg_*                                         69
clock, reset    clk, rst_n                                    2
LLRs out        llr_*                                         34
a-priori in     apr_*                                         33
==============  ============================================  =====

No pin lies under a macro. The first three groups sit in the window column
between the banks, and the last three between bank 1 and the statistics SRAM.
The two columns add to 220.9 - 3 x 16.72 - 4 x 2 = 163 um for 187 pins, about
0.9 um a pin, which is many M5 tracks per pin. The lane routes on M1 to M6,
with M5 and M6 straps and its supply pins on M6.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every spine port of the lane meets a register slice of the top a few tens of
um away, so the budgets split one 889 ps stage between the two levels. A top
slice launches 68 ps after its clock, a BUFx4 and 40 um of wire add about
45 ps, and we allow 90 ps for the difference between the two levels' clock
arrivals, which is about 205 ps.

====================================  ==============  =========================
ports                                 outside lane    left inside the lane
====================================  ==============  =========================
seg_*, llr_*, apr_*, bist_* inputs    250 ps          612 ps
the same groups' outputs              400 ps          462 ps
rst_n                                 600 ps          262 ps
scan_*, test_mode (shift only)        4.6 ns          373 ps after the lockup
                                                      latch opens at 5 ns
====================================  ==============  =========================

An output leaves a lane register directly and needs about 150 ps to reach the
pin, against 462 ps. The lane was built with a 600 ps budget on its reset,
from the time when one synchronized reset ran 650 um along the spine to lane
3. Each lane now gets its reset from a copy register of the top placed under
it, well within that budget, and the lane registers it once more before
fanning it out.

Top floorplan
-------------

The top is a wide rectangle with the lanes in a row along a spine at its
south edge. With the four-tap lane it is laid out as follows.

=====================================================  ===========
west to east                                           width (um)
=====================================================  ===========
margin                                                 1.1
control region with the two 64x256 SRAMs               54
channel                                                10
lanes 0 to 3 (4 x 220.9) with three 10 um channels     913
margin                                                 1.1
total, after snapping the lanes to the M5 tracks       980.64
=====================================================  ===========

From north to south the top holds the lanes flush with the north edge of the
core and the spine, about 24 um tall, under them, so the die is
1.1 + 110.4 + 24 + 1.1 = 136.6 um tall, and the channels come out at 10.15
to 10.26 um. The planned lane of 27,000 cells would
have made the top about 800 um wide, which is where the first estimate of
about 800 x 140 um came from.

The control region holds the TAP, the ring node, the registers, the BIST
controller and the coefficient loader. A trial synthesis of the top's own logic
gave about 11,400 cells (1,520 um2), close to the planned 12,000. The two
64x256 SRAMs (33.25 x 46.8 um) stand stacked at the east end of the control
region, flush north, with their pins facing west towards the loader and the
BIST controller. The ring, TAP and scan pins on the west edge feed the control
region directly.

The spine runs under the lanes. Its wires are few (the 72-bit segment bus, the
BIST bus and the handshakes take under 5 um of M5), so its height is set by
room for the distributor at its west end and, under each lane, that lane's
reset copy, merger slice, a-priori field register, segment and BIST slices
with their return slices, and their hold buffers.
Channels are 10 um (12 at most) and carry the M7 straps between lanes.

The LLR handshakes sit at the middle of the south edge, up to 470 um from the
fields of lanes 0 and 3, and ``llr_ready`` leaves only about 350 ps of the
cycle inside the block. So everything of the merger that reads it stays in a
placement region around the middle pins: a five-entry queue for each lane, the
port registers of all four fields and the port flags. The slice under each lane
gives the lane its registered ready, and sends words to its queue over a
registered hop against credits that the queue returns through a register at
each end. The round trip is 5 cycles, which the five entries cover at full
rate. The 120 data bits then run from the middle to their pins within the
output budget.

Long nets
~~~~~~~~~

A few nets run along the whole strip: the BIST bus from the controller's
spine register to the slice under each lane (up to 700 um), the segment bus,
``scan_en`` to the lanes, and the lanes' ``scan_out`` back to the west edge (up
to 760 um, from lane 3). At SS an unbuffered M2 or M4 wire of that length is
several ns, so every such net is repeated, and the slices under each lane
cut the one-cycle buses into hops of at most one lane pitch.

The flow repeats them itself. ``repair_design`` aims at 80% of the slew and
capacitance limits, ``SKIP_BUFFER_REMOVAL`` stops timing repair from taking
repeaters out again (it had left a 530 um BIST net unbuffered in the first
build), and the global route is resistance-aware, which puts the timing
critical nets on M4 and M6. The intended repeater plan, and what the second
build's final database has (run C of "Top closure, second build"):

==================================  ==============================  ==============================
net                                 plan                            second build
==================================  ==============================  ==============================
``scan_out`` of lanes 2 and 3 back  BUFx12f every 100 to 130 um,    9 repeaters (BUFx10 to
to the west edge (1 ns in shift)    on M4 and M6                    BUFx16f) on 849 um of wire,
                                                                    nets of 15 to 174 um, 29% of
                                                                    it on M2; 594 ps at SS
BIST bus to a lane's slice          repeaters every 100 um or so,   8 repeaters (BUFx2 to
(one 889 ps cycle a hop)            any layer                       BUFx16f) on 700 um, nets of
                                                                    56 to 118 um, 79% on M2
==================================  ==============================  ==============================

M2 is the most resistive routing layer, and the router still takes long
``scan_out`` segments there. The shift path from lane 3 has no cycle to spare,
so this is where a register in the middle, at the west end of the spine,
would be the next step (see "Top closure, second build").

Nets that end on a lane's input pin are repeated only if the pin has a limit.
``write_timing_model`` gives a view's inputs none, so in the first three
builds the lanes' ``scan_in`` and ``test_mode`` nets from the west edge
reached lane 3 with one repeater near their source, at 2.1 to 3.8 ns of slew
at the pin. The lane's views then gave every input pin the cell libraries'
320 ps (run record "Top closure", section Fourth build), and now give it
100 ps (``flow/view_limits.tcl``), the transition at which the views' setup
values are taken (``flow/view_checks.tcl``; run record "Derated lane views
and threshold swaps"). The top's ``repair_design`` repeats those nets like
any other, and sign-off checks the pins.

Top pins
~~~~~~~~

South edge, west to east: ``coef_*`` and ``smp_*`` west of lane 0, then for
each lane its ``llr_data`` and ``apr_data`` fields, each bit right under the
lane pin that carries it, so the spine routes it straight down. The handshakes
and ``clk`` sit between the fields of lanes 1 and 2. ``rst_n`` sits between
the coefficient and sample ports, because its synchronized copy gates
``smp_tready`` and ``coef_ready``; from the middle of the edge that path missed
the period by 34.7 ps at placement (design review, row C3). On the west
edge the ring and TAP pins take the north half and the scan pins the south
half.

=====  ==========================================  =====
edge   groups                                      count
=====  ==========================================  =====
south  coef (75), smp (74), llr (135), apr (124),
       clk and rst_n (2)                           410
west   ring (36), TAP (6), scan and test (146)     188
=====  ==========================================  =====

That is about 2.4 um a pin on the south edge and 0.7 um on the west edge. The top
routes signals on M1 to M7 and no signal uses M8 or M9.

Clocks
------

==========  ==========================  ======  ===============================
clock       func, capture and bist      shift   relation
==========  ==========================  ======  ===============================
clk         0.889 ns                    10 ns   core
ring_clk    5 ns                        10 ns   asynchronous to clk and tck
tck         20 ns                       20 ns   asynchronous to clk and ring_clk
==========  ==========================  ======  ===============================

=========  =========  =======  ==============================================
mode       test_mode  scan_en  what is timed
=========  =========  =======  ==============================================
func       0          0        the functional design
shift      1          free     scan shift at 100 MHz, and scan_en itself
capture    1          0        at-speed capture at 1.125 GHz
bist       0          0        BIST muxes selected, at 1.125 GHz
=========  =========  =======  ==============================================

The bist mode selects the BIST muxes by case analysis on the BIST enable
register. Uncertainty is 27 ps for setup and 8 ps for hold on every clock.

Crossings between clk, ring_clk and tck use the ``teq_sync`` two-stage
synchronizer and data held stable across a handshake. They are bounded by
``set_max_delay -ignore_clock_latency`` of at most 889 ps with
``set_false_path -hold``, never by clock groups. The bound matters for the
ring handshake: a request seen by the core comes back as an acknowledge within
three clk cycles plus two crossings, 4.4 ns, which is inside one ring cycle.

Stage budget
~~~~~~~~~~~~

A register-to-register stage at 889 ps leaves this much for logic and wire
(ASAP7 RVT, slow corner, DFFHQNx1 driving two NAND2 loads):

================================================  ======
item                                              ps
================================================  ======
period                                            889
setup uncertainty                                 -27
clock to QN                                       -78
setup                                             -30
5% derate on about 650 ps of path                 -33
clock skew between launch and capture             -30
left for logic and wire                           691
================================================  ======

A NAND2 with a fanout of two takes 25 to 31 ps there, and real fanout and wire
bring a level to about 40 ps, so a stage holds 12 to 16 levels. A multiply of
8 x 10 bits or more takes two stages (partial products, then the sum). The scan
swap costs each path about 18 ps more. On the SRAM paths the access takes
218 ps, 240 ps with the 10% derate on the typical-only view, so the read data
is registered next to the macro and the BIST mux sits on the address and data
inputs, ahead of a full stage.

Clock trees
~~~~~~~~~~~

Each lane builds a clock tree inside its block, and the top balances its tree to the
lane's clock pin latency from the lane's Liberty view. The SRAMs are clocked
from the register tree, not from a separate macro tree, so that an SRAM is not
clocked far ahead of the flops that read it. ``ring_clk`` and ``tck`` drive
small trees in the control region. Clock gates (``teq_clock_gate``, an ICGx1)
sit on register banks that load rarely (the next-set registers and the LLR
FIFO entries), with ``test_mode`` on their test enable. SRAM clocks are not
gated outside the macro.

The top's tree is built in three steps, because the builder's H-tree fits
this 980 x 137 um strip poorly:

1. The builder makes the register tree and the lanes' macro tree. It balances
   the lanes against their views' insertion (about 200 ps at SS).
2. The tree's hook moves stray branches. A leaf that hangs more than 250 um of
   repair buffers below its tree buffer goes onto the nearest buffer of the
   same level, and a lone flop more than 250 um below its leaf goes onto the
   nearest leaf. In the second build this moved the coefficient port's two
   capture leaves, which the builder had hung 570 um east, and one spine flop.
   Then two reach rules, both at 60 um, which keep every clock wire short
   enough for its edge (in the clean run at f257772, on M5, a 140 um branch
   with several loads read 282 ps of slew on estimates, and a leaf whose
   farthest flop lay 94 um from its driver read 91.5 ps at TT against 60 ps,
   while leaves that reach 50 um or less read 37 ps or less): a flop more
   than 60 um from its leaf's driver
   goes onto the nearest leaf driver, and the loads of a tree net more than
   60 um from its driver are grouped by place, each group at most 60 um
   across, and driven through a chain of BUFx12f tree buffers at most 60 um
   apart. The repeater spacing for clock nets is thus 60 um on M5, the
   tree's layer.
   It then pads every leaf driver and each lane's clock pin with BUFx2 stages
   (a lane's chain ends in a BUFx12f) until each leaf, and each lane's pin plus
   its insertion, arrives with the latest leaf. Each chain is timed once it
   exists and padded from below, so no leaf passes the target.
3. After detailed routing, an ECO measures the same arrivals on extracted
   wires, adds or removes pads, and routes again; only then, on the wires of
   that route, does it repair slew, setup and hold, and route once more.
   Where setup is then under 25 ps (``ECO_FINAL_SETUP_MARGIN``) or hold
   under 15 ps (``ECO_FINAL_HOLD_MARGIN``), a third pass repairs setup
   without removing buffers, then hold, on those wires and routes once more.
   The first and third routes keep the guides of every net that the edits
   leave alone, and the second starts from a new global route. A last
   stage extracts the routed top again and, where setup is under 10 ps
   (``ECO_VT_SETUP_MARGIN``), swaps cells on the failing paths to a faster
   threshold flavour of the same cell (R to L, L to SL), one cell a path
   and round, slowest first. The flavours share footprint and pins, so no
   wire moves and what the stage reads is what the routed top has; a swap
   that takes the worst hold below 10 ps (``ECO_VT_HOLD_FLOOR``), or below
   the routed top's own worst hold where that is lower, is undone. The
   placement estimate reads long clock wires up to 100 ps late, which is more
   than the skew that the port budgets allow (5% of the period, 44.5 ps), and
   repairs made before the padded leaves are routed misjudge them: in one
   pass the coefficient port's capture clock read 72 ps early at FF.

Resets
------

==============  ==========  ==============  =====================================
reset           domain      minimum low     effect
==============  ==========  ==============  =====================================
``rst_n``       clk         16 clk cycles   core logic, lanes, BIST controller
``ring_rst_n``  ring_clk    4 ring cycles   ring node
``trst_n``      tck         10 ns           TAP, asynchronously
==============  ==========  ==============  =====================================

No ASAP7 scan flop has an asynchronous clear, so ``rst_n`` and ``ring_rst_n``
are synchronized in both edges by ``teq_reset_sync`` (two stages) and every
flop behind them resets synchronously. The synchronized core reset drives the
top's units and the lanes' ``rst_n`` directly, and each lane registers it once
more for its logic, keeping only its port registers on ``rst_n`` itself. That
register gives the reset a full cycle to fan out inside the lane after its
long run along the spine. In test mode the
synchronizer passes the pin straight through, so scan controls the reset. Only
the TAP flops use an asynchronous clear from ``trst_n``, because the TAP must
reset without a tck edge. The TAP and reset synchronizer flops stay off the
scan chains.

Ports accept nothing while the logic behind them is in reset.
``smp_tready``, ``apr_ready``, ``coef_ready`` and ``llr_valid`` are gated
with the registered core reset, so they fall at the same edge as the logic
enters reset. The ring node learns the core's reset state through a
synchronizer and passes its own requests untouched meanwhile. After a core
reset the distributor drops sample beats until a start of frame, and the
a-priori splitter drops beats until the decoder echoes ``llr_restart`` on
``apr_restart``, so no frame is paired with stale data. The minimum lengths,
and what each must clear, are derived in the Osorno-TEQ interface, section
Resets.

Power
-----

The static drop limit is 3% per rail at 1.25 times the power of pass 2 on all
lanes. Drop scales with current, so this is 3% / 1.25 = 2.4% at the measured
power. The levels' drops add, so the 2.4% is split into 1.6% at the top and
0.8% in the lane. At 0.63 V that is 10.1 mV and 5.0 mV.

The power run holds all four lanes in pass 2 at once by delaying the a-priori
stream, and its switching activity feeds the sign-off IR analysis. An active
256x128 SRAM counts at 4 mW (its Liberty charges 3.0 mW of clock energy at
1.125 GHz, and the lane's limits add 1.0 mW), and a 64x256 at 3 mW (its Liberty
clock energy alone). The fourteen SRAMs thus contribute 12 x 4 + 2 x 3 =
54 mW.

Bumps lie in one array at a 50 um pitch over the die, VDD and VSS alternating
as a checkerboard, and the sign-off analysis feeds each rail at the bump
points of that rail. The array is centred on the die, and over the
980.6 x 136.6 um top it has 20 columns by 3 rows, 30 bumps a rail. The bottom
row runs along the spine. Each bump is fed at three points along every M9
strap of its own rail under its 16 um pad, which is two or three straps. A
lane sits under about 12 bumps, 6 a rail, and no point of the core is more
than about 50 um from a bump of either rail.

The grid runs from M1 rails through M5 and M6 straps in the lane (supply pins
on M6), M7 straps at the top over the lanes' M6 pins, and an M8 and M9 mesh
that the bumps feed. The top's signals stay on M1 to M7. A grid ending on M7
cannot carry bump current within the top's 1.6% share (a stock ASAP7 grid
ending on M6 dropped 7% at this pitch), so the mesh above M7 belongs to the
supply alone.

Supply mesh
~~~~~~~~~~~

At the measured 221.5 mW (49.9 mW in each lane and 21.8 mW in the top's own
cells and SRAMs) each rail carries 316 mA at the 0.7 V of the analysis
corner, 10.5 mA a bump. The top's 1.6% is 11.2 mV. We give about 4 mV to the
bump mesh, 1.5 mV to M5 to M7 with their vias, and 4.5 mV to the rails and
vias under the top's own cells, which leaves about 1 mV.

A bump of one rail serves 50 x 100 um, about a disc of 40 um radius. Fed at
its centre (we take 4 um as the radius of its source points) and loaded
evenly, such a disc drops I R / 2π (ln(40 / 4) - 0.5), or 0.29 I R, where R
is the rail's sheet resistance in the mesh. M8 carries the current east and west, M9 north
and south, and both have 0.401 ohm a square in the kit's extraction. A rail
with straps w wide every p um therefore has R = 0.401 p / w.

=========================================  ==========  =============
M8 and M9 straps of one rail               R (ohm/sq)  mesh drop
=========================================  ==========  =============
1.6 um every 12.5 um (first build)         3.13        9.5 mV
1.9 um every 6.0 um                        1.27        3.9 mV
=========================================  ==========  =============

The deck allows M8 and M9 at most 2 um wide, with 1 um between long edges, so
a third of each layer is the most that one rail can have. We draw 1.9 um
straps 1.1 um apart (a VSS and VDD pair every 6 um) to keep margin on both
rules. The estimate errs high, because the source points spread over the
whole 16 um pad.

M7 straps can be at most 0.544 um wide (the layer's width table), so M7 is made
dense instead: a VSS and VDD pair every 2.688 um (42 tracks), 0.128 um apart.
M7 carries current only the few um between an M8 strap and the M6 below, and
the top's signals use it only for a few crossings over the lanes, so the layer
can go mostly to the supply. 86 pitches of 2.688 um span the lane pitch of 231.12 um to within
0.05 um, so every lane meets the same straps, and the pair sits over the
lanes' centre lines (see below). M5 and M6 keep their 5.4 um pitch. M6
carries the spine's long buses, and a finer M5 would add via stacks that
block M3 and M4 in the spine. M5 at the lane's 2.7 um pitch is the reserve
if the drop under the spine's repeaters is too high.

Every crossing of a rail's straps carries a via array at the cut pitch that
the deck accepts:

=======  ==================  =========  ====  =========
cut      crossing (um)       cut pitch  cuts  ohm
=======  ==================  =========  ====  =========
V6       0.288 x 0.544       0.078      28    0.29
V7       0.544 x 1.9         0.078      168   0.05
V8       1.9 x 1.9           0.114      272   0.02
=======  ==================  =========  ====  =========

The analysis draws a hardened block's whole current from one node, tied by
1 mohm links to the centre of each of the block's supply pin shapes. The
lane's abstract gives each supply pin as twenty M6 stripes across the whole
lane, so all twenty centres lie on the lane's centre line, and the 71 mA of a
lane are drawn from a line 110 um long in its middle rather than from its
area. With the former mesh this put 34 to 37 mV (4.9% and 5.3%) at lanes 1
and 2, where the bumps' current had to run along the thin M8 and M9 straps to
one line. The denser mesh shortens that path. An abstract that cut each stripe
into pieces at the lane's M5 pitch would let the analysis draw the current
over the whole lane, as the lane really does.

The top's whole sign-off run on the rebuilt grid gives the measured drop
(see "Top closure" in the run records).

Scan
----

=======  ======  =========================================================
level    chains  notes
=======  ======  =========================================================
lane     16      DLLx1 lockup latch at every chain end, at the lane edge
top      8       DLLx1 wherever a chain passes between clk and ring_clk
=======  ======  =========================================================

Chains are stitched in placement order by a script of the project and kept
within 5% of each other per level. Flops are swapped for SDFH scan flops after
the floorplan, and ASAP7's SDFH has only QN, so each chain inverts at every
flop and the stitching script and shift simulation account for it. TAP flops
and reset synchronizer flops stay off the chains. A chain never ends on a
synchronizer's first stage.

Lane ``L`` chain ``c`` is on ``scan_in[16L + c]`` and ``scan_out[16L + c]``, and
top chain ``c`` on bit ``64 + c``. Every ``scan_out`` is ANDed with
``scan_en``, so it is constant outside shift. This matters because a lockup
latch changes at the falling edge, 444.5 ps into an 889 ps cycle, and a 40%
output budget there would leave 62 ps for 640 um of wire from lane 3. Scan pins
are therefore budgeted at 40% of the 10 ns shift period and timed in shift
mode only.

Memory BIST
-----------

The TAP starts March C- on all 14 SRAMs at once and reads a 14-bit fail vector
and a done flag. The sequence is ⇕w0, ⇑(r0,w1), ⇑(r1,w0), ⇓(r0,w1),
⇓(r1,w0), ⇕r0, ten operations a word, with all-zero and all-one words. The
sweep runs over 256 addresses, and the 64-word SRAMs take part at addresses
0 to 63.

================================================  ======
part of a run                                     cycles
================================================  ======
request through the two-stage synchronizer        2 to 3
edge detect and clearing the fail flags           2
10 operations x 256 addresses                     2,560
drain for the last compare to return              32
total, request level to done                      about 2,596
================================================  ======

That is under a seventh of the 20,000-cycle limit. The bus to the lanes is
registered at the controller, on the spine and again under each lane, and the
fail flags come back through a slice of their own. Each collar compares the
registered read data two cycles after the read, so the comparators sit off the
SRAM access path. The round trip of the last compare is 9 cycles, which the
drain covers with room to spare. Start and done cross between tck and clk through
synchronizers, and the fail vector is held stable once done is set. The
testbench's tap_bist run measures the whole TAP sequence, from shifting the
start to capturing the result (the ``bist_cycles`` figure).

Spare cells
-----------

A change found after the base layers are made must be done in the metal
layers alone, so both levels carry spare cells from the first base that has
them (release 2.1). They are instantiated in the RTL as groups
(``teq_spare_group``), so synthesis, equivalence and the netlists all see
them, and the flow places each group at a point of a fixed grid over its
region. Every input of a group is tied low by the group's own tie cell, and no
output drives a net.

A group holds the cells that small fixes are usually built from, at the
drive strengths that the flow's own repairs choose:

==============================  ======  ====================================
cell                            count   typical use
==============================  ======  ====================================
DFFHQNx1 (scan flop in layout)  4       state, a pipeline stage
NAND2x1, NOR2x1                 3, 3    decode, gating, the reset
AND2x2, OR2x2                   1, 1
XOR2x1, XNOR2x1                 2, 1    counters, compares
NAND3x1, NOR3x1                 1, 1    wider decode
AOI21x1, OAI21x1, AOI22x1       1 each  muxes, set and clear terms
INVx2                           2
BUFx2, BUFx4f                   1, 1    a long wire, fanout
TIELOx1                         1       ties every input
==============================  ======  ====================================

That is 25 cells and about 3.5 um2 a group, all LVT. ASAP7 has no scan flop
with a reset and the design resets synchronously, so a spare flop that a
change takes gets its reset from a spare gate (an AND with the region's reset
copy), as synthesis builds it for every other register.

The flops are swapped for SDFH scan flops with the rest of the design and
stitched into the chains by position, with their D input still tied, so a
flop that a change takes is already on a chain and its clock pin already on
a leaf of the region's tree. The chains stay balanced because the stitch
counts them like any flop. The gates and the tie cell are marked dont_touch
before the floorplan's dead-logic removal and tie fanout repair, so no
repair, resize or ECO step removes, sizes or moves them, and their supply
pins are joined by the script that marks them, since global connection skips
dont_touch cells. The flops cannot be dont_touch, because the tree builder
stops on such a sink. They outlive the dead-logic removal as dont_touch and
are released by the scan swap. Every cell of a group is placed FIRM, so
placement, legalization and the post-route ECO leave it where it stands.

Sizing
~~~~~~

The first change that the spares must take is revision 1 (STATUS bit 1, see
the interface description, section Registers). Mapped onto spare cells it
needs, by hand count:

====================================================  =====  =========
part                                                  flops  gates
====================================================  =====  =========
beat count modulo 810, with enable, wrap and reset    10     about 35
count = 809, apr_last's register and the compare      2      about 12
STATUS bit 1: set, clear and read mux                 1      about 15
error pulse to the registers, 570 um along the spine  0      7 buffers
====================================================  =====  =========

The splitter's control registers stand at about x = 586 um in the spine,
inside the stretch of the LLR middle region. That stretch gets a group every
18 um, so 8 groups (32 flops, 160 gates) lie within 100 um of them. A count
of the cells by kind shows where the change binds: its 12 flops, 10 XORs and
about 22 NOR-type gates (NOR2, NOR3, or an AOI21 with its AND inputs joined)
come from six of the eight groups, which hold 24 flops, 12 XORs and 30 such
gates. The rest of the spine gets a group about
every 85 um, which gives a buffer at that spacing for a wire along it, and the
control region gets three groups, one of them under the SRAMs.

=====  ========================================  =====  =====  ======  ===================
level  region                                    grid   pitch  groups  cells
=====  ========================================  =====  =====  ======  ===================
lane   strip south of the SRAMs                  8 x 1  27 um  8
lane   column between bank 0 and bank 1          1 x 3  28 um  3
lane   column between bank 1 and the stats SRAM  5 x 3  25 um  15
lane   total                                                   26      650, 1.0% of 64,300
top    control region west of its SRAMs          1 x 2  67 um  2
top    control region under its SRAMs            1 x 1  35 um  1
top    spine west of the middle stretch          5 x 1  83 um  5
top    middle stretch (merger, splitter)         8 x 1  18 um  8
top    spine east of the middle stretch          4 x 1  89 um  4
top    total                                                   20      500, 1.9% of 26,500
=====  ========================================  =====  =====  ======  ===================

Cell counts are those of release 2.0's final netlists. Groups are numbered in
the order of the table, and within a region row by row from the south, west to
east.
Each region's columns and rows are flow settings, the region itself is found
from the placed macros, and the flow stops if the points and the groups in the
RTL differ in number.

Revision number
~~~~~~~~~~~~~~~

REVISION's eight bits each have a TIELOx1 and a TIEHIx1 side by side in the
control region, beside the registers' read mux, and the RTL connects one of
them. A metal change moves a bit to the other cell. Both are dont_touch and
FIRM like the spares.

Metal-only change
-----------------

A change made after release 2.1 leaves rtl/, the flow and the constraints as
that release has them, so that make rebuilds the base exactly, and lives in
eco/: a patch of the RTL and the bench, applied to a copy of the sources for
synthesis and simulation, a netlist patch, and the script that applies the
netlist patch to the rebuilt base's routed top.

The netlist patch is written by hand from the RTL change. It names every
spare cell that it takes, the tie cells whose outputs it moves, and every
connection, by instance and pin: a spare input joins the net on a named pin
of the base (a register's output, a port), a net that the patch creates, or
stays tied. Where the change breaks into an existing path, the patch
disconnects the named pin and joins it to a new net.

The patched RTL says where the change's registers lie. The spare group
module takes a parameter that names the flops a change has taken (flops 0
and 1 of a group), whose next states come in on a port and whose QN goes
out; the units compute the next states, and the top joins them to the
groups that the netlist patch names. So each register of the change has the
same name in the patched RTL, its synthesis and the ECO's netlist, and the
RTL comparison pairs it by name. Written as ordinary registers in the units,
the patched RTL also held the spare flops as tied placeholders of those very
names, and the comparison with the RTL failed on the 13 flops that the
change took (run record *Metal-only ECO, trials on the first 2.1 top*).

Each cell of the netlist patch is taken from the spare group nearest its
inputs and loads, and paths are built for the clock as a synthesis would:
the beat count's carry terms come from the count alone (its QN through
three gates) and the beat-used term joins each bit one gate before its XOR,
long nets get a spare BUFx4f, and a port goes first into a spare buffer,
then through spare buffers that add the hold delay the flop's clock leaf
needs. A first patch that rippled the carry from the beat-used term through
five groups missed setup by 73.9 ps, and its port-fed flop missed hold by
78.9 ps. The patch's timing is estimated before any routing on the patched
database, with the base's sign-off parasitics on every untouched net and
placement estimates on the touched ones. Their wires are scaled by 1.2 for
setup, which matched the first patch's routed result, and by 0.8 for hold,
which matched the second patch's routed hold buffers, so each side takes
the bound that is pessimistic for it.

The script first compares the rebuilt base with the fingerprint recorded
from release 2.1's run (each level's instances, masters and places, and a
digest of the base layers) and stops if they differ. It then checks every
named spare exists and is unused (inputs on its group's tie, output open),
and stops on a missing or used one. It makes the connections in the
database, and reroutes only the nets that the patch touched: every other net
is held as it stands, so the router cannot move a neighbour or a clock trunk,
as it does on a full detailed route. Extraction, timing, GDS and the views
follow as for the base.

The ECO has its own sign-off configuration with the same limits, a frozen
table that holds the base layers, placement, pins, pin order and outline of
the rebuilt base, and the layers that the change must not touch (M1 and the
M8 and M9 supply mesh). Equivalence compares the final netlist with the
synthesis of the patched RTL.

The ECO runs in three sessions (``make eco-layout``), so that the router
cannot touch a net that the patch leaves alone:

1. ``eco/apply.tcl`` reads the base's final database, checks and applies the
   netlist patch (``eco/patch.tcl``), takes the wires off every touched net
   and writes the patched database, its DEF and the list of touched nets.
2. ``eco/route.tcl`` is a scratch session on that DEF. Every untouched net's
   wires become special wiring of the same shapes (``eco/wires.tcl``), and
   its minimum-area patches, which the database's path iterator leaves out,
   are added from the DEF (``scripts/eco/def_wires.py``). The global and the
   detailed router then route the touched nets alone, and take the rest as
   fixed shapes. The session writes its DEF.
3. ``eco/splice.tcl`` encodes the touched nets' wiring from that DEF into the
   patched database, as the DEF reader would, and the make step reads the
   spliced nets back and compares them with the routing session's. Every
   other net keeps the base's wires untouched in the database.

In the routing session the router takes the held nets as fixed shapes and
does not check a held shape's corner against a new wire (review row G1), so
each round ends with the router's own check on the spliced database
(``eco/drc.tcl``), where every net is a routed net again. A corner-spacing
violation between a new wire's end and a held wire's end, diagonally apart
by at least the layer's spacing across the tracks, is answered first by
extending the new wire's end past the held one (``eco/extend.tcl``): the
two then run side by side at the track gap, which the spacing rule allows,
and only the touched net's wire changes. The extended wiring is spliced and
checked again. What is left is answered in the next round by a keep-out
around the spot, or on M2 by routing the neighbour again with the touched
nets, which moves that neighbour's vias on its M1 pins; the ECO stops while
a violation is left after its last round.

The flow's final report (extraction, drop analysis, netlist) and GDS then
run on the spliced database in a variant of the top's work area of its own
(``FLOW_VARIANT=eco``). The patched RTL is synthesized as the base is
(``make eco-synth``), and equivalence compares the ECO's netlist with that
synthesis; the base's netlist fails that comparison.
