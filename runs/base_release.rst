Release 2.1 clean runs
======================

The base for metal-only changes (spare cell groups at both levels, the
REVISION register, lanes that count their own a-priori beats) is commit
241fc5c. Its release run is one ``make signoff THREADS=8`` in a clean clone
of that commit with an empty build folder and an empty home folder.

First clean run
---------------

Started at 03:47 on 2026-12-27 in a clean clone of 241fc5c, beside ECO trials
on four threads (run record *Metal-only ECO, trials on the first 2.1 top*), so its times are not figures of the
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
Its 16 chains, mutants (two survivors, as listed in the run record *Mutants at the top*), DRC
(56 of 276 windows drawn) and drop passed as before.

``runs/teq_lane_final.png`` is drawn from this run's lane database by ``make
lane-final-picture``.

The top's flow, on that lane: before its post-route ECO the flow's view read
-46.2 ps setup and -11.8 ps hold, as in the first run. The ECO's clock pass
removed 83 cells; after its data pass (12 buffers splitting four wide nets,
454 cells added in all) and reroute the flow read +5.8 ps setup and
+11.1 ps hold, so its third pass (setup only) ran: one cell swapped to a
faster threshold took ``scan_out[49]`` from +7.9 ps to +11.3 ps in the
flow's view. The top's final database and GDS were written at about 11:38.

The top's sign-off verdict, about 4 h 45 min after the start::

   SIGNOFF FAIL osorno_teq (not signed off): 28 passed; failed: record;
   not applicable: lock, frozen, antenna, rebuilt, faults

   FAIL  record       17 of 19 items passed
           fail cell_area_um2: 3493.6, recorded as 3419.5 (within 68.4)
           fail synth_cells: 19022, recorded as 18491 (within 370)

Every other check passed. The record check compared the top with release
2.0's row in ``signoff.csv``, and the two figures that the spare groups and
the revision ties grow are outside its 2% window: 531 more synthesized cells
(2.9%) and 74.1 um2 more cell area (2.2%). The top's figures:

==========================  ==============================================
item                        second clean run at 241fc5c
==========================  ==============================================
setup                       +12.9 ps, func, capture and bist at SS
                            (``llr_ready`` to the LLR merger)
output setup, shift         +11.1 ps at SS, lane 3's ``scan_out[1]`` to
                            ``scan_out[49]``
hold                        +11.1 ps at FF, within the a-priori splitter
port skew                   13.9 ps at SS (at most 44.45)
clock slew                  37.4 ps at TT (at most 60)
worst slew                  308.8 ps at FF (at most 320)
static drop                 1.48% VDD, 1.40% VSS (at most 1.6%)
power                       219.2 mW at TT
coverage                    98.4% lines, 98.1% branches
mutants                     28 of 30 caught (93.3%), control 19 of 20
cells                       19,022 synthesized; 27,060 standard cells
                            placed, 3,493.6 um2
spares                      20 groups, 500 cells, 74.6 um2 (1.91% of the
                            top's cells, 2.16% of their area); 16 revision
                            ties, 0.7 um2 (``make spare-area``)
==========================  ==============================================

``make base-fingerprint-record`` on this run's build wrote
``runs/base_fingerprint`` (each level's instance, master and location list,
and a digest of its base layers). ``make eco-check-base`` on a copy of the
build then matched it, and failed on a copy of the record with the top's
digest altered, as it must. ``runs/osorno_teq_final.png`` is drawn from this
run's top database by ``make top-final-picture``.

Since the checkout of this run lies where the specification's locked limits
are not found, its runs read ``lock`` as not applicable. The lock check run
alone (``--only lock``) in a checkout of 241fc5c beside them, on the same
build, passed for both levels' configurations.

``signoff run --release`` of the lane on this build (09:47 to 10:17, four
threads): ``SIGNOFF PASS teq_lane``.

The top's ``signoff run --record`` ran from 11:38 to 13:02 on the same
build (four threads), from the checkout where the lock is compared, so that
the top's row is written by the command itself::

   SIGNOFF PASS osorno_teq: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Lock passed, and record wrote the figures rather than compared them; the
row it wrote is the top's row of ``signoff.csv`` since commit c7dbbf6. The
top's ``--release`` on the same build, which compares with that row, ran
from 13:02 to 13:59 (six threads)::

   SIGNOFF PASS osorno_teq: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

With the lane's ``--release`` above, release 2.1 is signed off at both
levels: commit 241fc5c's design and flow, with the top's row of
``signoff.csv`` as c7dbbf6 holds it.

