Top closure, second build
=========================

The second build of the top, on a lane rebuilt from a clean build folder at
the frozen RTL (its sign-off run gives SIGNOFF PASS again with the same
figures: setup +11.1 ps, hold +12.1 ps, 49.94 mW). Eight threads for every
stage. The first run's misses and their causes are in "Top to GDS and its
first whole sign-off run". The fixes that went into this build before it
started are in commit 978b6fe:

=====================  =========================================================
miss of the first run  fix
=====================  =========================================================
clock skew at the      post-route ECO stage (``make top-eco``): leaves and lanes
coefficient loader     measured on extracted wires, padded or unpadded, then
                       setup and hold repair and a new route
BIST spine slew        ``SKIP_BUFFER_REMOVAL``, so timing repair keeps the
(982 ps)               spine's repair buffers; repair aims at 80% of the slew
                       and capacitance limits
shift output setup     ``scan_out`` multicycle of 6 in the flow's SDC, which
(-202.6 ps)            gives the flow the 1 ns that sign-off's shift mode
                       leaves after the lanes' falling-edge launch
static drop            M7 pairs every 2.688 um, M8 and M9 straps of 1.9 um at
(4.90%, 5.34%)         6 um, bump sources on every M9 strap under a pad
                       (derived in the plan, section Supply mesh)
M4 marker between the  0.96 um gap between the stacked SRAMs
coefficient SRAMs
=====================  =========================================================

The rtl check's 628 unpaired registers were fixed earlier, in the synthesis
hook (commit 74d1eb6). None of the fixes in this build changes the
architecture: the grid keeps its layers and bump array with new strap sizes,
the clock keeps one tree balanced to the lanes' insertion with the SRAMs on
the register tree, and no register was added to the spine, so the design
review gains no row.

Run A: the tree overshoots
--------------------------

Placement gave -83.0 ps (TNS -193.3 ps). After the tree the flow read -139.0
ps (TNS -649.8 ps), worse than placement. The tree's hook log shows why:

::

   Leaf balancing round 0: 509.6 to 779.8 ps against 779.8, stage 40.0 ps
   Leaf balancing round 1: 627.1 to 813.4 ps against 779.8, stage 15.5 ps
   Leaf balancing round 2: 777.4 to 974.0 ps against 779.8, stage 19.5 ps
   Leaf balancing: 1944 buffers

We read every leaf's arrival and the path above it on ``4_cts.odb``. Two
things were wrong.

- The target came from three strays. The builder hung the coefficient port's
  two capture leaves (60 flops in the die's south-west corner) below
  ``clkbuf_4_12__f`` near the middle of the die, through four repair buffers
  over 570 um, and one flop of lane 3's BIST slice 298 um from its leaf
  through two more.
  Without padding, those three read 804 to 807 ps against 550 to 680 ps for
  every other leaf. This is the cause of the first run's coefficient loader
  skew too, which there read 111 ps early on the routed wires because the
  placement estimate reads such long clock wires late.
- The padding overshot. A leaf's stage delay was taken from the change of its
  mean arrival, but padding a leaf's siblings lightens their parent and speeds
  it up, which hid the pads' delay. Leaves whose stage read under 5 ps got 10
  to 14 pads in the next round.

The run was stopped in detailed route. Fix (commit 0d298fe): the hook moves a
leaf that hangs more than 250 um of repair buffers below its tree buffer onto
the nearest buffer of that level, and such a flop onto the nearest leaf, then
removes the dead chains. Each pad chain is timed from its head to its driver,
and every round pads whole stages below the target, the last rounding to the
nearest. We tried a threshold of 150 um first, in a scratch session on the
same placement: it also moved 22 ordinary leaves of the 137 um tall control
region onto one buffer, so the threshold is 250 um.

======================================  ===============  ===============
leaves after the hook (estimate, SS)    run A            fix, same place
======================================  ===============  ===============
target                                  779.8 ps         644.6 ps
leaves                                  509.6 to 974.0   622.2 to 653.1
lanes (pin plus insertion)              859.9 to 881.9   639.3 to 641.7
pad buffers                             1,944            600
======================================  ===============  ===============

Run B: scan_out on resistive layers
-----------------------------------

With the new tree the flow read -129.0 ps after the tree and -107.6 ps (TNS
-1,331.9 ps) after repair at global route. Every failing endpoint group but
the merger's was ``scan_out``:

::

   GROUP scan_out[*]                                   10   -107.6
   GROUP u_llr_merger/llr_data[*]$_DFFE_PP_/D          47    -21.7

The worst path leaves lane 3 on the clock's falling edge (its chain ends in a
lockup latch) and runs from the lane's scan pins, about 760 um from the west
edge, back to the ``scan_out`` pins there, in the 1 ns that the 40% output
budget leaves in shift. Inside the lane it takes 511 ps from
the lane's clock pin, and the top's wire took 720 ps through eleven repeaters,
some stages over 100 ps long. A scratch global route of the same tree read
the path at -205 ps before repair, and -14 ps with ``-resistance_aware``,
which puts timing-critical nets on the upper layers. Run B was stopped in
detailed route, and ``ENABLE_RESISTANCE_AWARE = 1`` went into the flow and
the ECO's global route.

Run C
-----

From run B's tree, with resistance-aware global routing:

::

   worst slack max -8.7
   tns max -126.1
   worst slack min 10.0
   GROUP u_llr_merger/llr_data[*]$_DFFE_PP_/D          27     -8.7

Global route ended with no overflow (M2 20.6%, M4 16.1%, M6 15.0%, M7 1.2%
of their resources, 358,446 um of wire).

Detailed route took 25 min with 0 violations left.

ECO 1
-----

``make top-eco`` read the routed database with its own extraction:

::

   worst slack max -35.9
   worst slack min -21.3
   Leaf balancing on routed wires: stage 20.2 ps, target 581.6 ps
   Leaf balancing: 11 pads added, 246 removed
   [INFO RSZ-0032] Inserted 330 hold buffers.

The target fell from 644.6 ps on placement estimates to 581.6 ps on the
routed wires, so most padding came out again. After the new route the ECO
read -75.7 ps and -6.5 ps; the setup figure is the flow's own SDC, which
times ``scan_out`` 110 ps tighter than sign-off's shift mode (six core
periods against one 10 ns period).

Sign-off on ECO 1
~~~~~~~~~~~~~~~~~

The whole run on that database (``signoff run signoff/osorno_teq.toml -j 8``)
closed most of the first run's misses:

======================  ====================================  ====================================
check                   first run                             ECO 1
======================  ====================================  ====================================
rtl                     628 registers unpaired                PASS (the row in pending is to go)
ir                      4.90% VDD, 5.34% VSS                  PASS (the row in pending is to go)
slack, setup            -72.2 ps func, -202.6 ps shift        -1.7 ps at one endpoint in func,
                                                              capture and bist SS
                                                              (``u_distributor/seg_data[44]``);
                                                              shift passes
slack, hold             -81.3 ps SS, -44.1 ps FF              -12.7 ps at FF, 19 endpoints, the
                                                              coefficient port's inputs to the
                                                              loader's capture registers
clocks, port skew       110.9 ps against 44.5 ps              passes
clocks, slew            69.2 ps at TT against 60              66.0 ps at 4 read-data flops of
                                                              the demap SRAM
electrical, slew        106 pins at SS, worst 982 ps          85 pins at SS, worst 405 ps
routing                 one M4 marker between the SRAMs       about 20,000 minimum-area markers
                                                              on M2 to M6, three end-of-line
                                                              markers at the filter SRAM's
                                                              ``rdata[218]`` pin, three corner
                                                              spacing markers on M6
lvs                     passes                                two M2 shapes of the database
                                                              missing from the GDS
drc                     passes (278 windows)                  the same two shapes; 18,197 V1
                                                              enclosures by M2, 1,343 M3 and 153
                                                              M2 corner spacings, two M4 spacings
                                                              at the filter SRAM's ``rdata[218]``
                                                              net, two V1 spacings, and one V7
                                                              enclosure by M7 at the east end of
                                                              the M7 straps (978.55, 23.45 um)
mutants                 passes                                passes
power, pass 2, TT       221.5 mW                              218.8 mW
======================  ====================================  ====================================

Its verdict line:

::

   SIGNOFF FAIL osorno_teq (not signed off): 21 passed; failed: rtl, ir, drc, lvs; open: routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

rtl and ir failed only on their rows in ``signoff/pending``, which nothing
failed under any more, and those rows are gone. The static drop is 1.48% on
VDD and 1.40% on VSS against 1.6%.

The routing markers came from the ECO script, which wrote its database after
its last ``extract_parasitics``. That drops the router's patches (the
minimum-area fills among them). The ECO now writes first and extracts after.
The two shapes missing from the GDS lie on M2, where those patches were.

The clock slew sits on the flops of the leaf that also drives the demap
SRAM's clock pin, which the tree's hook hung there. The ECO now gives each
coefficient SRAM a tree buffer of its own, fed from its leaf's input. The
electrical misses are data nets that the new route left slow
(``place5594/A``, the loader's ``_4209_/A1``), and the hold and setup misses
are paths that moved in the new route after the ECO had repaired them. ECO 2
adds ``repair_design`` on the routed wires, and repairs setup and hold with
margins of 20 and 15 ps (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``). A hold
margin of 25 ps asked for 4,036 endpoints and stopped on the ECO's buffer
limit (RSZ-0060) in a trial on the same database.

ECO 2
-----

The same leaf balancing as ECO 1 (target 581.6 ps, 11 pads added, 246
removed), then:

::

   u_coef_loader/u_demap_sram/u_macro clock moved from clkbuf_leaf_25_clk_regs to clock_sram_0
   u_coef_loader/u_filter_sram/u_macro clock moved from clkbuf_leaf_45_clk_regs to clock_sram_1
   [INFO RSZ-0038] Inserted 30 buffers in 34 nets.
   [INFO RSZ-0032] Inserted 450 hold buffers.
   ECO: 247 cells added

The new route ended with no violations, but it left timing worse than ECO 1's
route, on the flow's own extraction and SDC:

==========================================  ===============  ===============
worst path group (flow SDC, SS and FF)      ECO 1            ECO 2
==========================================  ===============  ===============
``scan_out`` (six-cycle flow budget)        -83.2 ps         -216.5 ps
``u_distributor/seg_data``                  -1.7 ps          -83.9 ps
hold, coefficient port to the loader        -17.3 ps         -30.1 ps
==========================================  ===============  ===============

The SRAM clock buffers sit at the wrong depth: the tree's hook hangs each
coefficient SRAM's clock pin on a register leaf, and the ECO then takes it off
again. The hook itself should give the SRAM its own buffer. That change has
not been made, because it changes the tree and has not been through a run.

Each ECO routes the whole top again from a new global route, and that moves
paths by far more than the margins that its repairs leave: what ECO 2 repaired
with 20 ps of setup margin came back up to 80 ps short. A post-route ECO that
keeps the untouched wires (the kit's incremental route had broken them by the
hundred thousand in the first trial) or that repairs after its own route
and routes only the touched nets again is the next step. Setup on these paths
is otherwise set by placement: the distributor's bus registers and the
``scan_out`` return run the length of the strip.

Sign-off on ECO 2
~~~~~~~~~~~~~~~~~

The whole run on ECO 2's database (``-j 12``), against ECO 1's:

======================  ====================================  ====================================
check                   ECO 1                                 ECO 2
======================  ====================================  ====================================
slack, setup            -1.7 ps (1 endpoint), shift +26.7 ps  -83.9 ps (8 endpoints, distributor),
                                                              shift -97.8 ps (4 endpoints, lane
                                                              3's ``scan_out``)
slack, hold             -12.7 ps at FF (19 endpoints)         -20.8 ps at FF (28 endpoints), -0.1
                                                              ps at TT (1 endpoint)
clocks                  clock slew 66.0 ps at TT              passes
electrical              85 pins over the slew limit, worst    28 pins, worst 695.8 ps; 5 pins over
                        405 ps                                capacitance, worst 40.5 fF
routing                 about 20,000 markers                  passes
lvs                     two M2 shapes missing from the GDS    passes
ir                      1.48% VDD, 1.40% VSS                  the same
drc                     about 19,700 markers (see above)      one V7 enclosure by M7 at (978.55,
                                                              23.45) um, where the M7 straps end
                                                              at the east edge
clock figures           port skew 25.9 ps, slew 66.0 ps       port skew 32.4 ps, slew 43.0 ps
======================  ====================================  ====================================

Its verdict line (clocks and routing failed only on their rows in
``signoff/pending``, which are gone now):

::

   SIGNOFF FAIL osorno_teq (not signed off): 24 passed; failed: routing, drc, clocks; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

So the ECO's own fixes worked (no marker, no clock slew, LVS clean), and its
new route undid most of its timing repairs. ECO 1 and ECO 2 count as two of
the three attempts that closure allows for the top's timing; the first run
was the third. The remaining setup paths are the distributor's bus registers
and the ``scan_out`` return, both of which run the length of the strip, and
the remaining hold misses are the coefficient port's inputs, whose capture
registers sit in the die's south-west corner.

Flat timing
-----------

``make verify-sta`` on ECO 1's netlists with sign-off's SPEF, the top's read
first and every lane's with ``-path`` after it:

::

   slow func: setup WNS -32.0 ps, TNS -116.3 ps, hold WNS 8.6 ps, TNS 0.0 ps
   fast func: setup WNS 200.0 ps, TNS 0.0 ps, hold WNS -6.4 ps, TNS -21.5 ps
   1573 drivers without parasitics, 0 of them other than dummy loads

Hold into the LLR slices' hop registers, which missed by 33 to 68 ps at SS in
the first run's flat timing, now reads +65.9 ps (lane 2) and +82.2 ps (lane
3). The first run's reading came from the order of the SPEF files, not from
the tree: read after the lanes', the top's SPEF replaced each lane output's 25
fF inside the lane. Reading the top's first fixed it, and the script now
fails when any driver but the tree's dummy loads has no parasitics (a run
with the top's SPEF given for the lanes too failed with 244,416 such drivers).

The remaining difference between the top's own run and flat timing is on the
ready path from lane 3's LLR slice into the lane (``u_lane_ctrl/credits[7]``),
-32.0 ps flat against a pass in the top's run. The slice's ready reaches the
lane pin through two BUFx3 at 114 ps of slew, and the lane's input buffer
then takes 102 ps. The lane's Liberty view was written with the lane's own
input driver (a BUFx4 at the pin), so the top's run charges the lane side of
this path for a sharp edge. Flat timing on ECO 2's netlists is in
``signoff/pending`` (verify-sta).

Third build: the causes behind ECO 2
------------------------------------

Reading ECO 2's sign-off reports again before a third build showed that its
slowest paths run through cells that the flow bars. The shift output path
from lane 3:

::

   1   31.3118    0.3916    0.1611    6.2988 v wire11564/Y (HB1xp67_ASAP7_75t_SL)
   ...
                                       -0.0978   slack (VIOLATED)

and most of its 28 slew misses sit on the ECO's own repeaters
(``wire11550`` to ``wire11567``, up to 671 ps). The ECO script never called
``set_dont_use``, which every stage of the flow does, so its
``repair_design`` (new in ECO 2) used the platform's barred weak and delay
cells. ECO 1 had no ``repair_design``; it met shift and came within 1.7 ps
of setup.

A second test on the same database separates the route from the repairs.
The ECO was changed to keep every net's guides but those of the nets that it
touched (``global_route -start_incremental`` before the edits, ``-end_incremental``
after), and to route every wire again on those guides:

::

   ECO: 247 cells added
   ECO: 1017 of 26958 nets touched and given new guides
   [INFO GRT-0009] rerouting 925 nets.
   [INFO DRT-0199]   Number of violations = 8165.    (first pass; the flow's own route: 7970)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max -209.5
   worst slack min -14.2

ECO 2, with the same repairs on a new global route, read -201.0 ps and
-14.2 ps. So the new route was not what undid the repairs, as the ECO 2
section above supposed; the barred cells were. A variant that kept the
untouched nets' wires and routed only the touched nets through them had
448,433 violations half way through its first pass and was stopped, as in
the first trial.

The hold miss has another cause. On ECO 2's database, at FF in the flow's
SDC:

::

   Startpoint: coef_addr[0] (input port clocked by clk)
   Endpoint: u_coef_loader/capture_addr[0]$_DFF_P_
                      309.8  309.8   clock network delay (propagated)
                        0.0  309.8 v input external delay
     ... six BUFx2 hold buffers ...
                      398.1  398.1   clock network delay (propagated)
                             -30.1   slack (VIOLATED)

The capture registers' clock arrives 88 ps after the budget's reference
register at FF, while the leaves were balanced at SS; the ECO's hold repair
ended at +15.0 ps in its own view and the routed result is 45 ps worse. The
repairs run on the routed SPEF, but the nets that the leaf balancing and the
repairs themselves change have no parasitics there, and the timer takes
wire-load models for them (``EST-0027`` in the ECO's log). That is where the
ECO's view and the routed result part; it has not been tested yet.

The one DRC marker's M7 piece is pdngen's. Probes of pdngen alone on the
floorplan database: without the lanes' macro grid, without the M8 and M9
straps or without the M7-M8 cuts the 32 nm piece stays; with the M7 pattern
moved 0.2 um east it grows to 160 nm at 978.560 um, and moved 0.3 um west it
is gone. A hook after pdngen (``flow/osorno_teq/post_pdn.tcl``) removes any
M7 piece narrower than the strap width and the cuts on it; on the probe it
removed the piece and its 60 cut arrays and left no cut at that x.

Commits 998cb00 and f330928 carry these changes: ``set_dont_use`` in the ECO,
the ECO on kept guides (with a fallback to a new global route if the router
stops), the pdngen hook, and new names for the ECO's own procedures
(``net_pins`` shadowed a procedure that the timer calls with two arguments,
and the first kept-guides run stopped on it after writing its database).

Two passes
~~~~~~~~~~

The ECO then became two routed passes (commit 595dd90): the clock leaves and
the SRAM clock buffers first, routed on the kept guides and extracted; then
``repair_design`` and setup and hold repair on those wires, routed again on
the kept guides. On the second build's routed database, at five threads:

::

   ECO clock: 41 of 26478 nets touched and given new guides
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max -75.6
   worst slack min -9.7
   [INFO RSZ-0038] Inserted 35 buffers in 40 nets.
   [INFO RSZ-0032] Inserted 620 hold buffers.
   ECO data: 1322 of 27133 nets touched and given new guides
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max -72.3
   worst slack min 12.2

The setup figure is ``scan_out`` in the flow's SDC, whose six-cycle budget is
110 ps tighter than sign-off's shift mode. Sign-off's timing checks on the
finished database (``--only corners,parasitics,slack,clocks,electrical,routing``):

======================  ====================================  ====================================
check                   ECO 2                                 two passes (scratch)
======================  ====================================  ====================================
setup, func SS          -83.9 ps (8 endpoints)                +13.5 ps
setup, shift SS         -97.8 ps (lane 3's ``scan_out``)      +32.3 ps
hold, FF                -20.8 ps (28 endpoints)               +11.3 ps (shift), +12.3 ps (func)
port skew               32.4 ps                               32.3 ps (FF), at most 44.45
clock slew, TT          43.0 ps                               41.9 ps
routing                 passes                                passes, 0 router violations
electrical              28 pins over slew, 5 over             55 pins over slew at SS, worst
                        capacitance                           353.1 ps (at most 320 ps)
======================  ====================================  ====================================

slack failed only on its row in ``signoff/pending``, under which nothing
failed. The slew misses are two kinds: 53 pins in the demap SRAM's wrapper,
up to 352.8 ps, where the worst reads on a 145-load net driven by
``place4782`` (a BUFx10 from placement), and two BUFx2 repeaters that the second pass's ``repair_design`` put on the
``scan_out`` return (``wire11569``, ``wire11570``), at 350 ps once routed.
Both come from nets that an edit changed, which the timer still took with
wire-load models. The next change is to put placement estimates under the
extraction, so that a changed net is estimated from its placement, and to
run ``repair_design`` again after the hold repair. A run of it on the clean
checkout's routed database (below) ran too slowly beside the sign-off runs
and was stopped in its first pass; the change is
not in the flow.

Clean checkout at f330928
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` on a fresh clone of commit f330928 (the ECO in one
pass, on kept guides, with the dont-use cells barred; the pdngen hook),
started at 19:46 with an empty build folder. Two earlier starts, at 3afa45c
and 998cb00, were stopped within 45 minutes, the first to take in the ECO's
fixes and the second when the kept-guides run showed the ECO's procedure name
clash; neither reached the top.

The lane repeated its rebuild exactly: SIGNOFF PASS with setup +11.1 ps,
hold +12.1 ps, 49.94 mW, die 24,390 um2; ``lock`` reads not applicable in a
clone outside the project's folder. ``signoff run --release`` on the lane
passed as well.

The top's placement, tree and route repeated run C exactly (the ECO read the
same -35.9 ps and -21.3 ps, padded 11 leaves and removed 246 pads). The
one-pass ECO:

::

   [INFO RSZ-0038] Inserted 30 buffers in 34 nets.
   [INFO RSZ-0032] Inserted 595 hold buffers.
   ECO: 392 cells added
   ECO: 1266 of 27103 nets touched and given new guides
   [INFO DRT-0199]   Number of violations = 8319.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max -106.1
   worst slack min -17.3

Sign-off on it, against ECO 2:

======================  ====================================  ====================================
check                   ECO 2                                 clean checkout, one pass
======================  ====================================  ====================================
setup, func SS          -83.9 ps (8 endpoints)                -9.8 ps (6 endpoints), ``llr_ready``
                                                              to the LLR merger
setup, shift SS         -97.8 ps                              -3.8 ps (1 endpoint, ``scan_out[59]``)
hold, FF                -20.8 ps (28 endpoints)               -25.1 ps (54 endpoints), the
                                                              coefficient port
hold, TT                -0.1 ps (1 endpoint)                  -2.2 ps (3 endpoints), scan inputs
                                                              in the demap SRAM's wrapper
electrical              28 pins over slew, worst 695.8 ps;    2 pins over slew, worst 357.6 ps
                        5 over capacitance                    (``place5685/A``), none over
                                                              capacitance
clocks, routing, lvs,   pass                                  pass
ir, rtl
======================  ====================================  ====================================

With the barred cells gone, the slew misses fell from 28 pins to 2 and the
shift output from -97.8 ps to -3.8 ps. Both remaining slew pins are fed by
BUFx2 repeaters that the ECO's ``repair_design`` added (``wire11564``,
``wire11567``), chosen while their nets had wire-load models only. The one
DRC marker is gone with the M7 piece: drc failed only on its row in
``signoff/pending``, which is removed, and LVS, routing, the static drop
(1.48% VDD, 1.40% VSS), port skew (34.1 ps) and clock slew (43.6 ps) pass.
The verdict line:

::

   SIGNOFF FAIL osorno_teq (not signed off): 25 passed; failed: drc; open: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The hold miss at the coefficient port is the one-pass mechanism read above: the two-pass ECO on the second
build's routed database, which reads the same as this run's before the ECO,
gives +11.3 ps.

The recipe stopped there, since ``signoff run`` exits 1 on a failing verdict,
before the floorplan checks, the SLVT share, ``make verify`` and
``make views``. Those ran next in the same clone, by hand, with the
recipe's own commands in its order (commit a826725 makes the recipe go on
after a failing verdict and fail at its end):

::

   check_floorplan: PASS
   Top floorplan: 4 lanes with channels of 10 to 12 um, 2 SRAMs west of them, pins on their edges
   build/teq_lane/6_final.v: SLVT 15971 of 64317 cells (24.8%), LVT 11663, RVT 36683, SRAM 0; at most 32%
   build/osorno_teq/6_final.v: SLVT 4094 of 26152 cells (15.7%), LVT 6760, RVT 15298, SRAM 0; at most 32%
   RESET-X PASS: every control output is 0 or 1          (RTL, then the final netlists)
   SCAN PASS: 16 chains, 1010 shift cycles                (lane)
   SCAN PASS: 72 chains, 1016 shift cycles                (top)
   BIST PASS: fail vector 0000 within 2654 clk cycles
   BIST PASS: fail vector 0100 within 2654 clk cycles     (lane 2's statistics SRAM faulty)
   slow func: setup WNS -6.2 ps, TNS -16.5 ps, hold WNS 10.4 ps, TNS 0.0 ps
   fast func: setup WNS 201.2 ps, TNS 0.0 ps, hold WNS -31.4 ps, TNS -550.8 ps
     u_lane1 hold through the lane edge: -5.9 ps to g_seg_slice[1].u_seg_slice/bus_room$_SDFF_PN0_/D
   FLAT-STA FAIL: fast func, setup 201.2 ps, hold -31.4 ps

Flat timing misses where the top's own run does (-9.8 ps and -25.1 ps
there), with one path more: lane 1's ``bus_room`` return at FF, -5.9 ps
flat, which the top's run does not list. Why the lane's view and the flat
netlists part on that path has not been read.

``make views`` then built every hand-off view and file of both levels from
the release run's databases, and each of the eight SDCs read back alone with
the figures it was written with (``SDC-READBACK PASS``).

``signoff run --release`` on the same build folder (``-j 6``, beside
``make verify`` and ``make views``): the lane passes; the top reads

::

   SIGNOFF FAIL osorno_teq (not signed off): 25 passed; failed: drc, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

where a release treats the open rows as failures and drc fails only on its
stale row. Its DRC deck ran on 278 of the die's 1,386 windows, as in every
top run.


Commit 8642a67 then removed the ECO's own snapshot of every net's pins and
cells, which fed only a log line (the global router picks the changed nets
from its callbacks and counts them in GRT-0009). The simplified procedures
ran in a harness on the second build's routed database with
``detailed_route`` stubbed to fail once: the fallback's pin access and new
global route ran, and every wire was gone before each router call. No full
ECO has run on that text.

Fourth build: the ECO's estimates, wide nets and the lanes' input pins
-----------------------------------------------------------------------

Estimates under the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit a5fd011 puts placement estimates under each of the ECO's extractions
and runs ``repair_design`` again after the hold repair. In a scratch work
area on the release run's routed database (seven threads, 60 minutes):

::

   worst slack max -35.9                      (before, as in the release)
   worst slack min -21.3
   Leaf balancing: 11 pads added, 246 removed
   worst slack max -75.6                      (after the clock pass)
   worst slack min -9.7
   [INFO RSZ-0038] Inserted 35 buffers in 40 nets.
   [INFO RSZ-0032] Inserted 218 hold buffers.
   [INFO RSZ-0038] Inserted 1 buffers in 6 nets.        (repair_design after hold)
   [INFO GRT-0009] rerouting 1182 nets.
   worst slack max -29.6                      (after; scan_out in the flow's SDC)
   worst slack min 11.6

With estimates under them, the changed nets no longer read as wire-load
models, and the hold repair needed 218 buffers where the two-pass ECO without
them took 620. Sign-off's timing checks on the finished database
(``--only corners,parasitics,slack,clocks,electrical,routing``):

======================  ====================================
check                   estimates (scratch)
======================  ====================================
setup                   +4.3 ps (func SS, inside the LLR merger)
output setup            +38.0 ps
hold                    +11.6 ps (func FF)
port skew               32.8 ps (shift SS), at most 44.45
clock slew, TT          42.4 ps
routing                 passes, 0 router violations
electrical              47 pins over slew at SS, 52 at FF, worst 353.3 ps
                        at SS and 366.4 ps at FF, all on one net
======================  ====================================

slack failed only on its row in ``signoff/pending``. Flat timing of the same
netlists (``make verify-sta``) passes: SS setup +1.7 ps (lane 3's credit
return through the lane edge), hold +21.2 ps; FF setup +202.2 ps, hold
+11.5 ps.

Every slew miss is on ``u_coef_loader/u_demap_sram/net4781``, the 145-load
BIST select of the demap SRAM's write data, driven by ``place4782`` (BUFx10,
from placement). No ECO edit touches it: it is the same in the routed
database before the ECO. Its loads read, at the worst pin:

::

   placement estimate     135.6 ps
   routed extraction      366.4 ps (FF), 353.3 ps (SS)
   driver output          141.5 ps routed

so every ``repair_design`` of the flow and of the ECO, which sizes its
repairs on estimates, found nothing to mend there, and the earlier reading
(a net changed by the ECO and timed with wire-load models) was wrong for
this net. In the release's database the net has 48 loads: the one-pass ECO's
repairs had moved the other 97 behind new cells, which is why that sign-off
did not show it.

Lane 1's ``bus_room`` return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the release's netlists at FF the same path reads:

::

   top's own run (lane view)      u_lane1/clk 169.9 ps, u_lane1/seg_room 367.7 ps, D 385.5 ps, slack -0.8 ps
   flat                           lane output buffer 352.4 ps, D 380.4 ps, slack -5.9 ps

The capture clock is the same in both (374.6 ps); the flat data arrives
5.1 ps earlier, the view's clock-to-output at FF being that much longer
than the lane's own cells and wires give. The top's own run missed there
too (by 0.8 ps): in the release the endpoint was short of the ECO's 15 ps
hold margin, for the one-pass reason above. On the estimates run the flat
FF hold is +11.5 ps over the whole design.

The lanes' input pins
~~~~~~~~~~~~~~~~~~~~~

Reading every load over the limit less the margin in the ECO's own timer
(a harness on the estimates run's routed database) listed, besides the net
above, about 40 nets into lane 3's ``scan_in`` pins and the lanes'
``test_mode``, at 0.4 to 3.8 ns:

::

   estimate:  u_lane3/scan_in[7] 3783.7     extracted: 3822.2
   estimate:  u_lane3/test_mode  3193.1     extracted: 2090.0
   estimate:  wire2441/Y           97.6     extracted:   42.9   (its driver)

Estimate and extraction agree here; the nets are long spine wires with one
repeater near their source. ``write_timing_model`` gives a view's input pins
no ``max_transition``, so neither the top's ``repair_design`` nor sign-off
had a limit to check at a lane's input, and each of those pins feeds the
input buffer inside the lane. Commit f257772 gives every input pin of the
lane's views the cell libraries' limit (320 ps) and splits, in the ECO's
second pass, each net of 24 loads or more whose routed loads read over the
limit less the slew margin. With the limited views on the release's global
placement (the scratch run below), the top's placement repair found 121 slew
violations where the release's found 61, and inserted 404 buffers in 120
nets where it inserted 204 in 58; the tree's hold repair then inserted 7,132
buffers where it inserted 5,047 (the buffered scan inputs meet the lanes'
hold constraints of up to 132 ps sooner). From a clean checkout, with a
global placement made with the limited views, the figures are 51, 208 in 50
nets and 5,536 (section Clean checkout at f257772). In the
harness, the split cut net4781 into 7 groups of at most 24 loads (45 ps at
the worst load, estimated) and six other nets of 64 to 81 loads, 29
buffers in all.

Limited views from the release's placement (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch run took the release's global placement (``3_3_place_gp``) with the
limited lane views, and ran the flow on from its placement repair with commit
f257772's ECO (seven threads). Placement repair and the tree's hold repair
read as above; global route met its own setup and hold (+0.8 ps, +10.0 ps).
The ECO:

::

   worst slack max -82.6                      (before)
   worst slack min -13.3
   Leaf balancing on routed wires: stage 19.4 ps, target 602.8 ps
   Leaf balancing: 0 pads added, 1291 removed
   worst slack max -32.6                      (after the clock pass)
   worst slack min -131.9
   ECO data: clknet_4_1__leaf_clk_regs reads 704.9 ps at a load, over 256.0: 38 loads split over 2 buffers
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (-87.3 ps, 15 buffers)

The clock pass removed 1,291 pads, five times the release's 246, and left a
leaf net at 705 ps of slew, which the split then cut with signal buffers.
The run was stopped in its second route. Commit 0a3d8d9 keeps the split off
clock nets. Why the leaf balancing removed so many pads here, where the same
flow from a clean checkout (below) removed 401, has not been read; it starts
from a global placement made with the release's views, so it is not a run
that a checkout reproduces, and the leaf balancing has no check on the slew
of a net whose pads it removes.

Clean checkout at f257772
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` started at 00:27 on a fresh clone of commit a5fd011
with an empty build folder. When commit f257772 landed, the run was in the
top's detailed route (02:10); it was stopped, the clone pulled f257772, and
``make signoff`` ran again in it. Make kept what the new commit does not touch
(the lane's flow and the top's synthesis); it rebuilt the lane's views (their
script changed), the top from its floorplan on (the views are its inputs),
and ran both sign-offs again. The commits in between change nothing that the
lane's flow or the top's synthesis read, so the run stands for a clean
checkout of f257772. Commit 0a3d8d9 came later; it changes only what the
ECO's split does with clock nets, and in this run the split found no net to
cut.

The lane: SIGNOFF PASS again with the same figures (setup +11.1 ps, hold
+12.1 ps, 49.94 mW).

.. image:: osorno_teq_final.png

The routed top of this run, as the flow's final picture draws it.

The top's flow with the limited views: placement repair found 51 slew
violations and inserted 208 buffers in 50 nets (the release: 61, and 204 in
58); the tree's hold repair inserted 5,536 buffers (5,047). The ECO:

::

   worst slack max -68.1                      (before)
   worst slack min -9.5
   Leaf balancing on routed wires: stage 19.7 ps, target 582.9 ps
   Leaf balancing: 0 pads added, 401 removed
   worst slack max -80.3                      (after the clock pass)
   worst slack min -22.0
   [INFO RSZ-0038] Inserted 38 buffers in 38 nets.
   ECO data: 0 buffers split wide nets
   [INFO RSZ-0032] Inserted 229 hold buffers.
   [INFO RSZ-0038] Inserted 2 buffers in 4 nets.        (repair_design after hold)
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max -86.9                      (after; scan_out in the flow's SDC)
   worst slack min 9.8

Sign-off on it, against the release:

======================  ====================================  ====================================
check                   release (f330928)                     clean checkout (f257772)
======================  ====================================  ====================================
setup, func SS          -9.8 ps (6 endpoints)                 -2.5 ps (2 endpoints), ``llr_ready``
                                                              to ``u_llr_merger/llr_data[39]``
setup, shift output     -3.8 ps (``scan_out[59]``)            +28.0 ps
hold                    -25.1 ps at FF (54 endpoints)         +12.6 ps (FF), +22.5 ps (TT)
electrical              2 pins over slew, worst 357.6 ps      passes (worst 293.9 ps at FF, at a
                                                              leaf buffer's input), with the lanes'
                                                              input pins checked now
port skew               34.1 ps                               39.6 ps (shift FF), at most 44.45
clock slew, TT          43.6 ps                               91.5 ps on 3 pins, at most 60
drc, lvs, routing       pass                                  pass (258 rules, 0 router violations)
ir                      1.48% VDD, 1.40% VSS                  1.48% VDD, 1.40% VSS
power, TT               218.9 mW                              219.0 mW
======================  ====================================  ====================================

::

   SIGNOFF FAIL osorno_teq (not signed off): 25 passed; failed: clocks, electrical; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, faults

electrical failed only on its row in ``signoff/pending``, under which nothing
failed; the row is removed. Two misses are left.

The setup miss is the port path that the release missed too, now by 2.5 ps:

::

   Startpoint: llr_ready (input port clocked by clk)
   Endpoint: u_llr_merger/llr_data[39]$_DFFE_PP_
                              0.3550    0.9362 ^ input external delay
     1    4.5109    0.0274    0.0107    0.9469 ^ llr_ready (in)
     1    4.3019    0.0381    0.0441    0.9910 ^ hold12795/Y (BUFx2_ASAP7_75t_R)
     2    3.0223    0.0236    0.0350    1.0260 ^ input259/Y (BUFx2_ASAP7_75t_L)
    10   10.6315    0.0793    0.0262    1.0522 v u_llr_merger/_3766_/Y (NOR2x2_ASAP7_75t_SL)
    ...
                                        1.3404   data arrival time
    ...                                -0.0025   slack (VIOLATED)

A hold buffer of 44 ps sits on the input ahead of its fanout into the
merger's enables. The ECO's setup repair could not reach it: in the flow's
SDC, ``scan_out``'s six-cycle budget is 110 ps tighter than sign-off's shift
mode, and the repair ended held at -92.6 ps on ``scan_out[59]``
(``RSZ-0062``). Giving the flow's SDC sign-off's shift budget for
``scan_out``, so that the repair spends itself on paths that sign-off times,
is the next change; it has not been made.

The clock slew miss is one leaf of the tree: ``clknet_leaf_124_clk_regs``
drives 25 registers of the segment slice under lane 1, which lie in a row
115 um long and 2 um high, from a BUFx12f at its east end; the far registers
read 91.5 ps at TT. Of the 165 leaves, two reach further than 60 um from
their buffer (94 and 104 um). The top's configuration sets no
``CTS_CLUSTER_DIAMETER``; why the tree built these two leaves has not been
read. A leaf that long can be cut in two by a copy of its buffer on the same
input net, which keeps the depth; that ECO has not been written.

The recipe then ran the project's own checks on the run's netlists:

::

   check_floorplan: PASS
   Top floorplan: 4 lanes with channels of 10 to 12 um, 2 SRAMs west of them, pins on their edges
   build/teq_lane/6_final.v: SLVT 15971 of 64317 cells (24.8%), LVT 11663, RVT 36683, SRAM 0; at most 32%
   build/osorno_teq/6_final.v: SLVT 4106 of 26771 cells (15.3%), LVT 6978, RVT 15687, SRAM 0; at most 32%
   RESET-X PASS: every control output is 0 or 1          (RTL, then the final netlists)
   SCAN PASS: 16 chains, 1010 shift cycles                (lane)
   SCAN PASS: 72 chains, 1016 shift cycles                (top)
   BIST PASS: fail vector 0000 within 2654 clk cycles
   BIST PASS: fail vector 0100 within 2654 clk cycles     (lane 2's statistics SRAM faulty)
   slow func: setup WNS -3.5 ps, TNS -4.9 ps, hold WNS 28.5 ps, TNS 0.0 ps
   fast func: setup WNS 200.7 ps, TNS 0.0 ps, hold WNS -4.6 ps, TNS -78.4 ps
   FLAT-STA FAIL: slow func, setup -3.5 ps, hold 28.5 ps

Every path through a lane edge passes flat at both corners (hold at least
11.5 ps at FF, on lane 1's ``bus_room`` return). The SS setup miss is the
top's own ``llr_ready`` path. The FF hold miss is the coefficient port,
``coef_data[31]`` to ``u_coef_loader/capture_data[31]``, -4.6 ps flat,
where sign-off's worst hold at FF over the whole top is +12.6 ps. The launch
side shows why: the port's budget is referred to a register whose clock
arrives at 301.4 ps flat, where sign-off reports a mean arrival of 340.9 ps.
The SDC picks as reference the register nearest the clock's mean arrival at
the moment it is read, and the flat script read it before any SPEF, so the
choice was made on wires of zero length. A copy of the script that reads the
SPEF before the SDC as well gave, on the same netlists at FF, setup
+209.0 ps and hold +11.5 ps. Commit bbb4fb8 makes that the script.

``make verify`` failed there, and the recipe stops at a failing check of its
own, so ``make views`` ran next by hand in the same clone: every view and
hand-off file of both levels was built, and each of the eight SDCs read back
alone with the figures it was written with (``SDC-READBACK PASS``).

``make verify-sta`` with that script (commit bbb4fb8, pulled into the same
clone) on the same netlists and extraction:

::

   slow func: setup WNS 4.9 ps, TNS 0.0 ps, hold WNS 28.5 ps, TNS 0.0 ps
   FLAT-STA PASS: slow func, setup 4.9 ps, hold 28.5 ps
   fast func: setup WNS 209.0 ps, TNS 0.0 ps, hold WNS 11.5 ps, TNS 0.0 ps
     u_lane1 hold through the lane edge: 11.5 ps to g_seg_slice[1].u_seg_slice/bus_room$_SDFF_PN0_/D
   FLAT-STA PASS: fast func, setup 209.0 ps, hold 11.5 ps

Flat timing and the top's own run still part on the ports: flat reads
+4.9 ps of setup at SS where sign-off reads -2.5 ps on the ``llr_ready``
path. Flat timing picks its reference register from the mean over every
register of both levels, the top's run from its own netlist, where each lane
is one cell; the port paths' figures differ by that choice, which has not
been aligned.
