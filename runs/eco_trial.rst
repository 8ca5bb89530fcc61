Metal-only ECO, trials on the first 2.1 top
===========================================

The ECO script (``make eco-layout``, plan section Metal-only change) was
tried on the first routed top of the 2.1 base (run record *Base with spare cells, first builds*), in the
working tree, before any release base existed. That database is
``5_2_route.odb`` of the first top's build: detailed route and the first
post-route ECO pass, stopped in its second pass, with no filler cells (the
flow inserts them after that stage). It is not the base that release 2.2
will be built on, so none of these figures stands for 2.2; they show what
the script does and where it falls short.

::

   make eco-source eco-synth                 (patched RTL, synthesized as the base is)
   make eco-layout ECO_VARIANT=eco... FLOW_CORES=4 or 6 \
     ECO_BASE_DB=.../base/5_2_route.odb ECO_BASE_SDC=.../base/5_1_grt.sdc
   signoff run <copy of signoff/osorno_teq_eco.toml with start = that database> \
     --only frozen,equiv,routing,lvs,antenna,drc -j 4

Patch and first route
---------------------

The patch check passed (286 lines, 78 spare cells, all unused), and the
patch touched 108 nets, 41 of which had wires. The routing session held the
other 27,064 nets as special wiring (501,921 shapes and 43,623 minimum-area
patches from the DEF), routed the 108 nets globally (3,246 um) and in detail
to no router violation in 12 minutes on four threads (iteration 0 alone took
4 minutes over the whole die), with no wire on M1: the only M1 shapes are
VIA12s onto pins. New wire by layer, in um: M2 1,195, M3 391, M4 1,256, M5
52, M6 296, M7 4. The splice encoded 108 nets in 21,609 steps, and they read
back equal to the routing session's.

Sign-off on that first ECO
--------------------------

::

   PASS  equiv        6 of 6 items passed, 957 s
   FAIL  frozen       8 of 9 items passed, 92 s
           fail layer/M1: 104 changes: eco_ack_base_n (VIA12 new at 11.259 35.019), ...
   FAIL  routing      4 of 6 items passed, 1070 s
           fail rules/Corner_Spacing/M2: 4 ...
           fail rules/Corner_Spacing/M3: 21 ...
   FAIL  drc          3 of 5 items passed, 4106 s
           fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 21 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           note: the deck ran on 278 of the die's 1386 windows; --seed draws others
   FAIL  lvs          6 of 7 items passed, 867 s
           fail wells: 7120 n-wells reach no tap (fill every row) ...
   figures: cells_added 0, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 107

- equiv compared the ECO's netlist with the synthesis of the patched RTL and
  passed. The same check on the base's netlist (no patch) failed, as it must.
- frozen: base layers, placement, pins, pin order, outline, M8, V8 and M9
  unchanged. M1 changed only by the VIA12s onto the pins that the patch
  joins, all on touched nets: the configuration now excepts exactly those
  nets (review row G2). ``cells_removed`` is 1 although placement and base
  layers show no change: revision bit 0's low tie cell stays in place with
  its output now open (the patch moves that bit's net to the high tie), and
  the netlist reads it as gone. ``nets_rerouted`` is 107 of the 108 touched
  nets.
- routing and DRC: the same 25 corner-to-corner violations between new and
  held wires, and nothing else (review row G1).
- LVS wells: this database has no filler cells, which come after it in the
  flow; the release base's final database has them.

Rounds against the corner violations
------------------------------------

The router's own check on the spliced database (``eco/drc.tcl``) found the
same 25 violations, so each round answers them and routes again:

- eco2, a keep-out at every spot: in round 2 the router itself left 4 M2
  violations against two keep-outs that cover a new net's pin-access patch,
  and the ECO stopped.
- eco3, a keep-out on M3 and beside clock nets, and on M2 the neighbour
  routed again with the new nets (four rounds then): 25, 21, 10 and 8
  violations after rounds 1 to 4; 7 base nets routed again, 4 of them with
  VIA12s moved on their M1 pins, which the frozen check fails.
- eco5, as eco3 with eight rounds: repeated eco3's first two rounds exactly
  (25, then 21) and was stopped there, to give the release build the cores.

- eco6, a guard square of 3 nm added outside each corner of every held
  shape on M2 and M3 (2,789,953 held shapes in all), keep-outs only: the
  router's route came out identical to eco2's round 1 (21,609 routing steps,
  the same 25 violations), so it gave the guards no weight; the option was
  not kept.

Each round took 7 to 13 minutes, most of it the router's first iteration over
the whole die and the check. The keep-outs did what they were meant to at
each spot, but the router, blind to the held corners everywhere else, put
the moved wires beside other held corners. Routing the M2 neighbour again
cleared its spot, but the router gave four of the seven rerouted base nets
other pin access points, so their VIA12s moved on M1 pins that the patch
does not touch. Neither answer converges to a route that keeps to the
touched nets; ``make eco-layout`` stops while a violation is left.

On the release base
-------------------

The same ECO on the 2.1 release base: the top of the second clean run at
241fc5c (run record *Release 2.1 clean runs*), whose work area was copied into the working
tree's build folder (its fingerprint then matched ``runs/base_fingerprint``),
with the patched synthesis of ``make eco-synth``, on four threads beside the
base's sign-off runs::

   make eco-layout FLOW_CORES=4

The patch check passed (286 lines, 78 spares, all unused) and the patch
touched 108 nets, 41 of which had wires; 27,561 nets were held (504,569
shapes).

First try, at commit e7f780d: the router ended with one violation it could
not clear in 64 iterations (17 minutes), a short on M2 between the new net
``eco_error_n[7]`` and the held net ``net2580`` at (37.219, 21.276), where a
held M2 wire crosses the spare's pin access. The route step then stopped
the ECO (FLW-0786). Since f0321ed the step only warns and leaves such a
violation to the round's check, which finds it on the spliced database as it
finds the corner violations.

Second try, at f0321ed with ``eco/extend.tcl`` of that commit taken in
between its rounds (the first round ran the extension's earlier version,
which did not read the router's RECT patches nor ends that stand level):

======  ============================================================  ==========
round   what happened                                                 left
======  ============================================================  ==========
1       route of 108 nets, the same short left by the router;         27
        check on the spliced database: 26 corner spacings (M2, M3)
        and the short
1       line-end extensions (earlier version): 9 made, 18 not;        18
        checked again
2       15 keep-outs; three base nets on M2 (``net2580``,             18
        ``net6393``, ``u_llr_merger/_0153_``) routed again with
        the 108; check: 18 corner spacings
2       line-end extensions: 18 made; checked again                   0
======  ============================================================  ==========

The ECO then ran the flow's final report and GDS in its own variant (12:09
to 12:50 in all). The 18 extensions of the last round lengthen a new net's
wire end by 4 to 10 nm past the held wire's end on the next track (the
first: ``eco_use`` on M2 at (576.820, 13.356), 7 nm).

With the extension's present version in round 1, the rounds would run
otherwise than in this try; a third try with the committed scripts from the
start (``ECO_VARIANT=eco_b``, 12:53 to about 13:33) ran its rounds so:

======  ============================================================  ==========
round   what happened                                                 left
======  ============================================================  ==========
1       route of 108 nets, the router's short left; check: 27         27
1       line-end extensions: 26 made (all but the short); check       2
        again: the short and one new corner spacing
2       one keep-out; ``net2580`` (M2) routed again with the 108;     23
        check: 23 corner spacings
2       line-end extensions: 23 made; checked again                   0
======  ============================================================  ==========

One base net was routed again (``net2580``, the neighbour of the short), where
the second try routed three. Its final report and GDS were still being
written when this record was written, and no sign-off ran on it.

Sign-off on the second try's database (12:53 to 13:06, four threads)::

   signoff run signoff/osorno_teq_eco.toml \
     --only frozen,equiv,routing,lvs,placement,parasitics,slack,electrical,clocks

   PASS  placement, parasitics, lvs, routing, equiv, clocks
   FAIL  frozen       8 of 10 items passed
           fail layer/M1: 30 changes: g_spare[0].u_group.tie (VIA12 new ...) ...
           fail listed: 31 frozen.except names that match no change ...
   FAIL  electrical   20 of 25 items passed
           fail slew/func/SS: 10 pins over; worst g_spare[12].u_group/u_aoi21_0/B
                0.3454 ns (at most 0.32) (and in shift, capture and bist)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: apr_last
   FAIL  slack        69 of 84 items passed
           fail setup/func/SS: -0.073918 ns, u_apr_splitter/paired to
                g_spare[12].u_group/u_flop_1/D; 3 of 8726 endpoints miss
           fail hold/func/SS: -0.078893 ns, apr_last to g_spare[12].u_group/u_flop_2/D
                (-0.054351 at TT, -0.046262 at FF; the same in every mode)
   figures: cells_added 0, cells_removed 1, cells_resized 0, cells_moved 0,
            nets_rerouted 110, router_violations 0

- routing passed: the corner-spacing violations of review row G1 are gone,
  and nothing else was found. DRC was not run on this database.
- equivalence with the patched synthesis and LVS passed.
- frozen: the except names did not match the names that the check prints
  (brackets literal, a dot before a generate block's own net). With the
  names as printed and three names dropped that show no M1 change
  (``--only frozen``, 13:13), the check fails on exactly two changes, both
  on base nets that round 1 sent back to the router on M2::

     fail layer/M1: 2 changes: net2580 (VIA12 new at 29.601 21.105),
                               net6393 (VIA12 new at 10.269 37.035)

  That is review row G4.
- slack and electrical: the patch's logic in spare group 12 has no timing
  repair: a port drives a new flop with no buffer (hold), a long path from
  the splitter misses setup, and a net into group 12 is over the slew limit.
  That is review row G5. Shift-mode setup passed (+10.5 ps).
- ``cells_removed`` 1 is REVISION bit 0's low tie, as on the first top.

