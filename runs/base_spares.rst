Base with spare cells, first builds
===================================

These are the first builds of the base for metal-only changes (release 2.1
in the making): spare cell groups at both levels, the REVISION register and
lanes that count their own a-priori beats. They ran in the working tree on
the RTL of commit 2765b39, eight threads for the lane and four to six for
the top, beside other jobs, so their times are not figures of the flow. No
clean-checkout run of the base has been made yet.

::

   make lane-synth lane-floorplan lane-place lane-abstract lane-final FLOW_CORES=8
   make lane-views lane-chains LANE_CHAIN_SOURCE=6_final
   signoff run signoff/teq_lane.toml -j 6 --out build/signoff/teq_lane
   make top-synth top-floorplan top-place FLOW_CORES=4
   make top-lane-views
   make top-grt FLOW_CORES=6

Faults found on the way
-----------------------

The spare flow failed five times before the lane placed, each on its first
run and each mended in ``flow/spare_keep.tcl``, ``flow/scan_swap.tcl`` or
``flow/lib.tcl``:

- The floorplan's ``eliminate_dead_logic`` removed the spare flops, whose QN
  drives nothing until the chains are stitched (``Removed 708 unused
  instances``, 644 in release 2.0). The keep script now marks the flops
  dont_touch as well, and the scan swap releases them, since the tree
  builder refuses a dont_touch sink.
- The swap then stopped on them: ``[ERROR ODB-0362] Attempt to destroy
  dont_touch instance g_spare\[0\].u_group/u_flop_0``. It now clears the
  mark before it replaces a flop.
- ``[WARNING ODB-0383] g_spare\[0\].u_group/u_tie is marked do not touch and
  will be skipped in global connections``, 1,001 times: the kept cells would
  have had no supply. The keep script joins their VDD and VSS pins itself.
- ``[ERROR FLW-0721] 26 spare groups in the netlist, 29 points on the spare
  grid``. The grid came from a pitch, and the window column (40.8 um, which
  follows the logic's area) rounded to two columns of groups. Each region's
  grid is now given as columns x rows.
- ``[ERROR DPL-0033] detailed placement checks failed``: spare cells of
  groups 8 to 10 overlapped each other. The cluster placer had also used the
  row pieces east of a macro whose span did not hold the group's point, and
  placed cells there at x positions of the piece to the west. It now uses only
  row pieces that hold the point.

At the top, the first floorplan stopped in ``flow/osorno_teq/spares.tcl`` on
a wrong odb call for the LLR middle region's box. After these, both levels
placed every group on its point:

::

   Spare cells: 546 gates and ties and 104 flops kept
   Spare grid: 26 groups, 650 cells
   Scan stitch: 7672 flops in 16 chains of 479 to 480
   Spare cells: 436 gates and ties and 80 flops kept
   Spare grid: 20 groups, 500 cells
   Revision ties: 16 cells at (12, 30) um
   Scan stitch: 3881 flops (208 on ring_clk) in 8 chains of 485 to 486, 2 lockup latches

Repair inserted 21 TIELO cells at the lane's floorplan, as in release 2.0, so
the tie fanout repair left the kept ties alone.

A room rule that was tried and removed
--------------------------------------

The interface description said that a lane closes its a-priori room 16 beats
before a frame's end until the next frame's radii are staged. The RTL never
did that. Adding it to the lane made the last frame of every bench run hang
(``watchdog: run did not finish in 40000 ns`` in the workload run), because
that frame's last 16 beats then waited for a header that never came. The rule
was taken out again before any layout was built, and the interface now
describes the RTL (review row F5).

Lane
----

The lane closed every check of sign-off but one:

::

   FAIL  electrical   13 of 25 items passed, 844 s
   u_ffe/_15460_/A2                        0.320000    0.336735   -0.016735 (VIOLATED)
   SIGNOFF FAIL teq_lane (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The pins lie on one net of the FFE, driven by a BUFx10 (``u_ffe/place1896``)
with 89 loads: 336.7 ps at FF, 321.1 at TT and 320.5 at SS against the
Liberty's 320, in every mode. The flow repaired slew to the limit exactly,
and sign-off's extraction reads a little more. Release 2.0's lane passed with
the same settings, so the spare grid's shift of the FFE's placement tipped
it. We gave the lane the top's ``SLEW_MARGIN`` of 20%, so that repair aims at
256 ps, and rebuilt it from synthesis in a build folder of its own
(``make lane-synth lane-floorplan lane-place lane-final``, flow of commit
02ed418). Sign-off's layout and timing checks on the rebuild:

::

   PASS  electrical   25 of 25 items passed, 317 s
   PASS  slack        72 of 72 items passed, 318 s
   figures: ... cell_area_um2=8933.6 ... setup_slack_ns=0.015582 hold_slack_ns=0.007001

Only placement, electrical, slack and routing were run on the rebuild
(``--only``); its whole sign-off waits for the clean run. Its hold margin fell
from +12.2 to +7.0 ps, which flat timing at the top will read again.

=====================  ===========  ===========  ============
figure                 release 2.0  first build  slew margin
=====================  ===========  ===========  ============
synthesized cells      57,665       57,620       57,620
cell area (um2)        8,856.6      8,926.6      8,933.6
setup, worst mode      +11.1 ps     +7.8 ps      +15.6 ps
hold                   +12.1 ps     +12.2 ps     +7.0 ps
power, pass 2 at TT    49.94 mW     49.84 mW     not run
max slew at FF         under 320    336.7 ps     under 320
=====================  ===========  ===========  ============

DRC, LVS, IR drop, equivalence, rtl, the bench on the netlists, coverage and
mutants passed in the first build. The project's scan shift simulation on its
final netlist, spare flops included, and the four-state reset check on the
RTL passed too:

::

   make verify-scan-lane VERIFY_STAGE=6_final
   chain 15: 479 flops, parity 1: 546 bits returned
   SCAN PASS: 16 chains, 1024 shift cycles
   make verify-reset-rtl
   RESET-X PASS: every control output is 0 or 1

Top
---

The top was placed on the lane's placement views, and its first tree was
built on them too. That tree read ``worst slack max -367.7`` and ``worst
slack min -412.9`` at every lane port (``u_llr_merger/g_lane[0].u_slice/
hop_entry[19]`` and the like), because a placed lane's view has no clock
tree and so no insertion delay; the top's balance assumes the routed lane's.
We discarded it, took the routed lane's views (``make top-lane-views``) and
built the top again from its floorplan (placement setup on the placed
lane's views had read +19.0 ps):

=====================  ==============  ==============
stage                  release 2.0     this build
=====================  ==============  ==============
placement, setup       -13.3 ps        -0.9 ps
clock tree, setup      +2.4 ps         +0.1 ps
clock tree, hold       +9.3 ps         +9.2 ps
global route overflow  0               0
=====================  ==============  ==============

Global routing inserted 50 buffers on 49 slew violations and 59 hold
buffers, and warned ``Net apr_last only has one pin``: the port that revision
0 leaves unread, which revision 1 joins to a spare flop.

The top then went on through detailed routing (no violation left) into its
post-route ECO (``make top-eco top-final``), still on the first lane's views.
The ECO's own extraction read the routed top better than release 2.0's did
at the same point, and its first passes went the same way:

=======================================  ===========  ==========
ECO log line                             release 2.0  this build
=======================================  ===========  ==========
worst slack max, routed, before the ECO  -39.0        -15.8
worst slack min, routed, before the ECO  -14.5        -8.2
ECO clock: cells added                   -115         -137
worst slack max after the clock pass     -92.5        -35.4
worst slack min after the clock pass     -4.6         -38.7
ECO: cells added (first data pass)       474          532
worst slack max after it, rerouted       +13.9        -14.6
worst slack min after it, rerouted       +8.4         +10.0
=======================================  ===========  ==========

Release 2.0 met the ECO's 10 ps setup margin after its first data pass. This
build missed it on six shift-mode paths back to the west edge
(``scan_out[55]``, -14.6 ps), the weak spot that release 2.0's sign-off also
showed (+6.4 ps there), and the ECO's setup-only second pass resized five
gates and reached +10.2 ps in the flow's view before its reroute. The run
was still in that reroute when the session's work stopped; its final stage
and sign-off were not reached, and the run was stopped there.

Netlist patch of revision 1 against this top
--------------------------------------------

``eco/netlist.patch`` maps ``eco/rtl.patch`` onto spare cells by hand:
groups 10 to 15 of the middle stretch take the beat count, the count = 809
decode, ``taken_last`` and the error register (12 flops), seven BUFx4f of
groups 10, 7, 6, 5, 4, 3 and 2 carry the error pulse to the control region,
and groups 0 and 2 there take the status flag and its set, clear and read
logic (one flop). ``eco/patch.tcl`` read it against this top's global-route
database, applied it, and checked it again on the result, then read a copy
that names a group that does not exist:

::

   eco check: 286 lines, 78 spares taken, all found and unused
   applied: 108 nets touched
   [ERROR FLW-0737] line 26: spare g_spare[13].u_group/u_flop_0 is already in use
   [ERROR FLW-0735] line 26: spare g_spare[31].u_group/u_flop_0 is missing from the base

The check had first refused the spare flops of group 13: hold repair had
put a buffer on the scan path after their QN, which the check read as a
load. It now follows buffers and inverters from a spare flop's QN to the next
scan input. The patch was applied in memory only; nothing was rerouted.

The routed top before its ECO, drawn by ``flow/picture.tcl``
(``osorno_teq_spares.png``):

.. image:: osorno_teq_spares.png

What was not run
----------------

The rebuilt lane had four sign-off checks run, not its whole sign-off, and
nothing here is a clean-checkout run.
