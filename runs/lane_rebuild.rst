Lane rebuild and sign-off
=========================

The first routed lane failed sign-off's ``rtl`` check and two layout items
(see "Lane sign-off, first whole run" and "Lane ECO on the routed database,
stopped"). We rebuilt it from synthesis at commit f6b2b69, the RTL unchanged,
eight threads for every stage.

::

   make lane-synth lane-place lane-route lane-final FLOW_CORES=8
   make lane-views lane-chains LANE_CHAIN_SOURCE=6_final
   signoff run signoff/teq_lane.toml -j 8 --record --out build/signoff/teq_lane
   signoff run signoff/teq_lane.toml -j 6 --out build/signoff/teq_lane

Cause of the rtl failure
------------------------

The check pairs the final netlist's registers with the RTL's by name, and
about a thousand had lost theirs in synthesis. The coarse passes merged the
constant-address ports of each register array (``logic [15:0] x [12]`` in the
CORDIC, the canceller's windows and others) into one wide memory word, so
the flops came out as ``u_cordic.x[0][172]`` against the check's
``u_cordic.x[10][12]``. Yosys also recoded ``u_lane_ctrl.state`` from 3 bits
to 6 one-hot bits. The unpaired registers then started from unmatched states
in the check's random runs:

::

   2641 of 7258 registers' next states differ from the RTL
   286 of 417 macro inputs differ from the RTL

``flow/synth_registers.tcl`` runs through ``SYNTH_CANONICALIZE_TCL`` right
after reading. It maps every array to flops before the coarse passes, and sets
``fsm_encoding`` to none on the state registers. Both parts are needed. On a
synthesized netlist alone the check went to 960 differing registers with the
arrays mapped and to none with both. The cell count rose from 56,154 to
57,665 (+2.7%) and the cell area by 0.84%. The flop count fell by 16, and the
growth comes from ABC mapping a differently ordered netlist.

Other changes in this build: the stitch script's BUFx2 at each scan port,
already committed, and a hold margin of 20 ps instead of 10 in the flow's
repairs, because extraction had read the scan paths up to 19 ps worse than
the global route's estimate.

Results
-------

=======================================  ==================  ==================
figure                                   first routed lane   rebuild
=======================================  ==================  ==================
synthesized cells                        56,151              57,665
placed cells (taps and fill aside)       58,026              64,317
utilization                              53.8%               55.5%
setup, worst mode and corner             +28.0 ps (shift)    +11.1 ps (shift SS)
setup, func SS                           +55.4 ps            +26.3 ps
hold, worst                              -11.1 ps            +12.1 ps (shift FF)
detailed route                           88 min, 4 threads   46.5 min, 8 threads
router violations                        0                   0
IR drop, VDD                             0.62%               0.36%
power, pass 2 (TT)                       49.0 mW             49.9 mW
SLVT share                               27.1%               24.8%
sign-off                                 FAIL, 4 items       PASS
=======================================  ==================  ==================

Sign-off's last lines:

::

   PASS  rtl          6 of 6 items passed, 588 s
   PASS  slack        72 of 72 items passed, 654 s
   PASS  electrical   25 of 25 items passed, 654 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS teq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The rebuild has 6,291 more placed cells than the first build, 1,514 of them
from synthesis. We did not count the extra hold buffers separately, nor
separate the effects of the new netlist and the larger margin on setup in
func, which fell from +55.4 to +26.3 ps. Setup in shift is the tightest at
+11.1 ps. The 256x128 SRAM has a
typical view only, so every path through it is an estimate, as sign-off notes.

Not checked here
----------------

The lane's chains, BIST and four-state reset on this netlist are checked
under the top (``make verify``), once the top is routed on these views. The
flat timing of both levels is in the top's records.
