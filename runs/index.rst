Runs
====

One row for each run of the physical flow that decided something. Timing is
at the slow corner with ideal clocks until the clock tree is built. Overflow
is the global router's, area the placed standard cells and macros.

=====================  ==========  =========  ========  ==========  =========  ========  =========  ==========================
run                    level       stage      WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC        area (um2)
=====================  ==========  =========  ========  ==========  =========  ========  =========  ==========================
lane_synthesis         teq_lane    synthesis  n/a       n/a         n/a        n/a       n/a        7,615 to 8,301 cells only
lane_place             teq_lane    placement  +87.3     0           0.0        0         not run    12,680
lane_place (CI)        teq_lane    placement  +65.6     0           0.0        n/a       not run    12,805
top_place              osorno_teq  placement  -64.0     -111.2      -41,048    0         not run    106,276 with lanes
top_place, rst_n west  osorno_teq  placement  -1.7      -6.6        -41,043    n/a       not run    106,269 with lanes
lane_scan (4 taps)     teq_lane    placement  +65.4     0           -7.6       n/a       not run    12,298
top_scan_place         osorno_teq  placement  +3.8      0           +3.9       n/a       not run    102,917 with lanes
top_scan_place, mid    osorno_teq  placement  -34.7     -40.6       +3.6       n/a       not run    102,924 with lanes
top_cts                osorno_teq  cts        -119.3    -11,936.8   +9.3       n/a       not run    103,399 with lanes
top_cts                osorno_teq  grt        -235.8    -57,011     +7.5       0         not run    103,450 with lanes
lane_route             teq_lane    grt        +37.8     0           +10.0      0         n/a        n/a
lane_route             teq_lane    final      +55.4     0           -11.1      0         0          12,736
lane_signoff           teq_lane    sign-off   +28.0     0           -11.1      0         0          12,661
lane_eco (stopped)     teq_lane    ECO        +52.3     0           -8.7       n/a       820,255    n/a
lane_rebuild           teq_lane    sign-off   +11.1     0           +12.1      0         0          13,070
top_route, no region   osorno_teq  grt        -146.7    -8,416.4    +14.9      0         not run    n/a
top_route              osorno_teq  placement  -24.2     -27.8       +11.9      n/a       not run    n/a
top_route              osorno_teq  cts        -2.7      -5.1        +10.0      n/a       not run    n/a
top_route              osorno_teq  grt        -69.3     -644.7      +8.8       0         not run    n/a
top_route              osorno_teq  sign-off   -202.6    see record  -81.3      0         1          see record
lane_rebuild, again    teq_lane    sign-off   +11.1     0           +12.1      0         0          13,070
top_closure, A         osorno_teq  placement  -83.0     -193.3      n/a        n/a       not run    n/a
top_closure, A         osorno_teq  cts        -139.0    -649.8      +5.5       n/a       not run    n/a
top_closure, B         osorno_teq  cts        -129.0    -527.2      +9.0       n/a       not run    n/a
top_closure, B         osorno_teq  grt        -107.6    -1,331.9    +9.8       0         not run    n/a
top_closure, C         osorno_teq  grt        -8.7      -126.1      +10.0      0         not run    n/a
top_closure, ECO 1     osorno_teq  sign-off   -1.7      -1.7        -12.7      0         19,698     3,371 cells only
top_closure, ECO 2     osorno_teq  sign-off   -97.8     see record  -20.8      0         1          3,391 cells only
ECO, wires kept        osorno_teq  ECO        n/a       n/a         n/a        n/a       448,433    stopped
ECO, guides kept       osorno_teq  ECO        -209.5    n/a         -14.2      0         0          n/a
ECO, two passes        osorno_teq  sign-off   +13.5     0           +11.3      0         not run    n/a
clean start, 3afa45c   both        lane flow  n/a       n/a         n/a        n/a       not run    stopped
clean start, 998cb00   both        lane flow  n/a       n/a         n/a        n/a       not run    stopped
ECO, estimates         osorno_teq  ECO        n/a       n/a         n/a        n/a       not run    stopped
release, f330928       teq_lane    sign-off   +11.1     0           +12.1      0         0          13,070
release, f330928       osorno_teq  sign-off   -9.8      see record  -25.1      0         0          3,388 cells only
ECO, estimates again   osorno_teq  sign-off   +4.3      0           +11.6      0         not run    n/a
views limited, scr.    osorno_teq  ECO        n/a       n/a         -87.3      0         not run    stopped
clean start, a5fd011   both        top route  n/a       n/a         n/a        n/a       not run    stopped
clean, f257772         teq_lane    sign-off   +11.1     0           +12.1      0         0          13,070
clean, f257772         osorno_teq  sign-off   -2.5      -3.0        +12.6      0         0          3,442 cells only
far sinks, scratch     osorno_teq  cts        -18.7     -18.7       +9.0       n/a       not run    n/a
far sinks, scratch     osorno_teq  grt        +1.8      0           +10.0      0         not run    n/a
far sinks, scratch     osorno_teq  ECO        n/a       n/a         n/a        n/a       not run    stopped
long branches, scr.    osorno_teq  cts        +0.2      0           +9.6       n/a       not run    n/a
long branches, scr.    osorno_teq  grt        +2.6      0           +10.0      0         not run    n/a
clean, 343fdbe         teq_lane    sign-off   +11.1     0           +12.1      0         0          13,070
clean, 343fdbe         osorno_teq  cts        -6.3      -6.3        +9.7       n/a       not run    n/a
clean, 343fdbe         osorno_teq  grt        +0.2      0           +10.1      0         not run    n/a
clean, 343fdbe         osorno_teq  sign-off   -5.7      -20.9       +10.5      0         0          3,478 cells only
ECO again, a1da65d     osorno_teq  sign-off   -6.2      see record  +10.5      0         not run    n/a
setup-only pass        osorno_teq  sign-off   +9.9      0           +10.5      0         not run    n/a
clean, d074726         teq_lane    sign-off   +11.1     0           +12.1      0         0          13,070
clean, d074726         osorno_teq  cts        +2.4      0           +9.3       n/a       not run    n/a
clean, d074726         osorno_teq  grt        +0.4      0           +10.1      0         not run    n/a
clean, d074726         osorno_teq  sign-off   +6.4      0           +8.4       0         0          3,420 cells only
base_spares            teq_lane    sign-off   +7.8      0           +12.2      0         0          8,927 cells only
base_spares, margin    teq_lane    sign-off   +15.6     0           +7.0       0         not run    8,934 cells only
base_spares, placed    osorno_teq  placement  +19.0     0           -0.4       n/a       not run    n/a
base_spares, placed    osorno_teq  cts        -367.7    -6,784.4    -412.9     n/a       not run    discarded
base_spares            osorno_teq  placement  -0.9      -0.9        0.0        n/a       not run    n/a
base_spares            osorno_teq  cts        +0.1      0           +9.2       n/a       not run    n/a
base_spares            osorno_teq  grt        n/a       n/a         +10.0      0         not run    n/a
base_spares            osorno_teq  ECO        -14.6     see record  +10.0      n/a       not run    stopped
eco_trial, round 1     osorno_teq  ECO        n/a       n/a         n/a        n/a       25         108 nets, 0 cells
eco_trial, round 4     osorno_teq  ECO        n/a       n/a         n/a        n/a       8          115 nets, 0 cells
base_release, first    teq_lane    sign-off   +15.6     0           +7.0       0         0          8,934 cells only
base_release, first    osorno_teq  ECO        -46.2     n/a         -11.8      n/a       not run    stopped
base_release, second   teq_lane    sign-off   +15.6     0           +7.0       0         0          8,934 cells only
base_release, second   osorno_teq  sign-off   +11.1     0           +11.1      0         0          3,494 cells only
eco_trial, base 2.1    osorno_teq  ECO        n/a       n/a         n/a        n/a       1          stopped
eco_trial, base 2.1 b  osorno_teq  ECO        n/a       n/a         n/a        n/a       0          111 nets, 0 cells
eco_release            osorno_teq  ECO        n/a       n/a         n/a        n/a       0          121 nets, 0 cells
eco_release, first     osorno_teq  sign-off   +9.2      0           +11.1      0         0          3,494 cells only
eco_release, second    osorno_teq  sign-off   +9.2      0           +11.1      0         0          3,494 cells only
eco_release, clean     osorno_teq  sign-off   +9.2      0           +11.1      0         0          3,494 cells only
full_clean             teq_lane    sign-off   +15.6     0           +7.0       0         0          8,934 cells only
full_clean             osorno_teq  sign-off   +11.1     0           +11.1      0         0          3,494 cells only
full_clean, ECO        osorno_teq  sign-off   +9.2      0           +11.1      0         0          3,494 cells only
cts_trial, BUFx6f      teq_lane    cts        +34.9     0           +18.0      n/a       not run    clock 6.79 mW (est.)
cts_trial, no loads    teq_lane    cts        +46.2     0           +19.2      n/a       not run    clock 5.96 mW (est.)
cts_trial, x12 no ld.  teq_lane    cts        +16.1     0           +19.7      n/a       not run    clock 6.18 mW (est.)
tree alone, 1671102    teq_lane    power      not run   not run     not run    0         not run    48.78 mW
gated top, builder     osorno_teq  cts        n/a       n/a         n/a        n/a       not run    target 895 ps, 755 pads
gated top, no ins.     osorno_teq  cts        stopped   n/a         n/a        n/a       not run    target 966 ps, DPL-0036
gated top, hung gates  osorno_teq  cts        -7.5      -9.7        -26.2      n/a       not run    target 740 ps, 559 pads
gated top, hung gates  osorno_teq  grt        +0.8      0           +10.0      0         not run    n/a
gated top, hung gates  osorno_teq  ECO        -139.8    n/a         -92.0      0         not run    stopped, GRT-0703
first gated lane       teq_lane    sign-off   +32.9     0           -7.4       0         0          46.05 mW
lane, margin 35        teq_lane    cts        stopped   n/a         -2.8       n/a       not run    RSZ-0060
lane, no ins. balance  teq_lane    cts        +22.7     0           +19.6      n/a       not run    7,813 hold buffers
lane, no ins. balance  teq_lane    route      stopped   n/a         n/a        n/a       n/a        killed (memory)
lane, no ins. balance  teq_lane    sign-off   -103.3    see record  +4.8       0         0          46.22 mW
cand. top, d8a5cce     osorno_teq  ECO        -28.0     n/a         -6.6       0         not run    stopped
gated top, ECO fix     osorno_teq  ECO        -30.6     n/a         -24.2      0         not run    stopped, GRT-0703
cand. top, ECO fix     osorno_teq  ECO        +21.3     0           +13.7      0         not run    stopped at the stop
lane, gates hung       teq_lane    cts        +29.6     0           -12.2      n/a       not run    RSZ-0064, 81 hold buffers
lane, early gates pad  teq_lane    cts        +4.8      0           +19.0      n/a       not run    71 pads, 9,643 hold buffers
lane, early gates pad  teq_lane    sign-off   +17.2     0           +10.1      0         0          46.55 mW
top, padded lane       osorno_teq  cts        -25.5     -158.0      -72.8      n/a       not run    target 859 ps, 949 pads
top, padded lane       osorno_teq  grt        -11.4     n/a         +10.0      0         not run    n/a
top, padded lane       osorno_teq  ECO        +9.3      n/a         -27.0      0         not run    stopped, GRT-0703
top, ECO scratch       osorno_teq  ECO        -6.2      n/a         -21.0      0         not run    repairs passed
top, before its ECO    osorno_teq  sign-off   -1.8      see record  -37.3      0         0          200.9 mW
top, no late moves     osorno_teq  cts        -14.6     n/a         -44.3      n/a       not run    target 786 ps, 697 pads
top, no late moves     osorno_teq  ECO        -35.2     n/a         +6.8       0         not run    pass 3 stopped, RSZ-0074
top, sizing pass 3     osorno_teq  sign-off   +3.8      0           +9.6       0         0          slew on 2 pins
clean clone            teq_lane    sign-off   +17.2     0           +10.1      0         0          46.55 mW
clean clone            osorno_teq  ECO        +11.3     0           +6.3       0         not run    26 repeaters, pass 3
clean clone            osorno_teq  sign-off   +11.3     0           +9.4       0         0          200.9 mW
derated views          teq_lane    sign-off   +17.2     0           +10.1      0         0          46.55 mW
derated views          osorno_teq  ECO        +0.8      0           +9.8       0         not run    25 repeaters, pass 3
threshold swaps        osorno_teq  ECO        +6.7      0           +9.8       0         not run    28 cells swapped
swaps, patches lost    osorno_teq  sign-off   +4.8      0           +9.8       0         failed     routing, LVS failed
threshold swaps        osorno_teq  sign-off   +4.8      0           +9.8       0         0          201.05 mW
=====================  ==========  =========  ========  ==========  =========  ========  =========  ==========================

From the clock tree on, timing is propagated. The lane's sign-off row is the
worst over all four modes and three corners of sign-off's own extraction:
setup +28.0 ps in shift at SS (+55.4 ps in func, capture and bist) and hold
-11.1 ps on one ``scan_in`` path in shift at SS, which stands in
``signoff/pending``. Records: *Lane clock tree, routing and GDS* and *Lane sign-off, first whole run*.
The ECO row gives the extracted slack before the ECO and the router's
violations when it was stopped (run record *Lane ECO on the routed database, stopped*). The rebuild passed
sign-off in every mode and corner (run record *Lane rebuild and sign-off*).

The top rows from the run record *Top to GDS and its first whole sign-off run* are at the slow corner in the flow's own
SDC, where scan ports are timed at the core period with a multicycle, and
the sign-off row gives the worst of its modes (output setup in shift, hold in
func at SS) and the one routing marker left between the coefficient SRAMs.
The three ECO rows (run record *Top closure, second build*, section Third build) ran in a
scratch work area on the second build's routed database: the first was
stopped half way through its router's first pass, the second gives the
ECO's own extraction in the flow's SDC, and the third sign-off's timing
checks only (slack, clocks, electrical, routing), with 55 pins over the slew
limit. The release rows come from one ``make signoff`` from a clean
checkout of commit f330928 (run record *Top closure, second build*, section Clean checkout at
f330928); the top's worst setup is in func at SS, its hold at FF, and its
shift output misses by 3.8 ps. The two clean starts before it were stopped
in the lane's flow to take in the ECO's fixes, and the estimates run (the
ECO with placement estimates under its extraction, on the release's routed
database) was stopped in its first pass, unfinished; it ran again to the end
on the same database at commit a5fd011 (run record *Top closure, second build*, section Fourth
build), with sign-off's timing checks only. The views-limited row is a
scratch run from the release's global placement with the lane's limited
views, stopped in the ECO's second route with hold at -87.3 ps in the ECO's
own view. The last rows come from one ``make signoff`` in a clean clone,
started at a5fd011, stopped in the top's detailed route and run again at
f257772, where make kept the lane's flow and rebuilt the top from its
floorplan (section Clean checkout at f257772): the top misses setup by 2.5 ps
and the clock slew limit on one leaf. The two scratch rows after them took
that run's placement through the new tree stage (section Fifth build): the
far-sinks run also carries the flow's shift window on ``scan_out`` and was
stopped in the ECO's second route, the long-branches run was stopped after
global route. The next rows come from one ``make signoff`` in a clean clone
that took in commits 5328709 and 343fdbe before the top's first stage
(section Clean checkout at 343fdbe): the clock slew is closed, and the top
misses setup by 5.7 ps (func, capture and bist at SS) and its shift output
by 4.3 ps. The row after them is a scratch ECO on that run's detailed route with
commit a1da65d's SDC, with sign-off's timing checks only: shift output
-6.2 ps, setup -4.4 ps; the setup-only pass on its routed database (the next
row, now the ECO's third pass) passed every slack item of those checks. The last four rows
come from one ``make signoff`` in a clean clone of commit d074726 (section
Clean checkout at d074726): every check of both levels passed, the top's
worst setup is its shift output at SS and its hold at FF, and its verdict
failed only on the two stale rows of ``signoff/pending``, which were then
removed; ``--record`` and ``--release`` ran on the same build. RTL freeze is
declared at commit 1a1bcd0. Mutant survivors are in
the run record *Mutants at the top*.

The ``base_spares`` rows are the first builds of the 2.1 base with spare cells
(run record *Base with spare cells, first builds*), in the working tree at 2765b39. The lane's sign-off
failed only electrical (max slew 336.7 ps at FF); the ``margin`` row is its
rebuild with a 20% slew margin, on which only placement, electrical, slack
and routing were run, all passing. The top's rows marked
"placed" ran on the placed lane's views, which have no clock tree, and the
tree built on them was discarded; the rows after them use the routed lane's
views. The grt row's hold is the flow's after its own repair, and the ECO
row's figures are the ECO's after its first data pass and reroute, in the
flow's view; the run was stopped in its second pass.

The ``eco_trial`` rows are trials of the metal-only ECO script on the first
2.1 top's routed database (run record *Metal-only ECO, trials on the first 2.1 top*), not on a release base. DRC is
the router's own check on the spliced database, which found the same 25
corner-to-corner violations as sign-off's routing check and DRC after round
1; round 4 is the trial that also routed M2 neighbours again.

The ``base_release`` rows come from the first clean-checkout ``make signoff``
of release 2.1's commit 241fc5c (run record *Release 2.1 clean runs*): the lane signed off,
with ``--release``; the top's row gives the flow's view before its post-route
ECO, in which a machine stop ended the run. The ``second`` rows come from the
second clean run of the same commit: the lane signed off, with
``--release``; the top passed every check but record, which the spares put
outside release 2.0's row (its setup row gives the shift output at SS, its
hold FF). The last two rows are the ECO on that top (run record *Metal-only ECO, trials on the first 2.1 top*,
section On the release base): the first try stopped on the one short that
the router left, and the second ended its rounds with no violation on a
routed net in the router's own check (DRC column), 108 touched nets and
three base nets routed again.

The ``eco_release`` rows are the second netlist patch on the same base
(run record *Metal-only ECO on the 2.1 release base, second netlist patch*): its layout ended its two rounds with no violation on
a routed net and no base net routed again; the first sign-off failed only
the RTL comparison (13 spare flops held as placeholders in the patched RTL),
the lane's level check (no lane run in that build folder) and record (no
row yet); the second, with the RTL patch that places the registers in those
flops, passed (SIGNOFF PASS, 30 checks) and wrote the ECO's row. Setup is
the worst of all modes (shift at SS), hold at FF; both are the base's paths.
The ``clean`` row is ``make eco-signoff`` from a fresh clone of 6eff99e on
the same base, whose sign-off and ``--release`` passed with the same
figures.

The ``full_clean`` rows are one ``make signoff`` from a clean checkout of
5f481e2 with an empty build folder, which built the base at both levels and
then the ECO on it (run record *Metal-only ECO on the 2.1 release base,
second netlist patch*, section Base and ECO in one clean run). Every
figure equals the ``base_release, second`` and ``eco_release, clean`` runs.

The ``cts_trial`` rows are the lane's tree built three ways from release
2.2's placed lane, timing and clock power at the placement estimate; the
``tree alone`` row is a full lane build with the chosen setting, on which
only sign-off's power check ran. The ``gated top`` rows are the first top
with clock gates, placed with release 2.2's lane views at 9f21839 and its
tree built three ways; the last two rows carry the chosen one through the
tree's finish and global route. All are in the run record *Power recovery*.

The gated top's ECO row is its first post-route ECO on release 2.2's lane
views, whose balancing removed 271 pads from the ungated leaves and left the
gated registers late; its repair then stopped with ``GRT-0703``. The
``first gated lane`` row is the lane's sign-off at d8a5cce; the next three
are its tree trials and the rebuild whose detailed route the kernel ended
when a second route and a top ECO ran beside it (47 GB); that rebuild, run
again alone, missed its shift output and port skew (setup column: shift
output at SS). The candidate top
row is the gated top on the first gated lane's views, stopped in its ECO
once the trial showed the ECO's fault. The last row is the trial's ECO
again with gated registers in its balancing, after its clock pass, stopped
by the same ``GRT-0703`` in its setup repair; the candidate top's ECO with
the same fix passed that repair, and its row gives the flow's view after
its second pass, where the session ended. All are in the run record *Power
recovery*.

The ``lane, gates hung`` row is the lane with its gates taken off the tree
builder's macro tree and hung ahead of the nearest leaf, as at the top, after
its first repair; the ``early gates pad`` rows keep the builder's balancing
and pad the gates whose banks came early, through the tree step and the
lane's sign-off (setup column: the shift output at SS, the worst setup
figure). The last two rows are the top on that lane's views, after its tree
step and global route. All are in the run record *Power recovery*, section
Early gates padded.

The ``no late moves`` rows are the top rebuilt from its placement with the
tree step of 7f0332f, after its tree step and after its ECO's second pass,
whose third pass then stopped; the ``sizing pass 3`` row is its sign-off
with the third pass of 7b1fabc. The ``clean clone`` rows are the build from a
clean clone, the top's ECO with the third pass of 2d04b78 (flow's view after
its route). All are in the run record *Power recovery*, section Top ECO's
third pass.

The ``derated views`` rows are one clean clone of af03e90, whose lane views
carry derated setup and hold values and a 100 ps input transition limit,
the top built with the flow of e372ac0 (flow's view after its ECO's third
pass). The ``threshold swaps`` ECO row is the flow's view after the swap
stage; its first sign-off failed routing, DRC and LVS since the stage's
database lost the router's patches, and the last row is its sign-off after
the stage ran again with the flow of 180952b (setup column: the worst of
func, capture and bist at SS; the lane's: the shift output at SS). All are
in the run record *Derated lane views and threshold swaps*.
