Derated lane views and threshold swaps
======================================

Flat timing of release 3.0's first clean build (run record *Power
recovery*, section Top ECO's third pass) missed setup at SS by 53.7 ps into
lane 0's credit counter, where the top's sign-off read the path as met
through the lane's timing view (design review row J5). This record covers
the lane views that close that gap, the top built on them, the stage that
closed the top's last setup miss, and the sign-off of both levels in one
clean clone.

Derated views
-------------

``write_timing_model`` gives each lane input a scalar setup and hold value,
taken with no timing derate and at the transition that the SDC sets on the
pin, none for a view. The top's derates act on the view's delay arcs but not
on those values, and a slow top wire costs more inside the lane than the
value allows. From af03e90 on (``flow/view_checks.tcl``,
``flow/view_limits.tcl``):

- each setup value is moved by the lane's own nominal slack at no input
  transition less its derated slack at 100 ps, each hold value by its
  nominal less its derated slack at no transition;
- each input pin of the view carries ``max_transition 100``, so the top's
  repair must meet that limit and sign-off checks it at the top.

The lane's views for the top (``teq_lane_slow.lib`` and the other two
corners, each written in a session of its own) moved 262 setup and hold
groups each, by at most 62.6 ps at SS, 51.0 ps at TT and 40.5 ps at FF.

Clean checkout at af03e90
-------------------------

``make signoff`` from a clean checkout of af03e90 failed the top's setup at
SS in func, capture and bist mode: -5.078 ps from ``smp_tdata[12]`` to
``u_distributor/capture_entry[12]``, 5 of 8,832 endpoints, 9.1 ps in all.
The top's third ECO pass closes setup in the flow's own extraction with
little margin (+0.8 ps in the build below), and sign-off's extraction can
read a path some ps slower than the flow's.

Threshold swaps
---------------

e372ac0 adds a last stage to the routed top's ECO
(``flow/osorno_teq/eco_vt.tcl``, procedures in ``eco_vt_swap.tcl``): each
round takes the endpoints whose setup slack is under
``ECO_VT_SETUP_MARGIN`` (10 ps), and on each one's worst path swaps the
slowest cell that has a faster flavour of the same footprint (RVT to LVT,
LVT to SLVT), skipping registers and clock gates, drivers of clock nets,
``dont_touch`` cells and flavours that ``DONT_USE_CELLS`` bars. A swap that
takes the worst hold below the lower of ``ECO_VT_HOLD_FLOOR`` (10 ps) and
the worst hold before the first swap is undone, and that cell is not tried
again. No wire moves, so the stage needs no route; it stops after a round
that swaps nothing, or after ``ECO_VT_MAX_ROUNDS`` (20). ``make flow-vt-swap-test`` checks the
procedures on a made case.

All the runs below are one clean clone of af03e90 at eight threads: the
lane built at af03e90, and the top with the flow of e372ac0, which the
clone took before the top's first stage. In the flow's view after the
ECO's third pass (sizing, 20 cells resized and 25 repeaters) the top read
setup +0.8 ps and hold +9.8 ps. The stage then ran three rounds:

=====  =========================  =========  ========
round  endpoints under 10 ps      setup      hold
=====  =========================  =========  ========
0      27                         +0.8 ps    +9.8 ps
1      3                          +6.2 ps    +9.8 ps
2      1                          +6.7 ps    +9.8 ps
=====  =========================  =========  ========

It swapped 28 cells: three sample-input buffers (``input367`` to
``input369``, BUFx2 LVT to SLVT), 23 hold buffers (BUFx2 RVT to LVT), one
AO33x2 of the distributor (LVT to SLVT) and one OR3x1 (RVT to LVT). The
endpoint left under the margin is lane 0's ``llr_ready`` input at
+6.7 ps, whose path holds SLVT cells only.

The first stage read its extraction in the session that then wrote the
database, and the database lost the detailed router's patches: the top's
sign-off failed routing (17,308 M2 minimum-area markers and more on M3 to
M5), DRC and LVS (7 wires of the database missing from the GDS), with the
timing of the run below. 180952b writes that extraction in a session of its
own (``eco_vt_extract.tcl``), and the stage ran again from the ECO's
routed database with the same swaps.

Sign-off
--------

Both levels gave **SIGNOFF PASS**: the lane 28 checks, the top 29, the rest
not applicable. Each figure below is the worst of every mode at the corner
named. The top's ``--record`` run at 10463cb on the same build gave SIGNOFF
PASS again with the same figures (28 checks, record not applicable since it
wrote them) and wrote them to ``runs/signoff.csv``.

=============================  ===============  ===================  ==================================
figure                         limit            lane                 top
=============================  ===============  ===================  ==================================
setup                          0 ps             +19.9 ps (func, SS)  +4.8 ps (func, capture, bist, SS)
shift output setup             0 ps             +17.2 ps (SS)        +124.1 ps (SS)
hold                           0 ps             +10.1 ps (FF)        +9.8 ps (FF)
clock slew at TT               60 ps            51.1 ps              37.1 ps
port skew, func                44.45 ps         15.1 ps (SS)         32.7 ps (FF)
slew at the lanes' inputs      100 ps           n/a                  77.3 ps (``u_lane0/seg_valid``, SS)
static IR drop                 0.8%, 1.6%       0.43%                1.38%
power at TT, pass 2            47.3, 208.2 mW   46.55 mW             201.05 mW
=============================  ===============  ===================  ==================================

The top's worst setup is ``smp_tdata[43]`` to
``u_distributor/capture_entry[43]``; ``smp_tdata[12]``'s path is no longer
among the worst. The lane's netlist and figures equal those of the run
record *Power recovery*, section Top ECO's third pass.

After sign-off
--------------

The rest of ``make signoff`` ran on the same build in its order:

- floorplan checks of both levels and the SLVT share (lane 23.9%, top
  13.6%, 3,081 of 22,634 cells) pass;
- on the final netlists the scan shift simulation passes through the
  lane's 16 chains and the top's 72, the BIST simulation reads 0000 and,
  with lane 2's statistics SRAM faulted, 0100, within 3,127 clk cycles, and
  the four-state reset check passes on the RTL and the netlists;
- flat timing (``make verify-sta`` with sign-off's extractions) passes:
  setup +4.8 ps and hold +23.0 ps at SS, hold +11.3 ps at FF. Through the
  lane edges the worst setup at SS is +34.6 ps into lane 0's credit counter
  (earlier -53.7 ps) and the worst hold at FF +12.1 ps;
- ``make views`` stopped twice. The BIST and TAP sheet looked for an
  ``assign result`` that the RTL no longer has; 5080b9a reads
  MBIST_RESULT's layout from its capture. The top's Liberty views then
  stopped on ``scan_en``, whose checks refer to both clk and ring_clk, and
  on ``trst_n``, which has a check on tck's falling edge and groups with a
  rise constraint alone. 10463cb corrects each group against the endpoints
  of its own clock and clock edge; the lane's views for the top and its
  hand-off views came out byte-identical to those of the earlier code, so
  the top built on them stands. ``make views`` at 10463cb on this build
  passes: all 736 groups of each top view corrected (at most 96.4 ps at
  SS, ``scan_in[71]``'s setup against clk), every SDC read back alone;
- the base fingerprint was made.

Open
----

- ``signoff run --release`` was not run at either level, so release 3.0 is
  not released.
- 2,650 HB4xp67 hold buffers stand in the top's netlist (none in the
  lane's), although ``DONT_USE_CELLS`` bars ``*xp*`` cells in every stage
  that sets it; sign-off passes with them. Which repair step picks them,
  and why, was not examined.
