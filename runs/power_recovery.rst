Power recovery
==============

Release 3.0 must draw at least 5% less than release 2.2 at TT in pass 2:
at most 47.3 mW a lane and 208.2 mW at the top, the four lanes included.
The breakdown of the 2.2 base (run record *Power breakdown of the 2.2
base*) put the recoverable power in three places: registers that hold their
value through the window but are clocked every cycle (4.0 mW a lane, 6.1 mW
at the top, clock pins and leaf buffers together), the clock tree's own
buffers and dummy loads, and, much less, SLVT cells with slack. The SRAMs
(12.5 mW a lane) are fixed. This record covers the trials that decided the
flow's part; each build that followed has its own section.

Clock tree of the lane
----------------------

The lane's tree drove its 322 leaf clusters of about 20 registers with
BUFx12f and added 377 dummy loads. We ran the builder and the post-tree
repair three times from release 2.2's placed lane (commit 5f481e2's clean
run), four threads each, and read each tree at the placement estimate with
``report_power`` (default activity, so only the Clock row compares).

::

   make -f $FLOW_HOME/Makefile ... WORK_HOME=TRIAL CTS_ARGS='...' do-4_1_cts

================================  ======  =====  ========  ==========  =========  ========
trial                             leaves  dummy  clock mW  setup skew  WNS (ps)   hold (ps)
================================  ======  =====  ========  ==========  =========  ========
release 2.2 (BUFx12f leaves)      333     377    7.05      192.4       +14.2      +19.8
BUFx6f leaves                     536     546    6.79      190.2       +34.9      +18.0
BUFx6f leaves, no dummy loads     536     0      5.96      186.2       +46.2      +19.2
BUFx12f leaves, no dummy loads    333     0      6.18      187.3       +16.1      +19.7
================================  ======  =====  ========  ==========  =========  ========

The dummy loads alone cost about 0.85 mW: their own internal power and the
switching of their input capacitance on every leaf net. A smaller leaf
buffer saves a little more, because the builder then forms smaller clusters
that need no more wire. The lane's flow now builds its tree with BUFx6f
leaves and no dummy loads (``CTS_ARGS`` in the lane's configuration); a
full build with this setting alone is in the section Lane build with the
clock tree alone.

We also ran ``repair_timing -recover_power 100`` on the third trial's tree.
After 6,700 resizes in about eight minutes it had reduced cell area by 0.2%
and was still running, so we stopped it; its power saving was not measured,
and the lever is not used.

Lane build with the clock tree alone
------------------------------------

The lane was built from synthesis to GDS at commit 1671102, whose RTL is
release 2.2's and whose only change is the tree setting above, with four
threads (``make lane-synth lane-place lane-final``), and sign-off's power
check alone was run on it (``signoff run signoff/teq_lane.toml --only
power``), followed by ``make power-breakdown``. Timing and the other checks
were not run on this build.

======================================  ===========  ===================
group (mW, TT, pass 2)                  release 2.2  tree setting alone
======================================  ===========  ===================
clock tree buffers, inverters, loads    6.544        5.486
clock gates                             0.020        0.020
register clock pins                     8.063        8.069
register data                           4.559        4.559
combinational                           18.141       18.143
SRAMs, with ``power.macro_mw``          12.500       12.500
total                                   49.828       48.777
======================================  ===========  ===================

The tree setting saves 1.05 mW, all of it in the clock tree (876 cells
against 1,008 with the dummy loads), and no unit other than the tree moves
by more than 0.01 mW.

Clock gates at the top
----------------------

The top had no clock gate, and its tree hook pads every early leaf and each
lane's clock pin to the latest leaf (671 pads in release 2.2, target
667.2 ps at SS). Thirty-nine gates went into the top's RTL. The first gated
top was placed with release 2.2's lane views at commit 9f21839 and its tree
built four ways:

=============================================  ============  ======  ==============================
tree                                           leaf target   pads    gated registers
=============================================  ============  ======  ==============================
builder's defaults                             895.0 ps      755     886 to 902 ps
builder with ``-no_insertion_delay``           966.4 ps      1,536   1,134 to 1,296 ps
gates off the builder's tree, hung after it    739.8 ps      559     728 to 749 ps, three at 804
                                                                     to 824 ps
=============================================  ============  ======  ==============================

The builder counts a clock gate as a macro sink beside the four lanes:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 43 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 975 sinks.
   [INFO CTS-0036]  inserted 116 delay buffers

Its insertion balancing then delays the whole register tree to the gates'
own trees, which raised the target by 228 ps. Without that balancing the
gates came last on the lanes' tree, and one of its buffers landed on lane 0,
where legalisation found no site (``DPL-0036``). The gates therefore leave
the tree before the builder runs (``pre_cts.tcl``), and after it each one
takes its clock from the input of the nearest register leaf driver, a
stage ahead of the leaves. A second ``clock_tree_synthesis`` for the gates'
own nets stops in the same session with ``CTS-0065`` and crashes in its
dummy-load step (``placeDummyCell``), so it runs in a session of its own
(``clock_finish.tcl``, make step ``4_2_clock_finish``) with no dummy loads,
followed by the tree's finish and the first repair as before. A gate whose
registers still come more than half a pad stage late moves one tree stage
up, at most three times.

With the gates hung ahead of the leaves, the gated registers sat between
527 and 793 ps and the ungated leaves between 474 and 697 ps before the
balancing. The coefficient loader's stage and read registers (1,024 flops
behind three gates at the west end) stayed 64 to 84 ps after the target,
since the tree reaches the west end through a chain of repair buffers and
moving up that chain gains little. After the first repair the trial read
setup -7.5 ps and hold -26.2 ps (``u_distributor/capture_valid``, a port
register), where release 2.2's tree step read +1.0 and +7.2 ps.

First gated lane
----------------

The lane with its 57 clock gates and the tree setting (BUFx6f leaves, no
dummy loads) was built from a worktree of d8a5cce with eight threads
(``make lane-synth lane-place lane-final lane-views lane-chains``, 54
minutes) and signed off with ``--record`` (six threads, 18 minutes):

::

   SIGNOFF FAIL teq_lane (not signed off): 24 passed; failed: slack, clocks, goals, record
   power_mw=46.051 setup_slack_ns=0.032855 hold_slack_ns=-0.007422 synth_cells=55706

Goals and record failed only on their own rows of ``tb/pending``, under
which nothing failed any more: the power goal passed (46.05 mW against
47.3) and record wrote its figures. Two real misses remained:

- Hold at TT (-1.5 ps) and FF (-7.4 ps) on one scan path, from a gated
  statistics-FIFO slot to an ungated CORDIC register
  (``u_stats_fifo/g_slot[3].value[23]`` QN to ``u_cordic/x[2][13]`` SI),
  where the flow's global route had left +20.0 ps. The gated banks come off
  the builder's macro tree and are clocked up to 50 ps ahead of the ungated
  leaves, which sit behind 20 delay buffers of insertion balancing.
- Clock slew at TT of 65.1 ps against 60 on two spare flops of group 10,
  far from their BUFx6f leaf (release 2.2's worst was 42.3 ps with BUFx12f
  leaves).

The hold miss comes from the tree, not from repair. The builder counts
each clock gate as a macro sink, and its insertion balancing put 20 delay
buffers ahead of the register tree (9 in release 2.2), so the gated banks,
reached through the macro tree, are clocked up to 50 ps ahead of the
ungated leaves: the failing path launches at 136 ps and captures at 186 ps
at FF. Two tree trials from the same placement at b1c761f's settings
(BUFx12f leaves, no dummy loads), six threads:

=========================================  ============  =========  ========
tree step                                  hold buffers  WNS (ps)   hold (ps)
=========================================  ============  =========  ========
first gated lane (BUFx6f leaves)           10,139        +13.7      +15.4
hold margin 35 ps                          11,381        stopped    -2.8
no insertion balancing, margin 20 ps       7,813         +22.7      +19.6
=========================================  ============  =========  ========

With a margin of 35 ps, repair stopped on its buffer limit (``RSZ-0060 Max
buffer count reached``) at a spare flop's SI. Without the insertion
balancing the gated and ungated registers are clocked together, and the
tree needs fewer hold buffers than release 2.2's. The lane's flow now
builds its tree so (``-no_insertion_delay``), with BUFx12f leaves and no
dummy loads, and keeps its 20 ps margin.

==================================  ===========  ================
group (mW, TT, pass 2)              release 2.2  first gated lane
==================================  ===========  ================
clock tree, gates and dummy loads   6.564        4.380
register clock pins                 8.063        6.137
register data                       4.559        4.614
combinational                       18.141       18.421
SRAMs, with ``power.macro_mw``      12.500       12.499
total                               49.828       46.051
==================================  ===========  ================

By unit, the sample buffer fell from 9.81 to 8.53 mW, the statistics FIFO
from 4.75 to 4.36 and the soft mapper from 0.37 to 0.03 mW; the clock tree
from 6.17 to 4.35 mW. The FFE rose from 5.33 to 5.76 mW and the hold
buffers from 0.70 to 0.68 mW are about level. Held registers not behind a
gate fell from 1,846 (4.04 mW) to 755 (1.63 mW); 1,742 held registers are
now behind a gate. SLVT cells rose from 14,834 to 15,166 (23.4% of the
lane's logic cells, against the specification's 32%).

Lane without insertion balancing
--------------------------------

The lane was rebuilt at b1c761f (BUFx12f leaves, no dummy loads, no
insertion balancing, hold margin 20 ps) from its placement, six threads,
and signed off with ``--record`` on twelve threads:

::

   SIGNOFF FAIL teq_lane (not signed off): 24 passed; failed: slack, clocks, goals, record
   power_mw=46.216 setup_slack_ns=-0.10328 hold_slack_ns=0.004836
   output_setup/shift/SS -0.10328 ns, scan_lockup_14/Q to scan_out[14]; 3 of 55 endpoints miss
   port_skew/func/SS/clk 0.052329 ns (at most 0.04445), u_lane_ctrl/credits[6]$_SDFF_PN0_/CLK
     at 0.1803, mean 0.2326; 31 of 173 port registers over

Hold (+4.8 ps) and clock slew (45.1 ps at TT) now pass, and power stays
under the goal (46.22 mW: clock tree 4.43, register clock pins 6.14,
combinational 18.51 mW with 7,942 hold buffers). Without the insertion
balancing, though, the registers reached through the macro tree (the gated
banks and the lockup latches' leaves) and the ungated leaves spread by
52 ps at SS around their mean, past the 44.45 ps that the port registers
must keep, and the shift output through lane chain 14's lockup latch misses
its budget by 103 ps. So neither of the builder's two balancing choices
serves a lane with gates: with it, the gated banks are early; without it,
the ungated port registers scatter. The lane needs its gates off the
builder's macro tree and hung on the register tree, as the top's are, which
this session did not reach. ``runs/signoff.csv`` keeps release 2.2's rows,
since neither gated lane passed.

Gated top after routing
-----------------------

The gated top of the tree trials (release 2.2's lane views, commit
9f21839's RTL with the hung gates) was taken on through detailed route and
the top's post-route ECO with four threads (``make top-grt top-eco``).
Global route closed in the flow's view (setup +0.8 ps, hold +10.0 ps, no
overflow). The ECO's first step balances the leaves again on the routed
wires, from the natural arrival of the leaves without pads and of the
lanes; gated registers did not count, as in the tree step:

::

   worst slack max -62.8
   worst slack min -18.2
   Leaf balancing on routed wires: stage 19.4 ps, target 602.2 ps
   Leaf balancing: 0 pads added, 271 removed
   ...
   worst slack max -139.8
   worst slack min -92.0
    724.1 source latency u_apr_splitter/lane_data[44]$_DFF_P_/CLK ^
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

On the routed wires the ungated leaves came 138 ps earlier than the tree
step's estimate (602 against 740 ps), while the gated registers stayed near
724 ps, so removing the leaves' pads left them up to 120 ps late, and the
ECO's setup repair then stopped with ``GRT-0703``. The ECO now counts each
gate's registers towards its target with the pads ahead of the gate taken
off, as it counts a lane, and pads or unpads the gate like a leaf. On the
same routed trial that set the target to 791.8 ps and added 444 pads, and
after the ECO's clock pass the trial read setup -30.6 ps and hold -24.2 ps,
where release 2.2's ECO read -30.6 and -22.0 ps at the same point. Its
setup repair then stopped again with ``GRT-0703`` (worst endpoint
``scan_out[49]``, -30.6 ps), as the first try had at ``llr_last[2]``;
release 2.2's ECO ran the same repair without it. The cause was not found
in this session: the nets that the gates' own tree session made and the
clock pads added ahead of the gates are the first suspects, since they are
what the gated top adds to the ECO's input. The gated top is therefore not
yet built to sign-off.

The candidate top at d8a5cce (the first gated lane's views, eight threads)
reached the ECO at -28.0 ps of setup and -6.6 ps of hold before it, removed
226 pads against a target of 672.6 ps in the same way, and was stopped
there. Its ECO was then run again from the same routed database with the
corrected balancing (twelve threads): target 828.8 ps, 359 pads added,
setup +18.7 ps and hold -47.0 ps after the clock pass, and after the second
pass's repairs setup +21.3 ps and hold +13.7 ps in the flow's view (23 hold
buffers; ``RSZ-0064`` for the 15 ps margin), with no ``GRT-0703``. The
session ended during that pass's detailed route, so the candidate top has
no final database and no sign-off; its pads put the top's clock latency
about 200 ps above release 2.2's (target 828.8 against 624.3 ps on the
routed wires). A rebuild of the lane ran beside it and the trial's ECO; its
detailed route (19 GB) was ended by the kernel when the three together
passed the machine's 47 GB, and it was started again alone with the trial.


Early gates padded
------------------

The lane was placed again (RTL of d6786e3, eight threads) and its tree built
two ways from the same placement. First the lane's 57 gates left the builder's
tree and were hung ahead of the nearest leaf driver, with their own trees built
in a second session, as the top's are. The gated banks then came 20 to 90 ps
after the latest ungated leaf (286.0 ps), because a large bank (an LLR FIFO
entry, 128 flops) sits two buffer levels below its gate. Moving a late gate a
stage up did not help: 34 of the FIFO's gates landed on the input of one
level-5 buffer, whose other leaves then came 72 ps later (latest leaf 358.2
ps), and the first repair left hold at -12.2 ps (``RSZ-0064``, 6,816
endpoints, 81 buffers).

A scratch tree with the builder's own balancing, no dummy loads and BUFx12f
leaves gave, before any repair:

::

   TRIAL ungated leaves 246: 314.2 .. 352.0 median 333.0
   TRIAL gated banks 57: 291.5 .. 344.7 median 313.2
   [INFO CTS-0036]  inserted 20 delay buffers

``-balance_levels`` gave the same tree to the picosecond. The builder's
estimate of the tree below a gate is short, so the gated banks come early,
which is the hold miss of the first gated lane. The tree hook therefore keeps
the builder's balancing and pads each early gate: a chain of BUFx2 buffers
ahead of its clock pin, one per stage (23.4 ps measured) of lateness against
the ungated leaves' median. The first round added 71 pads and the second
none; the gated banks then sat from 323.2 to 355.9 ps, and the first repair
reached setup +4.8 ps and hold +19.0 ps with its 20 ps margin (9,643 hold
buffers, against 10,139 on the first gated lane).

The routed lane signed off with ``--record`` on six threads in 18 minutes:

==============================  ==========  ==================  ==============
figure                          limit       first gated lane    this lane
==============================  ==========  ==================  ==============
setup, func at SS               0 ps        +32.9 ps            +19.9 ps
shift output at SS              0 ps        +49.7 ps            +17.2 ps
hold at FF                      0 ps        -7.4 ps             +10.1 ps
port skew at SS                 44.45 ps    18.2 ps             15.1 ps
clock slew at TT                60 ps       65.1 ps (BUFx6f)    51.1 ps
power at TT, pass 2             47.3 mW     46.05 mW            46.55 mW
==============================  ==========  ==================  ==============

Every timing and clock check passed. The run failed on the design check's
tool switches (the statistics FIFO kept a flop for its checks in an
``ifndef SYNTHESIS`` block with no assertion, since mended) and on the
pending rows of the two tree misses, which nothing failed under any more.

The top was then placed and its tree built on this lane's views (slow view
insertion 280.0 ps). Its late-gate step moved the coefficient loader's three
gates, whose 1,024 flops lie at the west end, ahead of the repair buffers
that carry the tree there, and the leaves behind those buffers came later
(753.2 to 825.5 ps) while the gates gained about 9 ps, so the leaf target
rose to 859.1 ps (949 pads). The first repair left setup -25.5 ps, and hold
-72.8 ps on scan-enable pins of the loader's staged quarters, which sign-off
holds by case analysis. Global route reached setup -11.4 ps and hold
+10.0 ps with no overflow.

Top on the padded lane's views
------------------------------

The top was built on the padded lane's views with the flow of 818c10c
(eight threads). Its post-route ECO reached setup +9.3 ps and hold -27.0 ps
after the clock pass (target 824.9 ps on the routed wires, 37 pads added and
23 removed), then stopped in the second pass's setup repair:

::

   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Legalizing the split buffers and routing their nets first (db6d8b3) stopped
at the same place. A scratch copy whose second pass ran its repairs without
the incremental global route (6cceb6b) passed them: setup +22.5 ps, hold
+14.2 ps against the 15 ps margin, 552 hold buffers. After that pass's route
and its third pass, the flow read setup -6.2 ps and hold -21.0 ps, so the
ECO's margins need another look on a rebuild.

The database signed off is the detailed route before the ECO, finished by the
flow (six threads) so that the top's figures could be read. Sign-off failed
on slack, clocks and electrical, and on the power goal's pending row, which
nothing failed under:

===========================  =========  ==========================================
figure                       limit      top before its ECO
===========================  =========  ==========================================
power at TT, pass 2          208.2 mW   200.9 mW (release 2.2: 219.2 mW)
setup, func at SS            0 ps       -1.8 ps, one endpoint (coef_data[63])
hold at FF                   0 ps       -23.9 ps, 108 endpoints
hold in shift at FF          0 ps       -37.3 ps on scan_en pins, 346 endpoints
clock slew at TT             60 ps      69.1 ps on one loader flop
signal slew at SS            320 ps     439 ps on the loader's gate clock pins
===========================  =========  ==========================================

The last two come from the tree step's late-gate moves, removed at 7f0332f.
Every other check passed, among them IR drop, DRC, LVS, equivalence,
crossings with the new status handshake, bench, coverage and mutants. On
the final netlists the scan shift simulation passed through all 72 chains
and the BIST simulation read a fail vector of 0000 and, with lane 2's
statistics SRAM faulted, 0100; the four-state reset check passed. The
padded lane with its 46.55 mW counts four times in the top's figure.

``runs/osorno_teq_route_3_0.png`` draws this database (``flow/picture.tcl``).

Top ECO's third pass
--------------------

The top was built again from its placement, with the tree step of 7f0332f
(no late-gate moves) and the ECO of 287fb1d, on the padded lane's views and
at eight threads. The tree step reached the trial's figures exactly (target
786.2 ps, 697 pads, first repair -14.6 ps and hold -44.3 ps); global routing
had no overflow and the detailed route no violation. In the flow's view the
detailed route read +12.2 ps of setup and -20.4 ps of hold, and the ECO went
on as follows:

==========================  =========  ========  ===========================================
ECO step                    setup      hold      what it did
==========================  =========  ========  ===========================================
clock pass, routed          -1.3 ps    -30.7 ps  target 801.9 ps, 249 pads added, none removed
second pass, repairs        +20.6 ps   +15.0 ps  829 hold buffers, 3 split buffers
second pass, routed         -35.2 ps   +6.8 ps   new global route of every net
third pass (287fb1d)        -2.3 ps    +15.0 ps  then stopped in its slew repair
==========================  =========  ========  ===========================================

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_apr_splitter/g_lane\[2\].field\[6\]$_DFF_P_/QN' and net 'u_apr_splitter/_134_' ...

The second pass's route took 56 ps of setup from the path from the LLR
merger's ``lane_ready`` to lane 0's ``llr_ready``, a net that crosses most of
the die behind two placement buffers (137.7 ps on the second). Its setup
repair, which could also buffer, read +4.8 ps to its own estimates and
-2.3 ps once the new nets were estimated again.

The third pass now runs in a stage of its own from the second pass's
database (7b1fabc), so it restarts without the first two, and repairs setup
by sizing and threshold swaps only, which leaves every net as routed. On the
same database that repair resized 34 cells (+5.2 ps), hold took 40 buffers
(+15.0 ps), and after the route the flow read +3.8 ps and +7.1 ps: the route
took 1.4 ps of setup, against 16.7 ps on the older top's third pass. The
sign-off of that database passed every slack item (setup +3.8 ps in func at
SS, hold +9.6 ps, shift setup +90.9 ps), the clocks (clock
slew 41.6 ps, port skew 41.0 ps against 44.45), DRC, LVS, IR drop (1.02%)
and the rest, but failed signal slew on lane 2's ``scan_in[6]`` and
``scan_in[3]`` (349 and 338 ps at SS against 320), which no pass repaired
any more, and its levels check, because its lane layout came from an
earlier build of the same lane than the one whose sign-off it read.

So the third pass first gives each net narrower than the split fanout whose
extracted load slew is over 256 ps a BUFx4f halfway between its driver and
its loads (2d04b78): 26 nets, among them lane 2's two scan inputs (338.3
and 349.1 ps on the second pass's extraction) and ``spine_seg_data[23]``.
With them the sizing repair read +21.8 ps (14 cells), hold took 43 buffers,
and after the route the flow read +11.3 ps and +6.3 ps.

That flow ran from a clean clone: ``make signoff`` at b91f8aa, with the
commits up to 287fb1d pulled before its top began (they change only the
top's ECO and plan). Its lane came out identical to the earlier build's
netlist and passed sign-off (28 checks). Its third pass stopped with the
same ``RSZ-0074``; the clone then took 2d04b78, its second pass's database
was kept as ``5_2_route_data.odb`` (the first two passes' commands are
unchanged, their procedures moved to ``eco_common.tcl``), and
``make top-eco top-final`` and the steps of ``make signoff`` after the
top's build ran by hand in its order.

The top's sign-off gave **SIGNOFF PASS** (28 checks passed, the rest not
applicable), and its figures went to ``runs/signoff.csv`` with ``--record``:

===========================  =========  ==================================
figure                       limit      clean clone's top
===========================  =========  ==================================
power at TT, pass 2          208.2 mW   200.9 mW (release 2.2: 219.2 mW)
setup at SS, func            0 ps       +11.3 ps (capture and BIST alike)
setup at SS, shift           0 ps       +82.6 ps
hold at FF, every mode       0 ps       +9.4 ps
clock slew at TT             60 ps      43.1 ps
port skew, func              44.45 ps   25.3 ps (FF)
static IR drop               1.6%       1.38%
DRC                          0          0 (744,100 markers in stock rules)
===========================  =========  ==================================

On the final netlists the scan shift
simulation passed through the lane's 16 chains and the top's 72, the BIST
simulation read 0000 and, with lane 2's statistics SRAM faulted, 0100, and
the four-state reset check passed; the floorplan, chain and SLVT checks
passed (lane 23.9%, top 13.6%). Flat timing failed, as below. The views and
the base fingerprint of ``make signoff`` were not made, since the target
stops at that failure, and ``--release`` was not run.
``runs/osorno_teq_final_3_0.png`` draws this top (``make
top-final-picture``, whose ``runs/osorno_teq_final.png`` it copies).

Flat timing
~~~~~~~~~~~

``make verify-sta`` (the lanes and the top flat, with sign-off's
extractions) read -61.4 ps of setup at SS on the sizing-only top, and
-53.7 ps on the clean clone's top, from the merger's ``lane_ready`` to lane
0's credit counter (``u_lane_ctrl/credit_ok``), and -19.6 ps on the same
path into lane 3, where the top's sign-off reads these paths as met through
the lane's view. On the sizing-only top:

::

   place4574/Y (BUFx12f_ASAP7_75t_SL)      111.1  1084.4 v
   u_lane0/hold6765/Y (BUFx2_ASAP7_75t_R)  103.0  1187.3 v
   ...
   slack (VIOLATED)                               -61.4

The lane's views are written with no driver on their inputs, so their setup
and hold constraints are scalars taken at an ideal input transition
(``llr_ready``: setup 174.0 ps rising and 191.5 ps falling at SS). At the
top, that pin is reached with about 120 ps of slew, and the lane's first
cell (its hold buffer) then takes 103 ps where the view allows for far
less. Hold flat passed (+9.4 and +7.3 ps at FF). The fix belongs in the views
(constraints written at the input transition the top gives, or a limit on
it that the top repairs to) and needs the top built again; the run record
*Derated lane views and threshold swaps* closes it.
