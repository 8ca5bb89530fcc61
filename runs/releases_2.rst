Releases 2.0 to 2.2
===================

The sign-off runs of releases 2.0, 2.1 and 2.2, their targets and the
weaknesses that they left, as the README gave them when release 2.2 was
current. Release 3.0 retired the ECO of release 2.2 from main; its commits
remain in the history (release 2.2 is 6eff99e's ECO on 241fc5c's base,
built in one run from a clean checkout of 5f481e2).

Base and ECO in one clean run
-----------------------------

One ``make signoff THREADS=8`` in a clean clone of 5f481e2 with an empty build
folder and an empty home folder, alone on the machine apart from two CI
runs and short timing reports in its first 45 minutes:

- ``teq_lane`` at 20:04: ``SIGNOFF PASS teq_lane: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``, record 18 of 18.
- ``osorno_teq`` at 21:54: ``SIGNOFF PASS osorno_teq: 30 passed; not
  applicable: frozen, antenna, rebuilt, faults``, record 19 of 19 (release
  2.1's row). Every figure of both levels equals release 2.1's second clean
  run (110 and 137 figures; only the RTL simulation's seconds differ).
- The base's netlist checks: reset, scan, BIST clean and with a fault, and
  flat timing at SS (setup +3.8 ps, hold +21.5 ps) and FF (setup +184.4 ps,
  hold +4.7 ps): PASS. Views built.
- ``make eco-signoff`` from 22:15: both levels match ``runs/base_fingerprint``,
  the patched synthesis, the ECO's layout in the same two rounds as before
  (31 violations, then 5 after 26 line-end extensions; five keep-outs, 26,
  then 0), the patch faults (FLW-0735 and FLW-0737), and at 23:02
  ``SIGNOFF PASS osorno_teq_eco: 31 passed; not applicable: antenna,
  rebuilt, faults``, record 19 of 19, all 142 figures equal to those of
  ``make eco-signoff`` from a clean checkout of 6eff99e (below) but the RTL
  simulation's seconds.
- The ECO's netlist checks: reset on the patched RTL and the netlists, scan
  through 72 and 16 chains, BIST clean and with a fault, flat timing at SS
  (setup +3.4 ps, hold +15.9 ps) and FF (setup +184.9 ps, hold +3.8 ps):
  PASS. ``make signoff`` ended with exit status 0 after 4 h 36 min.
- ``signoff run signoff/osorno_teq_eco.toml --release`` on that build, in a
  folder of its own (23:21 to 23:52): ``SIGNOFF PASS osorno_teq_eco: 31
  passed; not applicable: antenna, rebuilt, faults``, lock and record 19 of
  19 passing.

Release 2.1 sign-off run
------------------------

One ``make signoff THREADS=8`` in a clean clone of commit 241fc5c, with an
empty build folder, started at 03:47 beside other jobs (run record *Release 2.1 clean runs*,
section First clean run). The machine was stopped at about 07:45, while the
top was in its post-route ECO, which ended the run: the top has no final
database and no verdict from it. The lane's results:

- ``teq_lane``: ``SIGNOFF PASS teq_lane: 28 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults``, record compared with release
  2.0's row and within it. Setup +15.6 ps (shift at SS), hold +7.0 ps (FF),
  49.83 mW at TT in pass 2, static drop 0.33%, 57,620 synthesized cells,
  64,531 placed, cell area 8,933.6 um2 on a 220.86 x 110.43 um die, 55.8%.
  ``signoff run --release`` on the same build: SIGNOFF PASS.
- Spare cells in the lane: 26 groups of 25 (4 scan flops and 21 gates),
  650 cells, 97.0 um2: 1.01% of its standard cells and 1.09% of their area
  (``make spare-area``).

A second ``make signoff THREADS=8`` in a new clean clone of 241fc5c, with an
empty build folder, started at 07:50 on the replaced machine
(run record *Release 2.1 clean runs*, section Second clean run):

- ``teq_lane`` at 09:47: SIGNOFF PASS, with every figure equal to the first
  run's; ``signoff run --release`` on its build: SIGNOFF PASS.
- ``osorno_teq`` at about 12:35: ``SIGNOFF FAIL osorno_teq (not signed off): 28
  passed; failed: record``. Record compared the top with release 2.0's row,
  and the spares put two figures outside its 2% window: 19,022 synthesized
  cells against 18,491 (within 370) and 3,493.6 um2 of cells against 3,419.5
  (within 68.4). Every other check passed: setup +12.9 ps (func, capture
  and bist at SS), shift output setup +11.1 ps (lane 3's ``scan_out[1]`` to
  ``scan_out[49]``), hold +11.1 ps at FF, port skew 13.9 ps against 44.45,
  clock slew 37.4 ps against 60, worst slew 308.8 ps against 320, static
  drop 1.48% VDD and 1.40% VSS against 1.6%, 219.2 mW at TT, DRC, LVS and
  routing clean.
- Spare cells in the top: 20 groups, 500 cells, 74.6 um2 (1.91% of the
  top's standard cells, 2.16% of their area), and 16 revision tie cells.
- The base's fingerprint (``runs/base_fingerprint``) comes from this run's
  build (``make base-fingerprint-record``).
- The run's ``make signoff`` itself ended with an error after both levels'
  sign-off: its flat timing check (``make verify-sta``) failed at both corners
  on 2,488 drivers without parasitics, every one an unused spare cell's
  open output or an unused revision tie, which have no wire to extract
  (review row G7). Reset, scan and BIST on the netlists had passed; the
  views and fingerprint steps after it did not run inside that make. The
  check takes such outputs as open since 149a464, and on this run's
  netlists and sign-off SPEF it then passes: SS setup +3.8 ps, hold +21.5
  ps; FF setup +184.4 ps, hold +4.7 ps (run record *Metal-only ECO on the 2.1 release base, second netlist patch*, section
  Netlist checks). Release 2.1's own commit still holds the old check.
- The top's ``signoff run --record`` on the same build, from a checkout of
  241fc5c where the specification's locked limits are compared (11:38 to
  13:02): ``SIGNOFF PASS osorno_teq: 29 passed; not applicable: frozen,
  antenna, rebuilt, faults, record``, lock passing and record writing the
  top's row, which ``runs/signoff.csv`` now holds (copied from that
  checkout). The top's ``signoff run --release`` on the same build, comparing
  with that row (13:02 to 13:59): ``SIGNOFF PASS osorno_teq: 30 passed; not
  applicable: frozen, antenna, rebuilt, faults``. Release 2.1 is therefore
  241fc5c's design and flow, released with the files of c7dbbf6's
  ``runs/signoff.csv`` row, as release 2.0 was with cba23d2's.

.. image:: teq_lane_final.png
   :alt: Routed lane of release 2.1, second clean run at 241fc5c

The routed lane of the second clean run, drawn from its database by ``make
lane-final-picture`` (``flow/picture.tcl``): spare groups in magenta on their
grid, the supply mesh left out.

.. image:: osorno_teq_final.png
   :alt: Routed top of release 2.1, second clean run at 241fc5c

The routed top of the second clean run, drawn from its database by ``make
top-final-picture`` (``flow/picture.tcl``): the four hardened lanes, the two
SRAMs, the control region, the spine with its slice under each lane and the
LLR middle region, cells coloured by unit, the 20 spare groups (500 cells)
in magenta and the 16 revision tie cells in cyan, the supply mesh left out.

Release 2.2
-----------

Revision 1 in metal: STATUS bit 1, the a-priori framing error, and
REVISION 1, made on 2.1's routed top by spare and tie cells only (plan,
section Metal-only change; run record *Metal-only ECO on the 2.1 release base, second netlist patch*; review rows G1 to G7).

The ECO on the 2.1 release base is signed off: ``SIGNOFF PASS
osorno_teq_eco: 30 passed; not applicable: antenna, rebuilt, faults,
record`` (``signoff run signoff/osorno_teq_eco.toml --record`` in the working
tree with a2c8354's ECO files, 15:55 to 16:27, on the release base of the second
clean run at 241fc5c; its row is in ``runs/signoff.csv``). From a fresh
clone of 6eff99e whose build folder held only that base, ``make eco-signoff
THREADS=8`` (16:33 to 17:36: fingerprint check, patched synthesis, ECO,
patch faults, sign-off, netlist checks) gave ``SIGNOFF PASS osorno_teq_eco:
31 passed``, record compared, with every figure equal to the first run's,
and ``signoff run --release`` in that clone (17:24 to 17:53) gave ``SIGNOFF
PASS osorno_teq_eco: 31 passed; not applicable: antenna, rebuilt, faults``.
Release 2.2 is 6eff99e's ECO on release 2.1's base.

- Figures: cells_added 0, cells_moved 0, cells_resized 0, cells_removed 1
  (REVISION bit 0's low tie, still placed, its output now open),
  nets_rerouted 120 against the patch's 121 touched nets; no base net
  routed again. Frozen: base layers, placement, pins, pin order and outline
  unchanged, and M1, M8, V8 and M9 unchanged outside the nets that the
  patch touches.
- Timing is the base's where the base sets it: setup +12.9 ps (func,
  capture and bist at SS), hold +11.1 ps at FF; in shift at SS the base's
  output path (lane 3's ``scan_out[1]`` to ``scan_out[49]``) reads +9.2 ps,
  1.8 ps below the base's: ``u_regs/_134_``, a base net that the patch
  joins to group 0's NOR3 and that was routed again, runs beside the path's last net (``net5728``, ``place5729`` to ``place4882``)
  and adds 0.98 fF of coupling (0.50 fF net), so the arrival is 1.7 ps
  later; the output budget's reference register is another one at 0.2 ps
  earlier clock (run record *Metal-only ECO on the 2.1 release base, second netlist patch*). The
  ECO's own paths: the beat count +278.8 ps setup, the STATUS flag +216.1
  ps, ``apr_last`` into its flop hold +42.3 ps at SS and +19.2 ps at FF.
- Equivalence with the patched synthesis, the RTL comparison (every
  register), the patched bench (12 runs), coverage and mutants, gate-level
  simulation, DRC, LVS, routing, IR drop 1.48% and 219.2 mW at TT: passed.
- Netlist checks (``make eco-verify``): four-state reset on the patched RTL
  and the netlists, scan shift through all 72 chains, BIST with no fault
  and with a planted one, flat timing at SS (setup +3.4 ps, hold +15.9 ps)
  and FF (setup +184.9 ps, hold +3.8 ps): PASS.

What it is made of:

- ``eco/rtl.patch`` and ``eco/bench.patch``, applied to a copy by ``make
  eco-source``. The RTL patch writes revision 1's registers (beat count,
  ``taken_last``, ``framing_error``, STATUS bit 1) into the spare flops that
  the netlist patch takes, through a ``TAKEN`` parameter and ports on the
  spare group, so that they have one name in the RTL, its synthesis and the
  netlist (review row G6). The patched bench fails on the base RTL exactly
  where it must (``make eco-bench-base``: ring reads REVISION 0, core_reset
  reads STATUS bit 1 clear).
- ``eco/netlist.patch``: 90 spare cells in groups 0, 3 to 7 and 10 to 16,
  332 lines, chosen for timing (review row G5): the count's carry terms
  from the count alone, ``apr_last`` through a port buffer and three buffers
  of hold delay, long nets buffered, the reset from the splitter's buffered
  copy. Its check stops on a missing spare (FLW-0735) and on one already in
  use (FLW-0737), both shown by ``make eco-patch-faults``. ``make
  eco-estimate`` gives a patch's timing before routing.
- ``make eco-layout``: the patch applied to the base's final database, the
  touched nets routed alone with every other net held as special wiring,
  spliced back and read back equal, and rounds of the router's own check,
  each violation answered by a line-end extension (``eco/extend.tcl``, tested
  by ``make eco-extend-test``), a keep-out or on M2 a reroute of the
  neighbour. On the release base: two rounds, the last with 26 line-end
  extensions after five keep-outs, no neighbour routed again (review rows
  G1 and G4).
- ``signoff/osorno_teq_eco.toml``: the same locked limits and the top's shared
  settings, the patched design, and a frozen table that keeps base layers,
  placement, pins, pin order and outline, and holds M1, M8, V8 and M9,
  excepting on M1 exactly the base nets that the patch touches and whose M1
  changes (review row G2).
- ``make eco-signoff``, which ``make signoff`` runs after the base: the
  fingerprint check, the patched synthesis, the ECO, the patch faults, the
  ECO's sign-off and its netlist checks.

.. image:: osorno_teq_eco_middle.png
   :alt: ECO of release 2.2 on the 2.1 release base, middle stretch

The middle stretch of the ECO's routed top (x 470 to 680 um), drawn by
``make eco-picture`` from the database of the sign-off above: the spares that
the patch takes in amber, the others in magenta, and the patch's 80 new nets
as straight lines from driver to loads (the error pulse's repeaters run on
west to the control region; ``runs/osorno_teq_eco_final.png`` shows the whole
die).

Release 2.0 sign-off run
------------------------

One ``make signoff THREADS=8`` in a clean clone
of commit d074726, with an empty build folder (run record *Top closure, second build*,
section Clean checkout at d074726), built both levels from RTL to GDS and
ran sign-off on each:

- ``teq_lane``: SIGNOFF PASS in func, shift, capture and bist (output setup
  +11.1 ps, hold +12.1 ps, 49.94 mW).
- ``osorno_teq``: every check passed. Its verdict was ``SIGNOFF FAIL
  osorno_teq (not signed off): 27 passed; failed: slack; open: record``,
  where slack failed only because nothing failed under its row in
  ``signoff/pending`` ("remove the row"), and record was open because
  ``runs/signoff.csv`` had no row for the top. Commit 1572312 removed both
  rows; ``signoff run --record`` on the same build then wrote the top's row
  and passed (``SIGNOFF PASS osorno_teq: 28 passed; not applicable: lock,
  frozen, antenna, rebuilt, faults, record``, where record wrote the figures
  rather than compared them), and ``signoff run --release`` on the same build
  gave ``SIGNOFF PASS osorno_teq: 29 passed; not applicable: lock,
  frozen, antenna, rebuilt, faults``. The lane's ``--release`` gave ``SIGNOFF PASS
  teq_lane``.

The top's figures in that run: setup +29.9 ps at SS in func, capture and
bist, shift output setup +6.4 ps (lane 3's ``scan_out[10]`` to
``scan_out[58]``), hold +8.4 ps at FF, port skew 16.3 ps against 44.45,
clock slew 46.0 ps at TT against 60, worst slew 293.0 ps against 320, DRC,
LVS and routing clean, static drop 1.48% VDD and 1.40% VSS against 1.6%,
219.5 mW at TT. The project's own checks on its netlists all passed:
floorplan, SLVT share (24.8% and 15.1%), four-state reset, scan shift
through all 72 chains, BIST, and flat timing (SS: setup +17.5 ps, hold
+15.9 ps; FF: setup +213.2 ps, hold +8.4 ps); ``make views`` built every view
and hand-off file of both levels, each of the eight SDCs reading back alone
with the figures it was written with. The recipe itself ended with its own
failure, since the top's verdict carried the two stale rows; with them
removed, nothing in the run failed.

What changed since the run at 343fdbe (setup -5.7 ps, shift output
-4.3 ps): the far-sink rule of the tree's hook moves flops and clock gates
only (3b22156), so it no longer moves a repair buffer onto another leaf, as
it had moved the buffer that set that run's routed leaf target (685.2 ps,
355 pads added). Here the target was 621.9 ps and the ECO removed 126 pads,
and the port registers lie within 16.3 ps of their mean (40.9 ps before).
Read again on the ECO's pre-ECO extraction, this target came from a tree
leaf, ``clkbuf_leaf_43_clk_regs``, with eight other leaves without pads
within 4.3 ps of it. The flow's SDC gives
``scan_en``'s path through each lane's scan-out gate shift mode's window
(a1da65d), and the ECO's setup repair, which had stalled there, ended at
+20.6 ps in the flow's view. The ECO's third pass (42ea6ef)
was not needed in this run: the second left setup at +13.9 ps in the flow's
view, above its 10 ps margin.

The routed top of that run, drawn from its database by ``make
top-final-picture``, is ``runs/osorno_teq_final.png`` as of commit cba23d2;
the file now holds release 2.1's top. Release 2.0 has no spare cells.
Figures below come from the clean run at d074726 unless a
row names another; bench figures come from the sign-off runs.

Release 2.0
-----------

Commit d074726's design and flow, built by the one ``make signoff`` above and
released from the files of commit cba23d2: the same, with the pending list
emptied (1572312) and the top's row in ``runs/signoff.csv`` (cba23d2), neither
of which the flow reads. Release 1.0 (f330928) signed off the lane only.

- ``teq_lane``: SIGNOFF PASS, and ``signoff run --release`` SIGNOFF PASS.
- ``osorno_teq``: ``signoff run --release`` SIGNOFF PASS (29 passed, record
  compared with the row that ``--record`` wrote on the same build). Signed off.
- Built from the release run's databases by ``make views`` (in the same
  clone): for each level its GDS, LEF, final netlist, Liberty and SPEF at SS,
  TT and FF, an SDC for each of func, shift, capture and bist (all eight read
  back alone with the same figures), the pin order and the scan chain lists,
  and the top's BIST and TAP sequence. They are generated, not committed.

Targets
-------

Release 2.2, from the sign-off figures of the clean run at 5f481e2 (the
base's levels and the ECO'd top):

::

   | target | limit | release 2.2 |
   |---|---|---|
   | lane setup and hold, every mode and corner | 0 ps | setup +15.6 ps (shift at SS), hold +7.0 ps (FF) |
   | top setup and hold, every mode and corner | 0 ps | setup +12.9 ps (func, capture and bist at SS), shift output +9.2 ps; hold +11.1 ps (FF) |
   | flat timing, both levels with parasitics | 0 ps | SS setup +3.4 ps, hold +15.9 ps; FF setup +184.9 ps, hold +3.8 ps |
   | static IR drop | lane 0.8%, top 1.6% | lane 0.33%, top 1.48% |
   | top clock slew | 60 ps | 37.4 ps |
   | metal-only change | no cell added, moved or resized | none; one tie cell's output left open, 120 nets rerouted |
   | power, pass 2 at TT | none set | lane 49.8 mW, top 219.2 mW |

The table below gives release 2.0's figures against every target.

::

   | target | limit | measured | run |
   |---|---|---|---|
   | throughput, steady state | 1,700 cycles a frame | 1,700 (`bench_frame_cycles`) | bench, test=workload |
   | a-priori path, statistics read to scaled estimate | 11 cycles | 9 cycles | RTL latencies, `teq_lane_pkg` |
   | memory BIST, March C- on 14 SRAMs | 20,000 cycles, failing SRAM named | 2,654 cycles on the final netlists, fail vector 0000 clean and 0100 with lane 2's statistics SRAM faulty; 3,105 through the TAP on the RTL | `make verify-bist` (clean run), bench tap_bist |
   | lane setup and hold, SS, TT, FF, every mode | 0 ps | setup +11.1 ps (shift SS), hold +12.1 ps | clean run, lane sign-off and `--release` |
   | top setup, every mode | 0 ps | +29.9 ps (func, capture and bist at SS, `u_mbist/spine_read` to lane 3's BIST slice); shift output +6.4 ps (lane 3's `scan_out[10]` to `scan_out[58]`) | clean run |
   | top hold | 0 ps | +8.4 ps (FF), +14.5 ps (TT), +22.4 ps (SS) | clean run |
   | top port skew | 44.5 ps | 16.3 ps (SS) | clean run |
   | top clock slew at TT | 60 ps | 46.0 ps, no pin over | clean run |
   | top slew and capacitance | Liberty and SDC limits, and 320 ps at the lanes' inputs | none over; worst 293.0 ps at SS (`place4995/A`), 15.4 fF at FF | clean run |
   | flat timing, both levels with parasitics | 0 ps | SS: setup +17.5 ps (lane 3's edge into its credit counter), hold +15.9 ps; FF: setup +213.2 ps, hold +8.4 ps | `make verify-sta`, clean run |
   | lane static IR drop at pass-2 power | 0.8% (its share) | 0.36% (49.9 mW) | lane sign-off |
   | top static IR drop | 1.6% (its share) | 1.48% VDD, 1.40% VSS | clean run |
   | lane size, `FF_TAPS` = 4 | 54,000 cells planned (corrected from 27,000, review row C2) | 54,071 logic cells, 57,665 synthesized, 64,317 placed | runs/lane_rebuild |
   | lane outline and utilization | 2:1 at 53% | 220.86 x 110.43 um (die_area goal 24,000 to 24,400 um2: 24,390), 55.5% routed | lane sign-off |
   | top size, own logic | about 12,000 cells planned; sign-off's bar 36,000 | 17,141 logic cells, 18,491 synthesized, 26,482 placed; 233,425 logic cells over both levels | clean run |
   | power, pass 2 at TT | none set | lane 49.9 mW, top 219.5 mW (its own clock 5.55 mW) | clean run |
   | lane pins | long edge facing the spine, spine order | all on the south edge in order | `make check-floorplan` |
   | lane routing layers | M1 to M6 | M1 to M6, no router marker, DRC and LVS pass | lane sign-off |
   | top outline and channels | wide rectangle, channels at most 12 um | 980.64 x 136.62 um, channels 10.15 to 10.26 um | `make top-check-floorplan` |
   | top pins | wide ports south in bus order, ring and TAP west | as required; `rst_n` west of the middle (review row C3) | `make top-check-floorplan` |
   | top routing and DRC | M1 to M7, no violation | no router marker, DRC (258 rules) and LVS pass | clean run |
   | SLVT share | at most 32% a level | lane 24.8%, top 15.1% of their routed cells | `scripts/slvt_share.tcl`, clean run |
   | scan chains, lane | 16, within 5% | 16 of 474 flops, lockup latch at each end; shift passes on the final netlists | `make verify-scan` |
   | scan chains, top | 8, within 5% | 8 of 475 to 476 flops, 2 lockup latches; all 72 chains shift on the final netlists | `make verify-scan` (clean run) |
   | four-state reset | no control output unknown | passes on the RTL and the final netlists | `make verify-reset-rtl verify-reset` (clean run) |
   | coverage | 90% lines and branches | 98.4% lines, 98.1% branches (top); 97.8% and 97.7% (lane) | sign-off coverage |
   | mutants | sign-off's bars | pass at both levels; the top's three survivors proved equal to the RTL by SBY | sign-off mutants, `make formal-mutants` |
   | bump pitch | 50 um checkerboard | 20 x 3 bumps at 50 um, checked by `scripts/bumps.tcl` | `make top-bumps` |
   | sign-off | SIGNOFF PASS at both levels | both SIGNOFF PASS with `--release`; the top's `make signoff` verdict failed only on its two stale pending rows, removed after it | clean run, then `--record` and `--release` on its build |

The planned lane size of 27,000 cells was an estimate that the first
synthesis corrected: every tap count from 4 to 7 gave 56,000 to 61,000 cells,
so ``FF_TAPS`` is 4, the count nearest the plan, and the planned size is the
synthesized one.

RTL freeze
----------

The RTL was frozen at commit 1a1bcd0. Its last changes before the freeze
came from the runs of the first routed top: per-region reset copies and
spine slices (review row C4, report line ``u_lane3/rst_n -235.8 ps`` after
global route), the LLR merger's port logic at the middle (row C5,
``u_llr_merger/llr_last -140.8 ps`` after the clock tree), and the lane room
rule as assertions. Coverage and mutants run in CI. A later RTL change needs
a reason from a report, a review or a failing test.

Release 2.1 changes the RTL after the freeze, for the base of metal-only
changes: spare groups, REVISION, and lanes that count their own a-priori
beats, reviewed afresh (review rows E1 to E5 and F1 to F7). Once 2.1 is
released, ``rtl/``, ``flow/`` and ``constraints/`` stay as it has them, and the
revision 1 change lives in ``eco/``.

Open work
---------

Nothing is listed in ``signoff/pending``. Release 2.1's own commit holds
the flat timing check that its clean run failed on (review row G7); the
check is corrected at 149a464, and the clean run at 5f481e2 passed it on
the same base.

Weaknesses that no check fails on:

- The bench checks STATUS bit 1 at exact beats only while the decoder is
  paused and carries the misframed frames in one run (core_reset, seed 5).
  An error and a clear, or an error and a read, in the same cycle are
  tested only at the register block, by ``make eco-regs-unit`` (17 such
  clears and 11 such reads for each STATUS bit; four planted copies fail
  it), not through the chip.
- The lane's hold margin in 2.1 is +7.0 ps at FF (12.1 in release 2.0).
- Flat timing passes by little on 2.1's build and on the ECO: setup +3.8
  and +3.4 ps at SS on ``llr_data[6]``, whose output budget flat timing
  refers to a lane register (the top's own run, referring it to a top
  register, reads +26.8 ps), and hold +4.7 and +3.8 ps at FF on
  ``apr_data[41]`` into the splitter, a base path.
- The netlist patch is written by hand; only sign-off's equivalence and RTL
  comparison, after the layout, prove it against the patched RTL. Its
  functional model (``make eco-patch-model``, in ``make test``) checks it case
  by case before any layout, but takes the base signals that it joins as
  the functions that the base netlist gave them when it was written.
  ``make eco-estimate``, with the touched wires scaled by 1.2, read the
  routed hold path of ``apr_last`` 29 ps (SS) and 20 ps (FF) optimistic,
  because the placement estimate gave those nets more capacitance than the
  router's wires. Hold is now estimated with the wires scaled by 0.8, a
  value fitted to that one path (within 2 ps at SS and FF), not yet tried
  on another patch.
- Sign-off counts REVISION bit 0's low tie, whose output the ECO moves to
  the high tie beside it, as a removed cell (cells_removed 1), though it
  stays placed and the placement and base-layer checks pass.

Weaknesses of release 2.0 that the runs showed and that no check fails on:

- The shift output passes by 6.4 ps, on lane 3's return across the top to
  the west edge. The plan's repeater spacing for that return (BUFx12f every
  100 to 130 um, on M4 and M6) is left to ``repair_design`` and the ECO, and
  not enforced by the flow; in the run at 343fdbe two of its stages took
  119 and 122 ps each over long wires.
- The ECO's leaf balancing counts any driver of register clock pins as a
  leaf, so a repair buffer below a leaf can set the routed target for every
  other leaf (it did in the run at 343fdbe: 685.2 ps, 355 pads added, clock
  power 6.5 mW). Since 3b22156 the tree's hook no longer moves such buffers,
  and the target was 621.9 ps in the clean run at d074726, set there by a
  tree leaf. Keeping repair buffers out of the target is not
  written, and the balancing has no check on the slew of a net whose pads it
  removes (the clock slew at TT was 46.0 ps in the run where it removed 126
  pads, 35.7 ps in the run before; the limit is 60).
- The ECO's third pass (42ea6ef) ran only on a scratch database; in the
  clean run the second pass left +13.9 ps and the third did not run. It
  repairs setup only and does not repair hold after its resizing.
- Hold passes by 8.4 ps at FF, in flat timing and in the top's run alike.
  The lane views' 5 ps of optimism at FF on clock-to-output against flat
  timing (run record *Top closure, second build*, section Fourth build) is covered by the
  ECO's hold margin and by flat timing, which the recipe runs.
- Flat timing and the top's own run refer the port budgets to different
  registers (flat picks from both levels' registers). With the port
  registers within 16.3 ps of their mean this decides no miss; it is not
  aligned.
- ``make signoff`` fails at its end whenever a level's verdict is not SIGNOFF
  PASS, including a verdict that fails only on a stale row of
  ``signoff/pending``, as the clean run at d074726 did.

