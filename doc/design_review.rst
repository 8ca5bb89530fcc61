Osorno-TEQ design review
========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits and errors, mode
changes, and the budgets. Rows R1 to R13 come from that review. Rows S1 to S6
come from a second review of the revised plan, and their fixes are written into
the specification. Rows C1 to C3 review changes made to the architecture
after the first synthesis and the first runs of the reference model, and C4
and C5 changes that the first placed and routed top called for. Rows E1 to E5
review the plan of the metal-only change (spare cells and a revision number in
a new base, then STATUS bit 1 as an ECO on it), rows F1 to F7 review the
base's change itself, worked through its RTL and flow, and rows G1 to G7 come
from the runs of the ECO script and its checks, on the first 2.1 top and on
the release base. Rows P1 to P5 review the plan of the full-layer revision
(release 3.0: revision 1 in the base RTL and power recovery), rows H1 to H14
its RTL change, and rows J1 to J5 come from its flow trials. Severity is high where a case loses or corrupts data or
misses a target, and medium where it needs an unusual sequence or only costs
margin.

The bench runs named in the last column are those of the top-level testbench
(``+test=NAME``). Sign-off checks are those of the project's sign-off
configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The header of frame ``n`` reaches every lane at the frame start, while
       lane 3 still holds ``n-2`` (pass 2 from ``T_n + 363`` to
       ``T_n + 1,188``) and ``n-1`` (in pass 1). With two frame records lane 3
       refuses the header until ``n-2`` leaves, and the segment bus stalls every
       frame, to about 2,890 cycles a frame.
     - high
     - ``teq_lane_ctrl`` keeps three frame records. Residency is counted from
       the header, about 4,590 cycles in lane 3, and the sample buffer peaks at
       426 of 512 words.
     - workload (frame_cycles at most 1,700), and the buffer occupancy
       assertion in the lane
   * - R2
     - The ring has no ready. Two packets to this node back to back arrive
       10 ns apart while one handshake to the core takes 30 ns, so the second
       is lost, and a read has no slot for its reply.
     - medium
     - A 4-entry packet FIFO sits ahead of the handshake, and read data leaves
       as a new packet at a packet boundary. The Osorno-TEQ interface gives the
       minimum packet spacing to this node.
     - ring, at the minimum spacing and below it
   * - R3
     - The kit's fakeram_256x128 model ORs write data into the array. Frame 2
       wraps onto frame 0's words and reads their OR, and March C- flags all 12
       good 256x128 SRAMs.
     - medium
     - The project writes overwriting models for both SRAMs and uses them
       in every simulation.
     - workload (past the buffer's first wrap), tap_bist (no fault on all 14)
   * - R4
     - Frames 0 to N-1 arrive and then ``smp_tvalid`` stays low. Each lane
       finishes pass 2 of N-2 and waits for pass 1 of frame N, which never
       comes, so pass 2 of N-1 never runs.
     - high
     - If the next frame's header has not reached the lane and the older
       frame's a-priori stream is complete, the lane runs that pass 2 first.
     - pause
   * - R5
     - ``rst_n`` pulses at ``T_n + 2,300`` while the decoder and source run on.
       The decoder's a-priori beats of frame ``n`` are accepted into empty
       statistics FIFOs and used for the first new frame, and every later frame
       is one off. The decoder also completes an old segment with new LLRs,
       and the distributor takes a mid-frame beat as beat 0.
     - high
     - ``llr_restart`` marks the first LLR beat after a core reset and the
       decoder echoes it on ``apr_restart``. The splitter drops a-priori beats
       until the echo. ``smp_tuser[6]`` marks a frame's first beat and the
       distributor drops beats until one arrives.
     - core_reset (several points of a frame, source and decoder running on)
   * - R6
     - ``rst_n`` falls 0.1 ns after an edge, and a ready launched at that edge
       is still high at the next, so one beat is accepted and lost. A ring
       write sent during a core reset lands after the reset or is dropped
       without notice.
     - medium
     - ``smp_tready``, ``apr_ready`` and ``coef_ready`` are low from the first
       edge at which the core is in reset. The ring node learns the core's
       reset state through a synchronizer and passes its own requests untouched
       meanwhile.
     - resets (valid held high on every port, and a reset in each cycle of a
       ring transfer)
   * - R7
     - A DLLx1 lockup latch changes at the falling edge, 444.5 ps into the
       cycle. A 40% output budget at 889 ps needs the value at the pin by
       506 ps, which leaves 62 ps before any wire, and lane 3's chains run
       640 um to the west edge.
     - high
     - Scan pins are budgeted at 40% of the 10 ns shift period, and every
       ``scan_out`` is ANDed with ``scan_en``, so it is constant in func,
       capture and bist.
     - sign-off timing in all four modes at both levels, and the scan shift
       simulation
   * - R8
     - A host rewrites carrier 12, filter word then demapper word. A carrier-12
       frame whose header is read between the two SRAM writes gets new taps
       with old radii and noise variance, a set never loaded as one.
     - medium
     - ``teq_coef_loader`` stages both words and writes both SRAMs in the same
       cycle. A write takes effect from the first frame whose header is read
       after it.
     - carriers (rewrite of a carrier while its frames stream, each frame
       checked against the old or the new set whole)
   * - R9
     - Three SRAMs of 1,404 um2 plus 27,000 cells at 0.14 um2 give
       173.7 x 86.8 um at 53%. The SRAMs need 86 um with their halo, so the
       lane must reach 7,840 um2 of cells and macros, about 25,900 cells.
       ``FF_TAPS`` = 4 gives about 24,000 and a lane 84.5 um tall.
     - high
     - The outline is derived from the first synthesis. Below the floor the
       SRAMs lie turned in facing pairs.
     - the floorplan check in CI (utilization, outline, macro orientation and
       halo) on the placed lane
   * - R10
     - Two 50 um grids offset by 25 um put VDD and VSS bumps 35 um apart,
       about twice the feed points that a 50 um array allows.
     - medium
     - One array at a 50 um pitch with VDD and VSS in a checkerboard, and
       sign-off fed at those points.
     - sign-off IR at the top, with the bump list from the project's bump
       script and its pitch check in CI
   * - R11
     - The requirements give the top M1 to M7, and the plan runs the supply on
       M8 and M9.
     - medium
     - Not adopted. M1 to M7 is taken as the top's signal routing. A grid that
       ends on M7 cannot feed bumps at a 50 um pitch within the top's 1.6%
       share (a stock ASAP7 grid ending on M6 dropped 7% at that pitch). No
       signal may use M8 or M9.
     - sign-off routing (top layer M7) and IR at the top
   * - R12
     - The fakeram Liberty charges 1.345 pJ on each clock edge, 3.0 mW at
       1.125 GHz, so adding 4 mW an SRAM counted 7 mW.
     - medium
     - The lane's limits add 1.0 mW to each 256x128 SRAM and the top's add
       nothing to the 64x256. SRAM clocks are not gated outside the macro, so
       an active SRAM is charged every cycle.
     - power, with the per-instance power report showing about 4 and 3 mW for
       the SRAMs
   * - R13
     - With a source paced evenly at 1,620 beats in 1,700 cycles, lane 3
       finishes pass 1 43 cycles later, and the turnaround window in which no
       lane waits shrinks from 456 to 413 cycles, against a decoder model that
       answered at 400.
     - medium
     - The workload run's decoder model answers at 300 cycles. The plan
       derives the window from the lane timing, and a simulation of the RTL
       with the turnaround swept confirmed it (415 and 458 cycles, and full
       rate up to about 640) before the top's a-priori field register and LLR
       queues each added a cycle.
     - workload (evenly paced source), backpressure (turnaround of 3,000
       cycles)
   * - S1
     - The TAP is reset by ``trst_n`` while ``tck`` is stopped. With a
       synchronous reset nothing changes, so the TAP keeps its instruction and
       may drive ``tdo`` (``tdo_en`` high) onto the chip's test bus.
     - high
     - ``trst_n`` resets the TAP controller, the instruction, ``tdo_en`` and
       the BIST request asynchronously, with no ``tck`` edge. These flops stay
       off the scan chains. ``tms`` must be high when ``trst_n`` rises.
     - tap_bist (``trst_n`` with ``tck`` stopped), resets
   * - S2
     - Two core resets in close succession. The decoder's ``apr_restart``
       echo of the first arrives after the second, and the splitter takes that
       stale beat as the start of the new stream, pairing an old frame's
       a-priori data with a new frame.
     - high
     - The splitter uses an ``apr_restart`` beat only after its own
       ``llr_restart`` beat has been accepted. The decoder marks beat 0 of the
       first frame whose pass-1 LLRs started at or after the ``llr_restart``
       beat.
     - core_reset, resets
   * - S3
     - A read reply is inserted while a forwarded packet passes through the
       node. The reply splits the packet, or a beat is dropped, and other
       nodes' traffic is corrupted.
     - medium
     - The reply enters the ring at a packet boundary. Beats arriving meanwhile
       wait in a two-beat bypass FIFO, and the next reply waits until that
       FIFO has drained.
     - ring (a read reply meeting other nodes' traffic, both whole)
   * - S4
     - More requests to this node arrive than the packet FIFO can hold. The
       extra request was dropped without any sign to the master.
     - medium
     - A request that finds the FIFO full, or the core in reset, passes
       untouched and returns to the master, which knows it was not executed
       and sends it again.
     - ring (back-to-back packets below the minimum spacing)
   * - S5
     - ``rst_n`` is asserted asynchronously while a ready register still holds
       1. The next edge completes a transfer into logic that is already in
       reset, and the beat is lost with no sign at the port.
     - high
     - ``rst_n`` is synchronized in both edges. The ports accept nothing from
       the first edge at which the core is in reset (``smp_tready``,
       ``apr_ready`` and ``coef_ready`` are low there) until the cycle after
       release.
     - resets (each reset at its minimum length, valid held high on every
       port, an access in the first cycle after each reset)
   * - S6
     - The loader's condition for writing a staged set was undefined for a
       repeated quarter, quarters out of order and a switch to another carrier
       part way, so a partial or mixed set could be written.
     - medium
     - One staged carrier with eight quarter-valid bits. A repeated quarter
       is overwritten, a write to another carrier discards an incomplete set,
       and both SRAMs are written in one cycle only when all eight quarters
       have arrived. ``coef_ready`` is low while a complete set waits.
     - carriers, and the coefficient loader's unit bench (partial sets,
       carrier switch, read and write in one cycle)
   * - C1
     - The gain stage scaled the estimate ``z`` by a factor of about
       ``1/(v + nvar)``. In pass 2 the a-priori variances are small, so ``z``
       came out 1.6 to 1.9 times the ring radii that the demapper compares it
       with. On the stream case pass 2 had 21 to 23% bit errors against 2 to
       7% in pass 1, worse than the a-priori input itself.
     - high
     - ``z`` is scaled by ``g_lin`` alone, and the variance-dependent factor
       multiplies each symbol's LLR scale, which travels with the symbol to
       the demapper. The gain stage shrank from five stages to three, and the
       a-priori path from 11 cycles to 9.
     - the model test that pass 2 beats pass 1, the datapath unit benches
       (gain and demapper with random scales), workload and carriers
   * - C2
     - The first lane synthesis gave 59,759 cells at six feedforward taps and
       56,148 at four, about twice the planned 27,000, so a lane laid out for
       the planned size would not hold its logic at 53%.
     - medium
     - ``FF_TAPS`` is 4, the count nearest the planned size, and the planned
       size is corrected to the synthesized one. The outline follows from the
       first synthesis at 53%, and the top grows with it.
     - the floorplan check in CI (utilization, outline, macros), sign-off's
       size check
   * - C3
     - With ``rst_n`` in the middle of the top's south edge, the synchronized
       reset runs about 500 um to the ready gates of ``smp_tready`` and
       ``coef_ready`` at the west end and misses the 889 ps period by 64 ps at
       placement.
     - medium
     - ``rst_n`` moves to the west part of the south edge, between the
       coefficient and sample ports whose readies it gates, so the reset
       synchronizer stands beside them.
     - sign-off timing (setup in every mode), the top's placement record
   * - C4
     - The synchronized core reset, the segment bus and the BIST bus left
       single registers at the west end for all four lanes, so their paths ran
       up to 880 um in one cycle. After global route the top missed setup by
       235.8 ps at ``u_lane3/rst_n``, 194.4 ps at ``u_lane3/bist_data`` and
       169.6 ps at ``u_lane3/seg_last``. The sample and coefficient ports,
       with their 445 and 400 ps outside, fed enabled registers and missed by
       36 ps.
     - high
     - A registered copy of the synchronized reset for each lane and for each
       shared region, register slices under each lane on the segment and BIST
       buses with return slices for room, slot and fail, the a-priori fields
       captured under their lanes, and plain capture registers on the sample
       and coefficient ports. The core is in reset one edge later (from edge
       4, lanes from 5), and the lane room rule counts eight cycles at the
       lane's pins.
     - resets, and the room rule as assertions at the lane pins in every
       run (backpressure and carriers push it hardest), the top unit benches,
       sign-off timing
   * - C5
     - ``llr_ready`` enters at the middle of the south edge with 355 ps
       outside, and the merger's slices and port registers stood under the
       lanes, up to 470 um away. After the clock tree the top missed setup by
       140.8 ps at ``u_llr_merger/llr_last[3]``, and by 260 ps during repair
       after global route.
     - high
     - Every register that ``llr_ready`` loads stands at the middle in a
       placement region: a five-entry queue for each lane, the port registers
       and the port flags. The slice under each lane forwards words over a
       registered hop against credits that return through a register at each
       end, so the lane keeps its registered ready and the port keeps full
       rate. Lane to port takes 3 edges instead of 2.
     - the top unit bench llr_ports (full rate, back-pressure, reset with full
       queues), workload, backpressure, sign-off timing
   * - E1
     - A decoder sends one 809-beat frame and then good frames. A framing flag
       whose count restarts at every ``apr_last`` is set once and reads clean
       after a clear, while the lanes, which count every beat modulo 810 from
       the restart, stay a symbol off until a core reset.
     - high
     - The splitter counts used beats modulo 810 whatever ``apr_last`` says,
       the used ``apr_restart`` beat being beat 0, and a core reset clears
       count and flag, so the flag is set again in every misframed frame. The
       interface gives worked examples for 809 and 811 beats.
     - the misframed case in the core_reset run, the model's tests of both
       examples, the ECO's bench patch (STATUS bit 1 checked), and the
       register block bench ``make eco-regs-unit`` (an error with its clear,
       and with a read, in the same cycle)
   * - E2
     - The lane asserted that ``apr_last`` falls on its beat 809, so any test
       of a misframed stream stopped the simulation, and the lanes cannot
       change in a metal-only ECO.
     - high
     - The base specifies a lane on a misframed stream (no hang, FIFO
       accounting kept, output undefined until a core reset). The lane never
       reads ``apr_last``, its assertions check that accounting, and the
       protocol check moved to the bench's decoder monitor.
     - the core_reset run on the base RTL (where the STATUS bit 1 check of the
       bench patch fails) and on the ECO's patched copy (where it passes)
   * - E3
     - A spare scan flop with its clock tied stops the top's stitch, which
       takes every scan flop by its clock, one left off the chains is
       untestable, and ASAP7 has no scan flop with a reset.
     - high
     - Spare flops are clocked by their region's clock, swapped to scan flops
       and stitched with D tied. Spare gates supply the reset.
     - scan shift through every chain on the base, and on the ECO's final
       netlist
   * - E4
     - The frozen check's ``layers`` lists the layers that must stay unchanged.
       Listing those that the ECO routes on fails every rerouted net, and
       dropping the entry hides where the ECO touched.
     - medium
     - ``layers`` names M1 and the M8 and M9 mesh, and the README gives
       nets_rerouted against the nets that the netlist patch names.
     - the ECO's sign-off frozen check
   * - E5
     - Rebuilding the base from an older commit in the ECO's run compares the
       ECO with that rebuild, not with the released base, and a shallow clone
       cannot reach the commit.
     - high
     - After the base's release rtl/, flow/ and constraints/ stay as released
       and the change lives in eco/. The base's fingerprint (instances,
       masters, places and a base-layer digest) is recorded from its release
       run, and the ECO stops where a rebuild differs.
     - make eco-check-base, seen to fail once on a changed base
   * - F1
     - The lane's spare grid came from a pitch and the window column's width,
       which follows the logic's area. At 40.8 um the column took 2 columns of
       groups instead of 1, and the floorplan stopped on 29 points for 26
       groups.
     - high
     - Each region's grid is set as columns x rows in the flow settings. The
       flow still stops if points and groups differ.
     - every lane floorplan (FLW-0721)
   * - F2
     - The gate-level reset check copies the clock-gate model file once for
       each ICG cell, so kit-cell models added to that file were defined 30
       times.
     - high
     - The spare and tie cell models stand in a file of their own, read by the
       RTL simulations only.
     - make verify (reset check on RTL and netlists)
   * - F3
     - The ring node, top BIST and lane unit benches list their sources by name
       and missed the revision and spare modules.
     - medium
     - Their lists gained the new modules and the cell models.
     - make unit-top, make unit-lane
   * - F4
     - The ECO's make targets applied a bench patch that did not exist yet.
     - medium
     - eco/bench.patch holds the bench's revision 1 checks.
     - make eco-bench
   * - F5
     - The interface said that a lane closes its room 16 beats before a frame's
       end until the next frame's radii are staged. The RTL never did, and with
       that rule the last frame before an idle source could not finish its pass
       2. An 811-beat frame opens the next lane frame early, possibly before
       its radii are staged, which the lane asserted could not happen.
     - medium
     - The interface now describes the RTL: room is the statistics FIFO's
       space, and the decoder's order stages radii in time. On a misframed
       stream the lane goes on with the radii it holds (output undefined), and
       the staging assertion was removed because a misframed stream may break
       it.
     - workload and every other run (pass-2 LLRs checked on good streams), the
       misframed case
   * - F6
     - After an 809-beat frame a lane completes its frame only with the next
       frame's first beat, so a decoder that waits for pass-2 LLRs before
       sending the next a-priori frame deadlocks.
     - medium
     - The interface states that the decoder never waits for pass-2 LLRs before
       it sends a-priori beats, that after a short frame every pass 2 waits for
       the next frame's pass 1 (the bench measured 2,251 to 2,275 cycles a
       frame until the core reset), and that after a short last frame the
       lane's pass 2 waits for a core reset.
     - the misframed case
   * - F7
     - The splitter still registered ``apr_last`` for four lane pins that
       nothing reads, four flops and long wires that served no function.
     - low
     - The splitter no longer reads ``apr_last`` in revision 0 and the top ties
       the lanes' pins. Revision 1 reads it in spare cells beside the splitter.
     - structure (the top's unread input stands under allow with its reason),
       the ECO's equivalence
   * - G1
     - The ECO's router holds every untouched net as special wiring, and it
       does not check a corner of such a fixed shape against a new wire. On
       the first 2.1 top's database, before the base's release, the touched
       nets routed with no router violation, and sign-off's routing check and
       DRC both found 25 corner-to-corner spacing violations (4 on M2, 21 on
       M3) between new and held wires, and nothing else.
     - high
     - After each splice the router's own checker runs on the spliced
       database around the routed nets, where every net is a routed net
       again, and found the same 25. A corner spacing between a new wire's
       end and a held wire's end on the next track is answered first by
       extending the new end past the held one (``eco/extend.tcl``), so that
       the two run side by side at the track gap; the extended wiring is
       spliced and checked again. What is left is answered in the next round
       by a keep-out (M3 and up, and beside clock nets), or on M2, where a
       keep-out blocked the new net's own pin access in a trial, by routing
       the untouched neighbour again with it; up to eight rounds, and the
       ECO stops if one is left. A violation that the router itself leaves
       (on the release base, a short against a held M2 wire over a spare's
       pin) goes to the same check. The README counts the base nets routed
       again beside the patch's. On the release base the rounds ended with no
       violation on a routed net, three base nets routed again.
     - ``make eco-extend-test`` (a made case that the check must fail before
       the extensions and pass after), ``make eco-layout`` (its rounds and
       its last check), sign-off routing and DRC on the ECO
   * - G2
     - The frozen check compares M1 net by net, and each spare pin that the
       patch joins gets a new VIA12 on its M1 pin: 104 changes on the first
       trial, all on nets that the patch touches.
     - medium
     - ``except`` names exactly the nets that the patch touches and whose M1
       changes (the new ``eco_*`` nets and the base nets that it names, but
       one that shows no M1 change), as the frozen check prints them, with
       the reason; every other net's M1 and vias, and all of M8, V8 and M9,
       stay compared. On the release base's ECO with the second patch the
       check passes (run record *Metal-only ECO on the 2.1 release base, second netlist patch*).
     - the ECO's sign-off frozen check
   * - G4
     - On the release base, the ECO's M2 answers routed three base nets again
       (one against a short that the router left at a spare's pin, two
       against corner spacings), and two of them, ``net2580`` and
       ``net6393``, came back with a VIA12 at a new place on their M1 pins,
       which the M1 freeze forbids.
     - high
     - The line-end extension answers corner spacings before any reroute,
       and the second patch leaves the spare whose pin the held wire crossed
       (group 2's BUFx4f) unused: its ECO routed with no base net routed
       again, and the M1 freeze passes (run record *Metal-only ECO on the 2.1 release base, second netlist patch*). The
       rounds can still route a neighbour again where a new patch meets
       such a pin; the frozen check then fails, and the patch must take
       another spare.
     - the ECO's sign-off frozen check
   * - G5
     - The netlist patch adds logic without timing repair: on the release
       base the new flop of spare group 12 that samples ``apr_last`` misses
       hold by 78.9 ps at SS (46.3 at FF), since the port drives it directly
       with no buffer (electrical's port-buffer item fails on it), a path
       from the splitter's ``paired`` into group 12 misses setup by 73.9 ps,
       and ten spare pins of group 12 see 345 ps of slew against 320.
     - high
     - The second patch takes each cell from the group nearest its inputs
       and loads, builds the count's carry terms from the count alone (six
       gates from a QN to a D, where the ripple took twelve), puts
       ``apr_last`` through a spare port buffer and three spare buffers of
       hold delay, buffers the long nets, and takes the reset from the
       splitter's buffered copy. ``make eco-estimate`` gives a patch's
       timing before routing. On the release base: setup +278.8 ps on the
       count and hold +42.3 ps (SS) and +19.2 ps (FF) on ``apr_last``, no
       slew or port-buffer failure; the top's worst paths are the base's
       (run record *Metal-only ECO on the 2.1 release base, second netlist patch*).
     - the ECO's sign-off slack and electrical checks
   * - G6
     - The patched RTL wrote revision 1's registers as ordinary registers in
       the splitter and the register block, and still held the 13 spare flops
       that the netlist patch takes as tied placeholders under the names
       that the ECO's netlist gives those registers. The comparison with the
       RTL paired them by name and failed on all 13; equivalence with the
       patched synthesis passed, since there the placeholders' outputs are
       open and drop out.
     - high
     - The RTL patch gives the spare group a ``TAKEN`` parameter and ports
       for flops 0 and 1, the units give the registers' next states and read
       their values, and the top joins them to the groups that the netlist
       patch names, so each register has one name in the RTL, its synthesis
       and the ECO's netlist. The RTL comparison then passes.
     - the ECO's sign-off rtl and equiv checks, the patched bench
   * - G7
     - The flat timing check fails on any driver without parasitics, and the
       spare cells' open outputs and the revision's unused high ties have no
       wire to extract: release 2.1's clean ``make signoff`` ended there
       (2,488 drivers), after both levels' sign-off, and the ECO's netlist
       checks with it (2,411).
     - medium
     - A driver whose pin has no net, or whose net reaches no load pin and
       no port, is taken as
       open and counted apart; every other driver without parasitics still
       fails the check, as it did on the ECO's SPEF with one new net taken
       out. Release 2.1's build and the ECO then pass flat timing at SS and
       FF.
     - ``make verify-sta`` (flat timing), run record *Metal-only ECO on the 2.1 release base, second netlist patch*
   * - G3
     - The database's wire path iterator leaves out a wire's minimum-area
       patches, so the held nets of the first top would have lost 43,623
       patches in the routing session, and new wires could have been drawn
       over them.
     - high
     - ``scripts/eco/def_wires.py rects`` reads them from the DEF, and the
       routing session adds them to the held wiring and stops if one finds no
       held net.
     - ``eco/route.tcl`` (its stop), sign-off routing and DRC on the ECO
   * - P1
     - The locked bench sets REVISION to 1, so the bench patch of release 2.2
       no longer applies: the ECO's copy of the sources stops, and with it the
       ECO's part of CI, of ``make test`` (patch model, register block bench on
       the patched copy) and of ``make signoff``.
     - high
     - The commit that copies the lock in retires revision 1's patches, the
       ECO's design description and sign-off configuration, and every step
       that reads them. The register block bench runs on the base RTL. The
       ECO's general scripts keep a test each on a made case, each seen to
       fail once.
     - CI on that commit; ``make regs-unit``, ``make eco-patch-test``,
       ``eco-route-test``, ``eco-splice-test``, ``eco-fingerprint-test``
   * - P2
     - ``make signoff`` compares with the rows in ``runs/signoff.csv`` (lane
       49.94 mW, top 219.24 mW), and at the goals both figures are about 5%
       off, outside record's 2% window, so a clean run fails on record.
     - high
     - The new rows are recorded by ``signoff run --record`` on a full build
       of the candidate and committed before the clean-checkout run; the
       release names that commit, and the fingerprint lands after it.
     - the clean-checkout ``make signoff`` and its record check
   * - P3
     - The top has no clock gate, and its tree's balancing pads every leaf and
       lane pin to the latest leaf. A gated bank's registers arrive later
       than the leaf ahead of the gate, so one gate could raise the target
       for the whole top.
     - high
     - The balancing takes its target from ungated leaves and lanes and pads
       ahead of a gate whose registers are early; the gates come off the
       builder's macro tree (row J1) and are hung a stage ahead of the
       nearest leaf. Records give the pads and clock power beside the gates'
       saving.
     - run record *Power recovery*, sections Clock gates at the top; sign-off
       clocks (slew, port skew)
   * - P4
     - The SRAM model charges its clock pin on every edge whatever chip
       select does, and in the power window every lane has a valid symbol on
       every cycle, so chip select and operand isolation save nothing in
       sign-off's figure.
     - medium
     - The SRAMs count as fixed (12.5 mW a lane), and those two levers stay
       off the table; the breakdown shows none elsewhere.
     - run record *Power breakdown of the 2.2 base*
   * - P5
     - A power goal left in ``tb/pending`` makes that level and the top
       SIGNOFF OPEN, and a release run allows nothing open.
     - medium
     - A goal missed after three well-founded attempts stays listed; release
       3.0 then goes out from the best database without a release run, the
       README says that it is not signed off, and release 2.2 stays the last
       signed-off release.
     - README release table, ``tb/pending``
   * - H1
     - A BIST read that does not open the coefficient SRAMs' read register
       leaves stale data in the March compare, so a faulty set SRAM passes.
     - high
     - The read register's enable is the macro's registered read strobe,
       which covers BIST and function alike.
     - bist_fault runs (faults in both set SRAMs), check
       ``read_gate_hold``
   * - H2
     - A write released from the coefficient loader's held buffer in the
       cycle of the SRAM write must still load its quarter; an enable built
       on the port capture alone loses it and writes a wrong set.
     - high
     - The stage's enable is ``take``, which covers the capture and the held
       paths.
     - ``tb_coef_loader``, carriers, check ``stage_gate_hold``
   * - H3
     - The padding beats of lanes 0 and 3 must carry zero; a bus data enable
       limited to the header and sample states sends the last sample as
       padding.
     - high
     - The bus data register loads on every send, whatever the state.
     - workload, check ``bus_gate_used``
   * - H4
     - The beat marked ``apr_restart`` is used before ``paired`` is set, so
       a splitter field enable of ``use_beat & paired`` loses symbol 0 after
       every core reset.
     - high
     - The enable is ``use_beat`` itself.
     - core_reset, check ``data_gate_hold``
   * - H5
     - A core reset with the register block's gate closed would keep SCRATCH
       and the counters.
     - high
     - ``~rst_n`` is part of the enable; STATUS stays on the free clock.
     - resets runs, ``make regs-unit``, check ``register_gate_hold``
   * - H6
     - The enables of the slices, the splitter fields, the merger entries and
       the register block (``bus_valid``, ``use_beat``, ``hop_valid``,
       ``passes_sent``) run along the spine into a clock gate, whose clock
       arrives ahead of the leaf flops.
     - medium
     - They are the register-to-register paths that fed the banks' hold
       muxes before; the gates take their clock a stage ahead of the leaf,
       and the flow times and repairs the gating checks like any other.
     - sign-off slack (gating checks) at SS
   * - H7
     - Folding revision 1 into the RTL must keep its behaviour exactly: the
       count runs whatever ``apr_last`` says, an error wins over a clear in
       the same cycle, and a read shows an error from the edge after it.
     - high
     - The splitter and the register block take the patched RTL's logic as
       ordinary registers; REVISION stays 1 on its ties.
     - locked bench (core_reset, ring), ``make regs-unit`` with its four
       planted errors
   * - H8
     - Lane top level. Gating the port data registers (``beat_data``,
       ``apr_in_llr``) with ``seg_valid`` and ``apr_valid`` puts a lane
       input straight on a clock gate's enable, 250 ps after the edge and at
       a gate that is clocked ahead of the leaves. The lane unit bench, which
       sets its inputs and raises ``clk`` in one evaluation, then lost every
       beat, and 14 of its 21 runs failed. Separately, ``next_radii`` gated
       on anything narrower than ``stage_load`` keeps the radii of a frame
       before, and pass 2's means of the next frame use the wrong rings.
     - medium
     - The port registers stay on the free clock (about 0.13 mW of the
       table's figure not recovered). ``next_radii`` is gated on
       ``stage_load``, and ``radii_held`` fails when a staged word differs
       from the one held with the gate closed.
     - ``make unit-lane``; every bench run
   * - H9
     - Sample buffer. A queue entry clocked on the head pointer instead of
       the tail loses the pushed word, and the SRAM receives a stale one. A
       read register gated on the read request (``ce`` and not ``we``)
       instead of ``read_done`` takes the macro's output a cycle early, which
       is the previous access's word.
     - high
     - Each enable is the bank's own load condition (``push`` with the
       tail, ``new_word``, ``read_done``). ``entry_held``, ``lower_held`` and
       ``read_held`` fail on a lost load.
     - every bench run, bist runs for BIST reads
   * - H10
     - Statistics FIFO. A packing slot gated with the wrong slot number
       loses one pass-2 statistics entry in four, and the canceller and gain
       then use a stale entry for that symbol.
     - high
     - One gate per slot, enabled by ``in_valid`` with the slot's own number.
       ``slot_held`` fails on a lost entry.
     - workload, power and carriers runs
   * - H11
     - Soft mapper. An enable that ends one valid bit short leaves
       ``out_stat`` unloaded for the last symbol of each a-priori burst, so
       the statistics FIFO stores the symbol before it twice.
     - high
     - The enable covers ``in_valid`` and every valid bit up to the last
       stage's input. The checks ``stage_1_taken`` to ``stage_6_taken``
       fail when a stage does not hold, one edge after it takes a symbol,
       what it was given.
     - soft mapper unit bench, every bench run
   * - H12
     - Lane controller. Frame bases gated for one record only keep a stale
       base in the other two, so a pass reads its samples from the previous
       frame's address.
     - high
     - The gate opens at every frame start, and the record multiplexer
       loads the tail's base. ``base_held`` fails on a lost base.
     - every bench run
   * - H13
     - Every check written with the gates restated its own enable
       (``X_enable || !C || bank == input`` with ``X_enable`` assigned
       ``C``), so none could fail in the design as written: a gate's ENA wired
       to a neighbour's enable, a bank on the wrong gated clock or a dropped
       gate passed them. With the merger's entry gates fed from the next
       entry's enable, the workload run failed (151 errors) and the check
       fired 0 times.
     - medium
     - Each check now records on the free clock what its bank must hold
       after the next edge (its input after the load condition, written out,
       its own value otherwise) and compares one edge later. Each was seen
       to fail on such a planted fault (wrong ENA, wrong gated clock, gate
       dropped), one for each unit. The gates of release 2.x (FFE and
       canceller taps, gain coefficients, demapper radii and weights, LLR
       FIFO entries, the filter and demapper sets, and the soft mapper's
       radii and pipeline) have the same checks, each seen to fail on a
       planted fault; before them, a soft mapper gate tied open passed every
       check.
     - every bench run; the unit benches of the coefficient loader, the
       distributor, the register block and the soft mapper; ``make unit-lane``
   * - H14
     - With ``test_mode`` on every gate's test enable, capture clocks every
       flop, so the logic that now feeds only a gate's enable (the merger's
       20 entry decoders, the sample buffer's and statistics FIFO's slot
       decoders, the register block's enable) is not observed by scan; a
       stuck-at-0 on lane 2's merger entry 3 enable would escape and make
       every fifth LLR of lane 2 stale.
     - medium
     - Not fixed in release 3.0, which puts ``test_mode`` on the test enable
       as release 2.x's lane gates do. Driving the test enable from
       ``scan_en`` instead would let capture follow each enable; it is
       listed as open.
     - none yet (open)
   * - J1
     - The tree builder counts a clock gate as a macro sink beside the lanes,
       and its insertion balancing then delayed the whole register tree of
       the gated top by 116 buffers (leaf target 895 ps against 667 ps); with
       ``-no_insertion_delay`` the gated registers came 250 to 300 ps after
       the leaves (target 966 ps, 1,536 pads) and an H-tree buffer landed on
       a lane.
     - high
     - The gates' clock pins leave the tree before the builder runs and are
       hung a stage ahead of the nearest register leaf after it; the trees
       below the gates are built in a session of their own (a second
       builder call in one session stops with CTS-0065). A gate still late
       moves up one tree stage at a time.
     - run record *Power recovery*, section Clock gates at the top
   * - J2
     - The tree's hooks moved far sinks and stray registers onto the nearest
       leaf of any clock net, so a gated flop could land on the ungated tree
       (and the SRAMs' clocks on a gated leaf), which changes function.
     - high
     - Moves stay on the register's own clock net, and the SRAM clocks go only
       onto ungated leaves.
     - sign-off equiv and rtl on the candidate
   * - J3
     - The lane's tree carried 377 dummy loads, which cost about 0.9 mW of
       the lane's 6.6 mW of clock power; BUFx6f leaves saved 0.2 mW more but
       left two spare flops at 65.1 ps of clock slew at TT against 60.
     - medium
     - No dummy loads; the leaves stay on BUFx12f.
     - run record *Power recovery*, sections Clock tree of the lane and First
       gated lane; sign-off clocks
   * - J4
     - The tree builder counts each of the lane's 57 clock gates as a macro
       sink. With its insertion balancing the gated banks are clocked up to
       50 ps ahead of the ungated leaves (hold -7.4 ps at FF on a scan path);
       without it the port registers spread 52.3 ps around their mean
       against 44.45 and the shift output misses by 103.3 ps.
     - high
     - The builder keeps its balancing, and the tree hook puts pad buffers
       ahead of each gate whose banks come earlier than the ungated leaves'
       median (71 pads). Gates hung on the register tree as at the top came
       20 to 90 ps late in the lane, whose gated banks are two buffer levels
       deep.
     - run record *Power recovery*, section Early gates padded; lane
       sign-off slack and clocks
   * - J5
     - The lane's timing views are written with no driver on their inputs,
       so each input's setup and hold constraint is a scalar taken at an
       ideal transition. A lane input reached by a long top wire (lane 0's
       ``llr_ready``, about 70 to 120 ps of slew) costs more inside the lane
       than the view allows: the top's sign-off reads the path as met, and
       flat timing reads -53.7 ps at SS into lane 0's credit counter.
     - high
     - Fixed. Each setup value of the lane's views is moved by the lane's
       own nominal slack at no input transition less its derated slack at
       100 ps, each hold value by its nominal less its derated slack, and
       each input carries a 100 ps transition limit that the top repairs
       to. The top built on these views passes sign-off and flat timing:
       +34.6 ps at SS into lane 0's credit counter, setup +4.8 ps and hold
       +23.0 ps at SS overall, hold +11.3 ps at FF.
     - ``make verify-sta``; ``make flow-view-checks-test``; run records
       *Power recovery*, section Top ECO's third pass (the miss), and
       *Derated lane views and threshold swaps*
