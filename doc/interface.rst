Osorno-TEQ interface
====================

Osorno-TEQ has one core clock (``clk``, 889 ps) for its data ports and two
more asynchronous clocks: ``ring_clk`` (5 ns) for the register ring and
``tck`` (20 ns) for the TAP. Samples enter on an AXI4-Stream port, LLRs leave
and a-priori LLRs return on 120-bit valid/ready ports, and coefficient sets are
written through a 64-bit valid/ready port. Registers are reached over a 16-bit
daisy-chained ring, and the memory BIST runs through an IEEE 1149.1 TAP. The
arithmetic, the word formats and the constellation are given in the
Osorno-TEQ specification.

A transfer on a valid/ready port happens at a rising edge of ``clk`` at which
both are high. Inputs are sampled and outputs change at rising edges of their
clock, except ``tdo`` and ``tdo_en``, which change at falling edges of
``tck``. Outputs come straight from registers, with two exceptions: the three
readies and ``llr_valid`` are each the AND of a register and the registered
core reset, and each ``scan_out`` is a chain end ANDed with ``scan_en``.

Top-level ports
---------------

=====================  ===  ========  =========  ====================================================
port                   dir  clock     in reset   meaning
=====================  ===  ========  =========  ====================================================
clk                    in                        core clock, 1.125 GHz
rst_n                  in                        core reset, active low, asynchronous
smp_tdata[63:0]        in   clk                  four samples, sample 0 earliest at [15:0], I in the
                                                 low byte of each sample
smp_tvalid             in   clk
smp_tready             out  clk       0
smp_tlast              in   clk                  beat 1,619 of a frame
smp_tuser[6:0]         in   clk                  first beat: carrier [5:0], start of frame [6]
llr_data[119:0]        out  clk                  lane L's five 6-bit LLRs at [30L+29:30L]
llr_valid              out  clk       0
llr_ready              in   clk
llr_lane_valid[3:0]    out  clk       0          lane L's field holds a symbol
llr_pass[3:0]          out  clk       0          lane L's symbol is from pass 1 (0) or pass 2 (1)
llr_last[3:0]          out  clk       0          lane L's symbol is core symbol 809 of its pass
llr_restart            out  clk       0          first LLR beat after a core reset
apr_data[119:0]        in   clk                  core symbol j of segment L at [30L+29:30L]
apr_valid              in   clk
apr_ready              out  clk       0
apr_last               in   clk                  beat 809 of a frame
apr_restart            in   clk                  echo of llr_restart on beat 0
coef_valid             in   clk
coef_ready             out  clk       0
coef_addr[8:0]         in   clk                  {table, carrier[5:0], quarter[1:0]}
coef_data[63:0]        in   clk                  bits [64q+63:64q] of the word
ring_clk               in                        register ring clock, 200 MHz
ring_rst_n             in                        ring reset, active low, asynchronous
ring_in_data[15:0]     in   ring_clk
ring_in_valid          in   ring_clk
ring_out_data[15:0]    out  ring_clk  0
ring_out_valid         out  ring_clk  0
tck                    in                        TAP clock, up to 50 MHz
trst_n                 in                        TAP reset, active low, asynchronous
tms, tdi               in   tck
tdo                    out  tck       0          changes on the falling edge
tdo_en                 out  tck       0          changes on the falling edge
scan_en                in                        shift enable
test_mode              in                        1 selects test
scan_in[71:0]          in                        lane L chain c at 16L+c, top chain c at 64+c
scan_out[71:0]         out                       each chain end ANDed with scan_en
=====================  ===  ========  =========  ====================================================

The column "in reset" gives an output's value while its clock domain is in
reset. Port timing, as budgets outside the block at the slow corner:

==========================  ==================  ====================
ports                       budget outside      clock
==========================  ==================  ====================
smp_*                       445 ps              clk
llr_*, apr_*                355 ps              clk
coef_*                      400 ps              clk
ring_in_*, ring_out_*       2.5 ns              ring_clk
tms, tdi, tdo, tdo_en       40% of 20 ns        tck
scan_*, test_mode           40% of 10 ns        clk in shift mode
==========================  ==================  ====================

Inputs are driven by a BUFx4_ASAP7_75t_R and outputs load 10 fF.

Sample port
-----------

A frame is exactly 1,620 beats. The first beat carries ``smp_tuser[6]`` = 1
and the carrier number in ``smp_tuser[5:0]``, and ``smp_tlast`` is high on the
last. The distributor counts beats. It does not act on ``smp_tlast``, nor on
``smp_tuser[6]`` inside a frame, but either one out of place sets the sticky
framing error (STATUS bit 0). The beat after a frame's last starts the next
frame, with or without ``smp_tuser[6]``, and a missing start of frame or
``smp_tlast`` sets the framing error as one out of place does.
``smp_tuser[5:0]`` is read only on a frame's first beat.

Each beat is registered at the port and enters a three-beat input buffer in
the next cycle. ``smp_tready`` is high while the buffer and the port register
together hold two beats or fewer. When a frame's first beat reaches the head of the buffer, the
distributor reads that carrier's filter and demapper words and sends them to
all lanes as 8 header beats, then the 4 padding beats of lane 0, the 1,620
sample beats, and the 4 padding beats of lane 3. The buffer does not drain
while header and padding beats go out (12 cycles a frame) or while a lane it
feeds lacks room, so ``smp_tready`` falls then once three beats are waiting. A
frame occupies the segment bus for 1,636 cycles, and the next frame's header
follows lane 3's padding at once if its first beat is already waiting.

After a core reset the distributor accepts and drops beats (with
``smp_tready`` high) until one carries ``smp_tuser[6]`` = 1, and that beat
starts a frame. Dropped beats set no framing error.

LLR port
--------

Each lane sends the 810 core-symbol LLR words of a pass in core-symbol order in
a 30-bit field, with LLR ``b`` (for label bit ``l[b]``) at bits
``[6b+5:6b]`` of the field. A beat holds a symbol for every lane whose
``llr_lane_valid`` bit is set, and ``llr_valid`` is high when any lane has one.
Once ``llr_valid`` is high, the beat stays unchanged until it is transferred,
except that a core reset withdraws it. All lanes with a symbol in the beat move
together. ``llr_pass`` and ``llr_last`` are 0 in a field whose lane-valid bit
is low, and such a field's data carries no meaning.

Because the lanes are staggered by 405 sample beats, one beat can carry
symbols of different frames and passes. For a given lane and pass the words
arrive in frame order, so the decoder can sort them by lane and pass alone.
``llr_last[L]`` marks core symbol 809, the end of lane L's pass.

``llr_restart`` is high on the first beat after every core reset, including
the one at power-up, and low on every other beat. On seeing it the decoder
must discard every frame it holds.

A-priori port
-------------

The decoder returns frame ``n``'s a-priori LLRs as 810 beats. Beat ``j`` holds
core symbol ``j`` of all four segments, lane L's at ``[30L+29:30L]`` in the
same layout as the LLR port, and ``apr_last`` is high on beat 809. The decoder
may send frame ``n``'s first beat only after it has received every pass-1 LLR of
``n`` from all four lanes, and frames return in order. ``apr_ready`` is high
only when all four lanes have room, which is space in their statistics
FIFOs. A lane stages a frame's radii once it holds the frame's header and the
previous frame's a-priori stream has begun, so the rule that a frame's
a-priori beats follow its pass-1 LLRs also ensures that the radii are ready
for the frame's first beat. After a reset the lanes show
room before any header has arrived, and the splitter takes and drops beats
until the restart pairing described below.
The decoder must not hold back LLR beats while
it waits for ``apr_ready``.

The decoder's turnaround is counted from the transfer of a frame's last
pass-1 LLR to the transfer of its first a-priori beat. Up to 456 cycles no lane
waits with a source that sends each frame at full rate, and up to 413 cycles
with an evenly paced source. Up to about 640 cycles the lanes still keep one
frame per 1,700 cycles. Longer turnarounds are allowed, and the sample port
then slows, with nothing lost or reordered.

Restart. After a core reset the decoder marks with ``apr_restart`` = 1 beat 0
of the a-priori stream of the first frame whose pass-1 LLRs started at or after
the ``llr_restart`` beat. The splitter accepts and drops a-priori beats until
its own ``llr_restart`` beat has been transferred and then a beat arrives with
``apr_restart`` = 1, at least two cycles later. That beat and the ones after it
are used. ``apr_restart`` is ignored at other times.

Misframed a-priori stream
~~~~~~~~~~~~~~~~~~~~~~~~~

The splitter and every lane count the a-priori beats that they use modulo
810, whatever ``apr_last`` says. The used beat that carries ``apr_restart`` is
beat 0, and a core reset clears the count. A used beat whose ``apr_last``
differs from (count = 809) sets the a-priori framing error, STATUS bit 1.

A decoder that sends a frame of 809 or 811 beats shifts every later frame by
a symbol until a core reset, because both sides keep counting. The error is
therefore set again in every later frame, and a clear lasts only until the
next misframed beat. A core reset clears the count and the flag, and the
restart pairing that follows starts the count afresh. Two examples, each with
good frames of 810 beats before and after the bad one:

=====  =====  ==============================  ===============================
frame  beats  count at its first, last beat   beats that set STATUS[1]
=====  =====  ==============================  ===============================
0      810    0, 809                          none
1      809    0, 808                          the last (``apr_last`` at 808)
2      810    809, 808                        the first (count 809 without
                                              ``apr_last``) and the last
3 on   810    809, 808                        as frame 2
=====  =====  ==============================  ===============================

=====  =====  ==============================  ===============================
frame  beats  count at its first, last beat   beats that set STATUS[1]
=====  =====  ==============================  ===============================
0      810    0, 809                          none
1      811    0, 0                            beat 809 (count 809 without
                                              ``apr_last``) and the last
                                              (``apr_last`` at 0)
2      810    1, 0                            beat 808 (count 809) and the last
3 on   810    1, 0                            as frame 2
=====  =====  ==============================  ===============================

A lane takes the beat at count 0 as symbol 0 of its next frame and never
reads ``apr_last``. On a misframed stream a lane therefore neither hangs nor
loses its accounting. Its statistics FIFO reserves 812 slots for every 810
beats that the lane counts and frees them as pass 2 reads them, so no FIFO
overflows or reads empty. Pass-1 LLRs stay correct, but from the first
misframed frame the statistics that pass 2 uses belong to shifted symbols, so
pass-2 LLRs are undefined until a core reset.

After a long frame the lanes keep their pace, and the extra beat opens the
lane's next frame, possibly before the lane has staged that frame's radii, in
which case the lane goes on with the radii that it holds. After a short frame
a lane completes each frame only with the first beat of the decoder's next
frame, which the decoder may send only after that frame's pass 1. Each pass 2
then waits for the next frame's pass 1, and the frame period rises (2,251 to
2,275 cycles in the testbench's core_reset run) until a core reset. The
decoder must therefore never wait for pass-2 LLRs before it sends a frame's
a-priori beats, and if no frame follows, the last pass 2 waits until a core
reset.

Coefficient port
----------------

A write carries one 64-bit quarter of one 256-bit word. ``coef_addr[8]``
selects the table (0 filter word, 1 demapper word), ``coef_addr[7:2]`` the
carrier and ``coef_addr[1:0]`` the quarter, and ``coef_data`` holds bits
``[64q+63:64q]`` of the word.

The loader stages one carrier's set: eight quarter-valid bits and the carrier
number. A write to the staged carrier fills its quarter, and a repeated quarter
is overwritten. A write to another carrier discards an incomplete staged set
and starts a new one. Once all eight quarters have arrived, in any order, the
loader writes both SRAMs in the same cycle. The SRAM write empties the staged
set, so the next write starts a new one. Each write is registered at the
port and reaches the staged set in the next cycle. ``coef_ready`` is low while
a complete set waits for that write and while a write is held, which is the
second cycle after the eighth write, or two cycles when a frame's header read
takes that cycle. A write accepted in the cycle after the eighth is held until
the SRAM write and then starts a new set. A set is never
written in part.

Example. To load carrier 12, the host writes ``coef_addr`` = 0x030 to 0x033
(filter word quarters 0 to 3) and 0x130 to 0x133 (demapper word quarters 0 to
3), in any order. Frames of carrier 12 whose header read comes after the SRAM
write use the new set.

Register ring
-------------

The ring is 16 bits wide with no ready. A packet is two consecutive valid
beats:

=========  ================================================================
beat       contents
=========  ================================================================
header     [15:12] node, [11] write, [10] reply, [9:0] register address
data       write data, zero in a read request, or read data in a reply
=========  ================================================================

Osorno-TEQ is node ``RING_NODE_ID`` (parameter, default 5). The node forwards
every beat to ``ring_out`` one ``ring_clk`` cycle after it arrives, except the
packets it takes and while it sends a reply.

The node takes a request (reply = 0) addressed to its node number when its
4-entry packet FIFO has room and it does not see the core in reset. A taken
packet leaves the ring, and idle cycles (``ring_out_valid`` = 0) stand in its
place. Any other request to this node passes untouched, and a request that comes
back to the master was not executed and must be sent again. Replies and packets
for other nodes are always forwarded.

Requests are executed in order. For each, the node raises a request level to
the core through a two-stage synchronizer, the core executes it and raises an
acknowledge through another, and both then return low (a four-phase
handshake). A packet stays in the FIFO until its acknowledge is seen. A read
returns a reply packet: a header with reply = 1, write = 0, this node's number
and the address, then the read data. The reply goes out at a packet boundary,
that is in a cycle in which the node would not otherwise send the data beat of
a forwarded packet.

Beats that arrive while a reply goes out wait in a two-beat bypass FIFO and
leave in order after it, so forwarded packets stay whole but are delayed by two
cycles. The bypass FIFO drains in input cycles that are idle or carry a packet
that the node takes. A second reply waits until it has drained, and the node
starts no new request while a reply waits.

Registers
~~~~~~~~~

Registers are 16 bits in the core domain. Other addresses, and bits that
the table below does not name, read 0 and ignore writes. A read returns the
register as it stood before the core clock edge at which the core raises its
acknowledge, so a STATUS error sampled at that edge shows at the next read.

=======  ===========  ====  ========================================================
address  name         type  contents
=======  ===========  ====  ========================================================
0x000    ID           RO    0x7E51
0x001    SCRATCH      RW    reset 0
0x002    STATUS       W1C   [0] framing error, sticky (an error in the cycle of a
                            clear wins); [1] a-priori framing error, sticky, the
                            same way
0x003    FRAMES_IN    RO    frames started by the distributor, wraps
0x004    PASSES_OUT   RO    lane passes completed (``llr_last`` bits transferred),
                            wraps
0x005    BIST         RO    [15] done, [14] busy, [13:0] fail vector of the last run
0x006    REVISION     RO    [7:0] function revision, [15:8] 0
=======  ===========  ====  ========================================================

STATUS bit 0 is set by an error of the sample port (see Sample port) and bit 1
by an error of the a-priori port (see Misframed a-priori stream). Writing 1 to
a bit clears it, writing 0 leaves it, and a core reset clears both. A write
takes effect at the core clock edge at which the core raises its acknowledge,
so an error pulse sampled at that edge leaves its bit set.

REVISION gives the function revision that software reads. Revision 0 was the
first base layers, and revision 1 adds STATUS bit 1. Release 2.2 made
revision 1 in metal on release 2.1's base layers, and release 3.0 carries it
in its own base layers, so both read 1. Each bit is driven by a tie cell,
with a tie cell of the other value placed beside it, so that a later change
of the metal layers alone can set revision 2.

Packet spacing
~~~~~~~~~~~~~~

The FIFO drains at the pace of the handshake. The request rises at ring edge
``R0``. The core's synchronizer and its acknowledge register answer within
three clk cycles, and with the crossings bounded at 889 ps each the
acknowledge reaches the node's synchronizer by 4.4 ns, before ``R1``. The node
sees it after ``R2`` and drops the request at ``R3``, which also frees the FIFO
entry. The fall comes back the same way, the node sees the acknowledge low
after ``R5``, and the next request rises at ``R6``. One request therefore takes
6 ring cycles (30 ns) whatever the phase of the two clocks.

=============================================  ================================
traffic to this node                           outcome
=============================================  ================================
requests 6 or more ring cycles apart           every one taken, indefinitely
a burst of back-to-back packets (2 cycles      the first 5 taken, the sixth
apart) into an empty FIFO                      passes, then one in every 6
                                               cycles (packets 7, 10, 13 and
                                               so on)
requests 2 to 5 cycles apart, sustained        one taken in every 6 cycles, the
                                               rest pass untouched
=============================================  ================================

Spacing is counted from header to header.
A request is taken if the FIFO holds fewer than 4 packets when its header
arrives, counting the one in its handshake. An entry freed at the edge at which
a header arrives is not yet free for it. In a burst the first packet leaves
the FIFO 5 cycles after its header, so the fifth header, 8 cycles after the
first, still finds room. Reads keep the same spacing as long as each reply finds
its bypass FIFO empty, which holds when the ring carries no forwarded traffic
through this node or has two idle cycles between replies.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0001. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and
``tdo_en`` is high in the half cycles that follow a falling edge in Shift-IR
or Shift-DR. The instruction and the BIST request level change at the rising
edge that leaves Update-IR or Update-DR.

============  =====  ===========================  ====================================
instruction   code   data register                capture and update
============  =====  ===========================  ====================================
IDCODE        0001   32 bits                      captures 0x1E710001
MBIST_RUN     1000   1 bit                        captures the request level, and
                                                  update sets it to the bit shifted in
MBIST_RESULT  1001   16 bits                      captures [15] done, [14] busy,
                                                  [13:0] fail vector (0 until done),
                                                  2 to 6 tck cycles late
BYPASS        1111   1 bit                        captures 0
other codes          1 bit, as BYPASS             captures 0
============  =====  ===========================  ====================================

MBIST_RESULT captures a result register in the tck domain. The register is
refreshed every three tck cycles, or at every tck edge once a ``trst_n`` pulse
shorter than two tck cycles has left two refreshes in flight, from the BIST
controller's copy of its status, over a toggle handshake, so each refresh is
decided by one synchronized bit and done, busy and the fail vector always come
from the same clk edge. Capture-DR samples the BIST register as it stood at a
clk edge between 2 tck cycles less 2.7 ns and 6 tck cycles less 1.8 ns earlier
(37 to 118 ns at 50 MHz). Busy reads 1 only while done is 0.

Data registers shift least significant bit first, from ``tdi`` towards
``tdo``. Test-Logic-Reset, whether reached by ``trst_n`` or by five edges with
``tms`` high, selects IDCODE and sets the BIST request level to 0.

``trst_n`` resets the TAP controller to Test-Logic-Reset, the instruction to
IDCODE, ``tdo``, ``tdo_en`` and the BIST request level to 0, asynchronously and
with no ``tck`` edge. ``tms`` must be high when ``trst_n`` rises.

Memory BIST
~~~~~~~~~~~

A rise of the request level, seen in the clk domain through a synchronizer,
starts March C- on all 14 SRAMs at once. A run clears done and the fail vector
and sets busy, and ends with busy clear and done set 2,594 clk cycles after the
synchronizer's output rises, which is about 2,596 after the level itself. Fail bits: lane L bank 0, bank 1 and statistics SRAM at
``3L``, ``3L+1`` and ``3L+2``, the filter-set SRAM at 12 and the demapper-set
SRAM at 13. The fail vector is held from done until the next run starts.

A run takes all 14 SRAMs for its whole length. The SRAMs' contents are lost, so
coefficient sets must be loaded again after a run, and a run must start only
when no frame is held in any lane. A level that rose before or during a core
reset does not start a run when the reset ends (a level that rises within four
clk edges after ``rst_n`` rises may or may not start one), so the level must go
low and then high again.

BIST and TAP sequences
~~~~~~~~~~~~~~~~~~~~~~

The tester drives ``tms`` and ``tdi`` at least 8 ns (40% of the period) before
each rising edge of ``tck`` and samples ``tdo`` at the rising edge. Each row is
one rising edge, and the state is the one entered at that edge.

Start a run:

=====  =====  =====  ================  ==========================================
edge   tms    tdi    state entered     action at this edge
=====  =====  =====  ================  ==========================================
0      1      x      Test-Logic-Reset  after ``trst_n``, or five edges with tms 1
1      0      x      Run-Test/Idle
2      1      x      Select-DR-Scan
3      1      x      Select-IR-Scan
4      0      x      Capture-IR
5      0      x      Shift-IR          IR shift register loads 0001
6      0      0      Shift-IR          IR bit 0 shifted in
7      0      0      Shift-IR          IR bit 1
8      0      0      Shift-IR          IR bit 2
9      1      1      Exit1-IR          IR bit 3 (1000 = MBIST_RUN)
10     1      x      Update-IR
11     0      x      Run-Test/Idle     MBIST_RUN selected
12     1      x      Select-DR-Scan
13     0      x      Capture-DR
14     0      x      Shift-DR          request level captured
15     1      0      Exit1-DR          0 shifted in
16     1      x      Update-DR
17     0      x      Run-Test/Idle     request level set to 0
18     1      x      Select-DR-Scan
19     0      x      Capture-DR
20     0      x      Shift-DR
21     1      1      Exit1-DR          1 shifted in
22     1      x      Update-DR
23     0      x      Run-Test/Idle     request level set to 1, the run starts
=====  =====  =====  ================  ==========================================

Edges 12 to 17 write the level low first, so the same sequence starts a run
whatever the level was. The run takes about 2,596 clk cycles from edge 23,
2.3 us or 116 ``tck`` cycles, so the tester waits in Run-Test/Idle (tms 0)
for 128 edges.

Read the result, from Run-Test/Idle:

=========  =====  =====  ================  =========================================
edge       tms    tdi    state entered     action at this edge
=========  =====  =====  ================  =========================================
1          1      x      Select-DR-Scan
2          1      x      Select-IR-Scan
3          0      x      Capture-IR
4          0      x      Shift-IR          IR shift register loads 0001
5          0      1      Shift-IR          IR bit 0 shifted in
6          0      0      Shift-IR          IR bit 1
7          0      0      Shift-IR          IR bit 2
8          1      1      Exit1-IR          IR bit 3 (1001 = MBIST_RESULT)
9          1      x      Update-IR
10         0      x      Run-Test/Idle     MBIST_RESULT selected
11         1      x      Select-DR-Scan
12         0      x      Capture-DR
13         0      x      Shift-DR          result captured, tdo shows bit 0 next
14 to 28   0      0      Shift-DR          tdo sampled: bits 0 to 14
29         1      0      Exit1-DR          tdo sampled: bit 15
30         1      x      Update-DR
31         0      x      Run-Test/Idle
=========  =====  =====  ================  =========================================

A passing run reads 0x8000 (done, not busy, no fail bit). If done reads 0,
the tester repeats edges 11 to 31, which captures the register again. A stuck
bit in lane 2's statistics SRAM, for example, reads 0x8100 (fail bit 8). We
ran both tables and the IDCODE read below on the RTL with the SRAM models. Done
came 2,596 clk cycles after edge 23, and the result read 0x8000, or 0x8100
with that fault injected.

IDCODE after a TAP reset: edge 1 (tms 0, Run-Test/Idle), edge 2 (tms 1,
Select-DR-Scan), edge 3 (tms 0, Capture-DR), edge 4 (tms 0, Shift-DR), then 32
edges with tms 0 except the last, which sample 0x1E710001 least significant
bit first on ``tdo``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - coefficient set write and the per-frame read of the same carrier
     - The per-frame read has priority in the same cycle, and the set write
       waits a cycle with ``coef_ready`` low. A frame uses the set that is in
       the SRAMs in the cycle of its header read, so it gets that carrier's
       old set or its new one, whole.
   * - two ring packets to this node back to back
     - Both are taken into the packet FIFO and executed in order, as are up to
       five in a burst. A request that finds the FIFO full passes untouched and
       returns to the master unexecuted.
   * - a read reply and forwarded traffic
     - The reply waits for a packet boundary. Beats arriving during the reply
       are delayed two cycles through the bypass FIFO, in order and whole.
       Nothing is dropped.
   * - header and samples on the segment bus
     - A frame's 8 header beats go out before any of its padding or sample
       beats, and only when every lane has a free frame record. Headers never
       interleave with samples.
   * - a-priori writes and pass-2 reads of the statistics SRAM
     - The read has priority, and a word completed in a read cycle is written
       one cycle later from the packing register. A pass-2 symbol is issued only
       once its statistics word is written, so a read never returns an
       unwritten entry, and the order is otherwise free.
   * - sample writes and pass reads of the sample buffer
     - Reads have priority, and written words wait in a four-word queue. A
       symbol is issued only once its sample words are written, and a frame's
       words are freed only after its pass 2, so the order is free at the
       ports.
   * - a BIST run and functional traffic
     - The run owns every SRAM until done. The ports keep running, but any
       frame held in a lane and every loaded coefficient set are corrupted, so
       traffic must be idle and the sets reloaded after the run.
   * - a BIST run and a core reset
     - The reset stops the run, returns the SRAMs to the function, and clears
       busy, done and the fail vector, which MBIST_RESULT shows within 6 tck
       cycles. The TAP's request level is kept, and a new run needs it to go
       low and high again.
   * - a transfer and a reset of the port's domain
     - See Resets. No transfer completes at an edge at which the logic behind
       the port is in reset.
   * - a transfer and a reset of another domain
     - Unaffected, except the ring node's view of the core (see Resets).

Resets
------

==============  ===============  ==========  =============================================
reset           minimum low      domain      clears
==============  ===============  ==========  =============================================
``rst_n``       16 clk cycles    clk         core logic, lanes, registers, BIST controller
``ring_rst_n``  4 ring cycles    ring_clk    ring node
``trst_n``      10 ns            tck         TAP, asynchronously
==============  ===============  ==========  =============================================

The resets may be asserted and released in any order and together. ``clk`` and
``ring_clk`` must run while their resets are low. In test mode both
synchronizers pass their pins straight through.

After test mode the clk and ring_clk domains and the SRAMs are undefined,
because scan loads every flop, gated banks load at every capture edge and
capture can write the SRAMs. Functional edges on that state could transfer at
the ports. Test mode is therefore left with ``rst_n`` and ``ring_rst_n`` low.
They are asserted while ``test_mode`` is still 1, where they reach the logic
without the synchronizers' delay, held for their minimum lengths with
``scan_en`` low and both clocks running, and released after ``test_mode`` has
fallen. The coefficient sets must then be loaded again.

Core reset alone
~~~~~~~~~~~~~~~~

Count clk edges from the first rising edge after ``rst_n`` falls. The reset
passes two synchronizer stages and a copy register for each region of the
top, so the top's units are in reset from edge 4, and the lanes, which register
it once more, from edge 5. ``smp_tready``, ``apr_ready``, ``coef_ready`` and
``llr_valid`` are low at edge 4 and later, so no transfer completes there. A
transfer at edges 1 to 3 completes and is then lost with the reset, except
that a coefficient write there that completes a set may still reach the SRAMs,
whole. After ``rst_n`` rises, edge 4 is again the first at which the top
runs, and a sample or coefficient transfer can complete there. We checked these
edges in simulation with every valid held high across the reset.

Everything in the clk domain returns to its reset state: the lanes with their
frames, statistics and LLRs in flight, the distributor, the merger and
splitter, the coefficient loader's staged set, the registers (SCRATCH and
STATUS 0, the counters 0) and the BIST controller. The SRAMs keep their
contents, so coefficient sets loaded before the reset are still there. After
the reset the distributor drops sample beats until a start of frame,
``llr_restart`` marks the first LLR beat, and the splitter drops a-priori beats
until the restart echo, as above.

The ring keeps running. While the node sees the core in reset it passes its
own requests untouched, and they return to the master unexecuted. Requests it
took before it saw the reset stay in its FIFO and are executed in order after
the reset, on the cleared registers. The request in its handshake is executed
after the reset if the node had not yet seen its acknowledge, even when the
core executed it just before the reset. The TAP keeps running, and the BIST
request level keeps its value.

Ring reset alone
~~~~~~~~~~~~~~~~

Count ring edges from the first one after ``ring_rst_n`` falls. The node is in
reset from edge 3 (two synchronizer stages). It clears its forwarding register,
bypass FIFO, packet FIFO and request, and ``ring_out_valid`` is low, so beats
arriving at edges 3 and later are lost and a packet passing through can be cut
in two. The ring's reset should therefore be asserted on every node of the ring
together. Counting again from the first edge after ``ring_rst_n`` rises, the
node forwards from edge 3 and takes requests from edge 5. Requests arriving at
edges 3 and 4 pass untouched, because the node's view of the core starts from
"in reset".

The core and its registers are not affected. A request that was in its
handshake when the node entered reset is executed once if the core saw it
before it fell, and not at all otherwise. Its reply, if any, is lost.

TAP reset alone
~~~~~~~~~~~~~~~

The TAP goes to Test-Logic-Reset with IDCODE selected, ``tdo_en`` low and the
BIST request level 0. A BIST run in progress continues, and its result can be
read once the TAP is used again.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n``, 16 clk cycles (14.2 ns). The core logic needs one edge in reset,
and the synchronizer delays both edges of the reset equally, so the core is in
reset for as many edges as ``rst_n`` is low. The length is set by the ring
node, which samples the core's reset with ``ring_clk`` through a two-stage
synchronizer. A 14.2 ns level spans at least two ring edges 5 ns apart, so at
least one of them captures it clear of its setup window, and the node sees the
core in reset for at least one ring cycle. About 7 clk cycles would do, so 16
leaves twice the margin. Nothing else needs clearing: the core's side of the
ring handshake is reset, and the node's side holds its request until it sees an
acknowledge.

``ring_rst_n``, 4 ring cycles (20 ns). The node resets two edges after the
pin is first sampled low clear of the setup window, so the pin itself needs
only two cycles. Four keep the node in reset for at least three edges, which
clears its forwarding register, both FIFOs and its request from any start
state. They also give the core's side of a cut handshake 20 ns to return to
idle, against the 3.6 ns it needs to see the request fall and drop its
acknowledge, and the node starts no request while it still sees an
acknowledge.

``trst_n``, 10 ns. The TAP's flops clear asynchronously, which needs far less
than 10 ns at any corner. The request level that the reset clears reaches the
clk domain through a free-running synchronizer, and only a rise starts a run,
so nothing there depends on the length. A ``trst_n`` pulse shorter than two
tck cycles can leave two refreshes in flight, which shortens MBIST_RESULT's
lag as given in the TAP section.

Lane ports
----------

The lane (``teq_lane``) is delivered as a hardened block. Its ports are seen
only by the top, all are on clk, and every output except ``scan_out`` comes
straight from a register.

==================  ===  ====================================================
port                dir  meaning
==================  ===  ====================================================
clk                 in
rst_n               in   synchronized core reset, active low, synchronous
seg_valid           in   a segment-bus beat for this lane
seg_data[63:0]      in
seg_header          in   the beat is one of the eight header beats
seg_last            in   the last beat of this lane's segment
seg_room            out  the sample buffer holds at most 500 words
seg_slot            out  a frame record is free
llr_valid           out
llr_ready           in
llr_data[29:0]      out
llr_pass            out  0 = pass 1, 1 = pass 2
llr_last            out  core symbol 809
apr_valid           in
apr_data[29:0]      in
apr_last            in   not read (the lane counts its beats)
apr_room            out  the statistics FIFO can take 16 more beats of the
                         current frame
bist_en             in   BIST owns the SRAMs
bist_write          in   write every SRAM word at bist_addr with bist_data
bist_read           in   read and compare against bist_data
bist_data           in   background bit, replicated over the word
bist_addr[7:0]      in
bist_clear          in   clear the fail flags
bist_fail[2:0]      out  sticky: bank 0, bank 1, statistics SRAM
scan_en, test_mode  in
scan_in[15:0]       in
scan_out[15:0]      out  chain ends ANDed with scan_en
==================  ===  ====================================================

The top may send a segment beat or an a-priori beat to a lane only if it has
seen that lane's ``seg_room`` or ``apr_room`` high at the lane's pins at one of
the eight clk edges before the transfer, and the first header beat of a frame
only while every lane shows ``seg_slot``. Once ``llr_valid`` is high, the
lane's LLR outputs stay unchanged until the beat is transferred, except that a
reset withdraws it.
