Top to GDS and its first whole sign-off run
===========================================

The first routed top, on the lane views of "Lane rebuild and sign-off" and the
RTL of review rows C4 and C5 (commits 1282902, d292cd6 and 362d039 for the
RTL, bcf6c9b for the floorplan). Four threads to global route, ten for
detailed route.

::

   make top-lane-views
   make top-orfs ORFS_TARGET=do-floorplan LANE_VIEWS=build/osorno_teq/lane_views
   make top-orfs ORFS_TARGET=do-place LANE_VIEWS=build/osorno_teq/lane_views
   make top-cts top-grt top-route
   make top-orfs ORFS_TARGET="do-finish do-gds" LANE_VIEWS=build/osorno_teq/lane_views
   make top-chains TOP_CHAIN_SOURCE=6_final
   signoff run signoff/osorno_teq.toml -j 8 --out build/signoff/osorno_teq

Getting there
-------------

The timing fixes of C4 (reset copies and bus slices) cleared the reset and
spine misses, but the LLR port still missed after the clock tree. The merger
with its port logic at the middle (C5) did not help alone, because the placer
pulled the queues and port registers back under the lanes:

::

   u_llr_merger/llr_pass[*]  -146.7 ps after global route, without a region

A placement region at the handshake pins holds every merger cell but the
slices. Three shapes were tried, judged at placement and global route:

===========================  ==========================================  ===============
region                       outcome                                     next
===========================  ==========================================  ===============
full spine height, 0.5       -4.1 ps after the clock tree, but global    wider
density, 43 um wide          route ran 30 overflow passes and more
full height, 0.25, 85 um     legalization failed on 216, then 21 cells   shape
                             of lane 2's slices that global placement
                             left inside
merger flops only, 40 um     global placement diverged (GPL-0304)        back to all
lower half of the spine,     placement +9.7 ps, clock tree -2.7 ps,      kept
0.3 density, 144 um wide     global route 0 overflow
===========================  ==========================================  ===============

The legalizer keeps other cells out of a region, so the kept shape leaves
the upper half of the spine to lane 1 and 2's slices, which find legal sites
just above it.

Flow results
------------

===========================  ==============================
stage                        result (slow corner)
===========================  ==============================
placement                    -24.2 ps (scan_out), hold +11.9
clock tree                   -2.7 ps, TNS -5.1 ps
global route, after repair   -69.3 ps on scan_out, -38.2 ps
                             on a BIST slice, 0 overflow
detailed route               25.6 min, 1 violation left
===========================  ==============================

The flow times the scan ports at the core period with a multicycle of 11,
and its worst path there runs from ``scan_en`` through lane 3's scan_out
gate back to the west edge. The one violation left by the router is an M4
spacing marker where ``macro_rdata[0]`` of the upper coefficient SRAM passes
the lower one's obstruction. The two SRAMs abut.

Two flow steps failed on the way and are fixed in the scripts: the final
report's drop analysis stopped on the zero resistance of M8 and M9
(PSM-0021), and the GDS merge found no layout for the lanes until the top's
lane views carried the lane GDS.

Sign-off
--------

The whole run ended in SIGNOFF FAIL. Items and figures:

=================  ======  ====================================================
check              result  figure
=================  ======  ====================================================
slack              FAIL    setup -72.2 ps (func SS, coef_data to the loader's
                           capture registers), hold -81.3 ps (SS, inside the
                           loader), output setup -202.6 ps (shift SS, scan_en
                           through lane 3 to scan_out)
clocks             FAIL    port skew 110.9 ps against 44.5 (loader capture
                           registers early), clock slew 69.2 ps against 60 at
                           lane 3's LLR slice
electrical         FAIL    106 pins over 320 ps slew at SS, worst 982 ps on the
                           BIST bus to lane 3
ir                 FAIL    4.90% VDD, 5.34% VSS against 1.6%, at lanes 1 and 2,
                           each loaded as one terminal at its centre; 2.66%
                           at the top's own cells in the spine
routing            FAIL    the one M4 marker between the SRAMs
rtl                FAIL    628 registers in the loader and the TAP unpaired
structure          FAIL    the two lockup latches had no [[allow]] entry
crossings          FAIL    scan_in into the lanes had no [[crossing]] entry in
                           func, capture and bist
levels             FAIL    the lane's passing report was older than the last
                           change to ``rtl/top/osorno_teq.sv`` (its assertions),
                           which the lane's bench reads
record             ERROR   runs/signoff.csv has no row for the top yet
=================  ======  ====================================================

Figures: 17,167 logic cells of the top's own (29,970 placed), 233,451 over
both levels, 221.5 mW in pass 2 at TT, clock latency 750 ps at SS, DRC clean
on the 278 windows the deck ran (``PASS drc``, 2,814 s).

Structure and crossings were gaps in ``signoff/osorno_teq.toml``, which now
lists the latches and the scan inputs. ``signoff run --only
structure,crossings`` passes both on the same database. The lane's whole run
was repeated on the current RTL (SIGNOFF PASS again, 28 checks), and
``signoff run --only levels`` at the top then passes. Each of the others stands in ``signoff/pending``
with its cause as far as we read it. Placement, grid, macros, equiv, gatesim,
lvs, power, parasitics, corners, bench, coverage, sdc, constrained and
exceptions, drc, mutants and goals passed in this run. The verdict line:

::

   SIGNOFF FAIL osorno_teq (not signed off): 20 passed; failed: rtl, structure, crossings, routing, ir, clocks, electrical, levels, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

Not done: a second whole run after the configuration fixes, and any ECO on
this database. A one-net repair of the M4 marker in a scratch copy (its wire
removed and ``detailed_route`` run again) took every net through track
assignment and left the same one marker through 41 passes, so the marker
comes from the abutting SRAMs and needs the gap in the floorplan.
