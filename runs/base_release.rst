Release 2.1 clean runs
======================

The base for metal-only changes (spare cell groups at both levels, the
REVISION register, lanes that count their own a-priori beats) is commit
241fc5c. Its release run is one ``make signoff THREADS=8`` in a clean clone
of that commit with an empty build folder and an empty home folder.

First clean run
---------------

Started at 03:47 on 2026-12-27 in a clean clone of 241fc5c, beside ECO trials
on four threads (``eco_trial.rst``), so its times are not figures of the
flow.

The lane's sign-off verdict::

   SIGNOFF PASS teq_lane: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The record check compared the run with release 2.0's row in
``signoff.csv`` and found it within. The lane's figures:

===========================  ====================================
item                         first clean run at 241fc5c
===========================  ====================================
setup                        +15.6 ps, shift at SS
hold                         +7.0 ps, FF
power                        49.83 mW at TT (pass 2)
static drop                  0.33%
cells                        57,620 synthesized, 64,531 placed
cell area                    8,933.6 um2
die                          220.86 x 110.43 um, 55.8% utilization
stuck-at coverage            97.7% and 97.6%
port skew                    36.7 ps
clock slew                   42.3 ps
===========================  ====================================

``signoff run signoff/teq_lane.toml --release`` on the same build (06:21 to
07:08): SIGNOFF PASS. ``--release`` and ``--record`` together are refused by
the command ("write it in a run of your own").

Spare cells in the lane, by ``make spare-area`` on its final database: 26
groups of 25 cells (4 scan flops and 21 gates), 650 cells, 97.0 um2, which is
1.01% of the lane's standard cells and 1.09% of their area.

The top's build before its post-route ECO read -46.2 ps setup and -11.8 ps
hold in the flow's view; the run was in the ECO's clock pass and reroute when
the machine was stopped at about 07:45. That ended the run and removed its
build folder: the top has no final database, no verdict and no fingerprint
from it, and the lane's picture made from the run was lost with it.

Second clean run
----------------

Started at 07:50 on the replaced machine in a new clean clone of 241fc5c,
with an empty build folder and an empty home folder. Beside it ran only
short jobs on one or two threads (the ECO's patched synthesis, pictures, the
ECO's made-case test) until the top's final database existed.

The lane's sign-off verdict came at 09:47, 1 h 57 min after the start::

   SIGNOFF PASS teq_lane: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

Every figure of its record line equals the first run's (setup 0.015582 ns,
hold 0.007001 ns, 49.828 mW, 57,620 synthesized cells, cell area
8,933.6 um2, die 24,390 um2): at eight threads the flow repeated exactly.
Its 16 chains, mutants (two survivors, as listed in ``mutants.rst``), DRC
(56 of 276 windows drawn) and drop passed as before.

``runs/teq_lane_final.png`` is drawn from this run's lane database by ``make
lane-final-picture``.
