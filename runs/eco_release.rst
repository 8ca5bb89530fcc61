Metal-only ECO on the 2.1 release base, second netlist patch
============================================================

The ECO of the run record *Metal-only ECO, trials on the first 2.1 top* (section On the release base) routed clean but
failed its M1 freeze on two rerouted neighbours (review row G4) and its
timing and slew in spare group 12 (review row G5). This record is the second
netlist patch on the same base: the top of the second clean run at 241fc5c
(run record *Release 2.1 clean runs*), whose work area was copied into the working tree's
build folder; its fingerprint matched ``runs/base_fingerprint``. All times
are of 2026-12-27.

The patch (eef7404)
-------------------

Read from the first patch's sign-off paths:

- Setup: the count's carry rippled from the beat-used term through twelve
  gates in five groups, and the groups were taken out of order (13, 14, 15,
  11, 12), so two hops crossed 72 um with a NOR3x1 and an INVx2 driving
  18.8 fF (99 ps and 113 ps a stage). The worst path was the splitter's
  ``paired`` to group 12's flop 1, -73.9 ps at SS.
- Hold: ``apr_last`` drove the new flop directly. The port budget's
  reference register's clock arrives at 550.5 ps at SS and the flop's at
  627.9 ps, so the port needs about 80 ps of delay before the flop.
- Slew: group 12 took its reset from the middle region's copy register,
  110 um away, whose QN net then read 345 ps.
- Short at a spare pin: group 2's BUFx4f output lies under a held M2 wire of
  ``net2580``, which the rounds could answer only by routing that neighbour
  again (G4).

The second patch (``eco/netlist.patch``) changes the splitter's part and the
flag's update:

- the count two bits a group in groups 10 to 14 in order of x (18 um
  apart), with carry terms built from the count's QN alone (P3 = NOR3 of
  count[0..2], P6 = P3 and count[3..5] through a NAND2, A678 from an OR2 and
  a NOR2), and the beat-used term joined one gate before each bit's XOR: six
  gates from a count QN to a flop's D where the ripple took twelve after the
  beat-used term;
- the beat-used term through a BUFx4f to its loads in five groups;
- the reset from ``place4892/Y``, the buffered copy of ``middle_rst_n``
  beside the splitter, whose loads are all within 60 um;
- ``apr_last`` first into group 14's BUFx2 (its port buffer), then through
  group 15's BUFx2 and group 16's BUFx2 and BUFx4f (54 um away and back) to
  group 15's flop 1, with ``framing_error`` in group 15's flop 0;
- the error pulse from group 15 through BUFx4f repeaters in groups 10, 7, 6,
  5, 4 and 3 straight to group 0, and the flag's next state in one AOI21 of
  group 0 (error_n, hold_n, reset), so that group 2's BUFx4f and AND2 are
  not used.

90 spare cells, 332 lines. A functional model of the splitter's part (every
count from 0 to 1023 with every value of the five inputs, 65,536 cases) was
run against the RTL's next state before the layout: no mismatch, and 96
mismatches with one pin moved to the wrong QN. The model was later written
into the repository with the register block's part (``make
eco-patch-model``, after the release runs): PASS on this patch (65,536 and
131,072 cases), and each of four altered patches fails. Equivalence and the
RTL comparison below are the sign-off's checks.

Estimate before routing
-----------------------

``make eco-estimate`` (a2c8354's scripts; the same patch): the patched
database with the base's sign-off SPEF on every net that the patch leaves
alone, and placement estimates with wire resistance and capacitance scaled
by 1.2 on the 121 touched nets (42 of which the base's SPEF held and the
filter took out).
The scale was taken from the first patch, where it gave -76.1 ps against
sign-off's -73.9 ps at its worst endpoint (-38.1 against -54.4, and -18.6
against -17.8, at the next two). Worst setup and hold of the whole top came
out at the base's own (+12.9 ps SS, +11.1 ps FF); through the touched nets:

=============================================  ============  ============
endpoint                                       estimate      sign-off
=============================================  ============  ============
count, worst (group 12 flop 1), setup SS       +280.9 ps     +278.8 ps
flag (group 0 flop 0), setup SS                +89.1 ps      +216.1 ps
``apr_last`` into group 15 flop 1, hold SS     +71.6 ps      +42.3 ps
the same, hold FF                              +39.1 ps      +19.2 ps
=============================================  ============  ============

The estimate missed the routed hold buffers' path by 20 to 30 ps on the
optimistic side, and was pessimistic on the long repeater chain, routed on
the upper layers.

The hold path was traced afterwards, stage by stage, on the estimate's
database and on the sign-off's routed database and SPEF (SS). The
placement estimate, scaled by 1.2, gave the path's nets more capacitance
than the router's wires: 11.5 fF against 7.5 fF after group 15's buffer,
11.2 fF against 7.5 fF after group 16's BUFx4f. The heavier wires made the
data 25.2 ps later (8.8 ps of wire, 14.2 ps of cell delay and 3.0 ps at the
port, less 0.8 ps of launch clock), and the flop's clock came 3.3 ps
earlier and its hold time 0.9 ps shorter than on the routed database,
which is 29.3 ps in all. A scale that is pessimistic for setup
is optimistic for hold, so ``make eco-estimate`` now scales the touched
wires by 1.2 for setup and by 0.8 for hold. 0.8 was fitted to this path
(1.0 read +55.8 ps at SS and +28.0 ps at FF), so the match below is not an
independent test. The run at this commit's scripts, on the same patch and
base (57 s)::

   ESTIMATE SS: worst setup through a touched net 45.3 ps at coef_ready
   ESTIMATE SS: worst hold 30.3 ps over the whole top, touched wires scaled by 0.8
   ESTIMATE SS: worst hold through a touched net 40.7 ps at g_spare[15].u_group/u_flop_1/D
   ESTIMATE FF: worst hold 11.1 ps over the whole top, touched wires scaled by 0.8
   ESTIMATE FF: worst hold through a touched net 17.8 ps at g_spare[15].u_group/u_flop_1/D

against sign-off's +42.3 ps at SS and +19.2 ps at FF on that path.

Layout (14:55 to 15:10)
-----------------------

``make FLOW_CORES=8 eco-layout`` at eef7404::

   ECO patch: 332 lines, 90 spare cells taken, all unused in the base
   ECO patch: 121 nets touched, 42 of them had wires, which are taken off
   ECO route: 27560 nets held as special wiring (504211 shapes), 121 touched nets

======  ============================================================  ==========
round   what happened                                                 left
======  ============================================================  ==========
1       route of the 121 nets; check on the spliced database: 31      31
1       line-end extensions: 26 made; five violations on M3 at         5
        (554.58, 12.08) between ``net4891`` and a held wire
        (end-of-line and spacing, no corner); checked again
2       five keep-outs; check: 26 corner spacings                     26
2       line-end extensions: 26 made; checked again                   0
======  ============================================================  ==========

No base net was routed again. Final report and GDS followed; 14 min 44 s in
all.

Frozen, first (15:12)
---------------------

``signoff run ... --only frozen``: 8 changes on M1 outside the except list
(nets that this patch touches and the first did not) and 6 except names
that matched nothing. The list was rewritten from the M1 differences of the
check's own start and final DEF, read net by net; one name from that list,
``g_spare[15].u_group.u_flop_0_QN``, the check does not count as changed,
and was dropped. Then ``--only frozen``: PASS, 10 of 10.

Sign-off, first (15:17 to 15:49)
--------------------------------

``signoff run signoff/osorno_teq_eco.toml -j 8`` on that layout, with the
patched RTL of eco/rtl.patch as it was then (the new registers written as
ordinary registers in the splitter and the register block)::

   SIGNOFF FAIL osorno_teq_eco (not signed off): 28 passed; failed: rtl, levels, record

- Passed: lock, size, structure, frozen, design, grid, parasitics,
  electrical, slack, crossings, corners, bench, macros, coverage, power,
  clocks, constrained, exceptions, sdc, gatesim, equiv, routing, LVS, IR,
  mutants, DRC, goals, placement.
- rtl: ``13 of 3935 registers' next states differ from the RTL``: the 13
  spare flops that the patch takes. The patched RTL still held them as spare
  placeholders with D tied, under the very names that the netlist gives to
  the count, ``taken_last``, ``framing_error`` and STATUS bit 1, and the
  check paired them by name. Equivalence with the patched synthesis passed,
  since that netlist leaves the placeholders' outputs open and they drop
  out.
- levels: the work area had no sign-off run of the lane (it lies in the
  clean run's build); linked in before the second run.
- record: no row for ``osorno_teq_eco`` yet.
- Figures: cells_added 0, cells_moved 0, cells_resized 0, cells_removed 1
  (REVISION bit 0's low tie, whose output is now open), nets_rerouted 120
  against the patch's 121 touched nets; setup +12.9 ps (func, capture and
  bist at SS, ``llr_ready`` to ``llr_pass[3]``, the base's path), +9.2 ps in
  shift at SS; hold +11.1 ps at FF (the base's); IR drop 0.77%; 19.93 mW.

The RTL patch (a2c8354)
-----------------------

``eco/rtl.patch`` now says where revision 1's registers lie: the spare group
module takes a parameter ``TAKEN`` for flops 0 and 1 and ports for their next
state and QN, the splitter and the register block give the next states and
read the values, and the top joins them to the groups that the netlist patch
names. The patched bench passed its 12 runs (``make -C build/eco/src bench``,
15:52) and the patched synthesis was run again (``make eco-synth``'s step).

Sign-off, second (from 15:55)
-----------------------------

``signoff run signoff/osorno_teq_eco.toml -j 8 --record`` on the same
layout, with the lane's sign-off folder of the clean run linked into the
build folder (15:55 to 16:27)::

   SIGNOFF PASS osorno_teq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared

- rtl passed (6 of 6), equiv, frozen, routing, DRC, LVS, bench, coverage,
  mutants, gatesim and every timing and layout check as well.
- Figures: cells_added 0, cells_moved 0, cells_resized 0, cells_removed 1
  (REVISION bit 0's low tie, its output now open), nets_rerouted 120 against
  the patch's 121 touched nets, router violations 0.
- Timing: setup +12.9 ps in func, capture and bist at SS (``llr_ready`` to
  ``llr_pass[3]``, the base's path and figure), +9.2 ps in shift at SS
  on the base's shift output path (lane 3's ``scan_out[1]`` to
  ``scan_out[49]``), 1.8 ps below the base's +11.1 ps;
  hold +11.1 ps at FF (the base's).
  The shift output path, traced afterwards on this run's SS report and SPEF
  against the base's: the arrival is 1.7 ps later, on the path's last two
  stages. ``u_regs/_134_``, a base net that the patch joins to group 0's
  NOR3 and that was routed again, now runs beside the path's last net
  (``net5728``, ``place5729`` to ``place4882``, near x 9 um, y 31 um) and
  couples 0.98 fF to it, against 0.45 fF less to ground: 3.58 fF in the
  base, 4.07 fF in the ECO. The output budget's reference register is
  another one (``u_coef_loader/u_filter_sram/rdata[208]`` in place of
  ``u_distributor/bus_data[53]``), clocked 0.2 ps earlier.
  The ECO's own endpoints: the count +278.8 ps setup, the flag +216.1 ps,
  ``apr_last`` into group 15 hold +42.3 ps at SS and +19.2 ps at FF.
- Electrical: worst slew 293.9 ps at SS against 320 (a base scan pin), no
  failing port buffer. Clocks: port skew 15.4 ps, clock slew 37.4 ps.
  IR drop 1.48% VDD and 1.40% VSS against 1.6%; 219.2 mW at TT.
- The record wrote the ECO's row (17 figures) into ``runs/signoff.csv``.

Netlist checks
--------------

``make eco-verify`` (15:18 to 15:29, on the first RTL patch): four-state
reset on the patched RTL and on the netlists, scan shift through all 72
chains (1,036 cycles) and the lane's 16, BIST with no fault and with a
planted one: PASS. ``make eco-verify`` again on the second RTL patch and
149a464's flat timing (16:17 to 16:26): every part PASS. The first run's
flat timing failed: ``FLAT-STA FAIL: 2411 drivers without
parasitics``, every one of them an output with no net or no load (the unused
spare cells' outputs, which the netlist writes open, and the revision's
unused high ties).

The same failure stopped release 2.1's clean run: ``make signoff`` at
241fc5c ended with ``FLAT-STA FAIL: 2488 drivers without parasitics`` at
12:48 (``rc=2``), after both levels' sign-off, so its views and fingerprint
steps did not run inside that make; the fingerprint was written from the
same build by ``make base-fingerprint-record``. ``scripts/verify/flat_sta.tcl``
now takes a driver whose pin has no net, or whose net reaches no load pin
and no port (since e8b7fdf; before it, a net with
only a port load would also have been taken as open), as open,
and still fails every other driver without parasitics. With it:

- on the ECO: SS setup +3.4 ps (``llr_data[6]``, whose output budget flat
  timing refers to a lane register), hold +15.9 ps; FF setup +184.9 ps, hold
  +3.8 ps (``apr_data[41]`` into the splitter's field register, a base path):
  PASS at both corners;
- on release 2.1's clean build (its netlists and sign-off SPEF): SS setup
  +3.8 ps, hold +21.5 ps; FF setup +184.4 ps, hold +4.7 ps: PASS at both
  corners;
- on a bad input, the ECO's SPEF without the net ``eco_use``: ``FLAT-STA
  FAIL: 1 drivers without parasitics``, naming ``g_spare[12].u_group/u_buf_1/Y``
  (its driver), at both corners.

After the rule was narrowed to count a port as a load, the three runs were
made again with the same results: 2,411 open outputs on the ECO and 2,488
on release 2.1's build, the same slacks, and the bad input failing.

Clean checkout (16:33 to 17:36)
-------------------------------

A fresh clone of 6eff99e in ``/work/rel22``, whose build folder held only
the 2.1 release base of the second clean run (its lane and top work areas
and their sign-off folders, linked in), and nothing of the ECO::

   make eco-signoff THREADS=8

- ``eco-check-base``: both levels match ``runs/base_fingerprint``.
- ``eco-synth``, ``eco-layout`` (the same rounds as above: 31, then 5 after
  26 extensions; five keep-outs; 26, then 0 after 26 extensions; no base net
  routed again), ``eco-patch-faults`` (FLW-0735 on a missing spare,
  FLW-0737 on a used one).
- ``SIGNOFF PASS osorno_teq_eco: 31 passed; not applicable: antenna,
  rebuilt, faults``, record compared with the row that the run above wrote
  (19 of 19 items). Every figure equal to that run's (142 figures; only the
  RTL simulation's seconds differ).
- ``make eco-verify``: reset on the patched RTL and the netlists, scan (72
  and 16 chains), BIST clean and with a fault, flat timing at SS (setup
  +3.4 ps, hold +15.9 ps) and FF (setup +184.9 ps, hold +3.8 ps): PASS.

Release run
-----------

In the same clone, on the same build, with a folder of its own (17:24 to
17:53)::

   signoff run signoff/osorno_teq_eco.toml --release -j 8 --out build/signoff/osorno_teq_eco_release

   SIGNOFF PASS osorno_teq_eco: 31 passed; not applicable: antenna, rebuilt, faults

Lock, record (19 of 19) and every other check passed, with the figures of
the runs above. Release 2.2 is therefore 6eff99e's ECO (``eco/``, its
sign-off configuration and its ``runs/signoff.csv`` row) on release 2.1's
base as 241fc5c builds it.

Base and ECO in one clean run
-----------------------------

A clean clone of 5f481e2, with an empty build folder and an empty home
folder (18:43 to 23:19)::

   make signoff THREADS=8

================================  ======  ============================================
step                              end     result
================================  ======  ============================================
lane sign-off                     20:04   SIGNOFF PASS teq_lane, 29 checks, record 18 of 18
top sign-off                      21:54   SIGNOFF PASS osorno_teq, 30 checks, record 19 of 19
base netlist checks and views     22:15   reset, scan, BIST, flat timing: PASS
``eco-check-base``                22:15   both levels match ``runs/base_fingerprint``
ECO synthesis and layout          22:28   two rounds, 0 violations on routed nets
ECO sign-off                      23:02   SIGNOFF PASS osorno_teq_eco, 31 checks, record 19 of 19
ECO netlist checks                23:19   reset, scan, BIST, flat timing: PASS
================================  ======  ============================================

Every figure of the lane (110) and of the top (137) equals the second clean
run of 241fc5c, and every figure of the ECO (142) equals the run from the
clean checkout of 6eff99e, except the RTL simulation's seconds. The ECO's
layout rounds read as before: 31 violations on the round's nets, 26 line-end
extensions and five left at (554.58, 12.08) on ``net4891``; five keep-outs,
26, then 0. Flat timing on the base: SS setup +3.8 ps, hold +21.5 ps; FF
setup +184.4 ps, hold +4.7 ps. On the ECO: SS setup +3.4 ps, hold +15.9 ps;
FF setup +184.9 ps, hold +3.8 ps. ``make signoff`` ended with exit status 0.
The commits after 5f481e2 change no step that it runs.

In the same clone, on that build, with a folder of its own (23:21 to
23:52)::

   signoff run signoff/osorno_teq_eco.toml --release -j 8 --out build/signoff/osorno_teq_eco_release

   SIGNOFF PASS osorno_teq_eco: 31 passed; not applicable: antenna, rebuilt, faults
