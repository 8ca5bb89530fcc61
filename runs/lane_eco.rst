Lane ECO on the routed database, stopped
========================================

The first whole sign-off run of the routed lane left two layout misses: a hold
path of -11.1 ps from ``scan_in[2]`` in shift at SS, and 20 scan ports with no
buffer. We tried to fix both by an ECO on the routed database, in a scripted
stage that read ``5_route.odb``, extracted it with OpenRCX at the slow, typical
and fast corners, put a BUFx2 beside each unbuffered scan port, repaired hold
with ``repair_timing -hold``, legalized only the new cells and routed the
changed nets again with an incremental global route and ``detailed_route``.

What the extraction showed before any change (func SDC with ``scan_en`` free):

::

   Before the ECO
   worst slack min -8.7
   worst slack max 52.3

Tries
-----

==============================  ================  ==================================================
try                             cells added       outcome
==============================  ================  ==================================================
hold margin 12 ps               1,062             ``GRT-0116`` congestion in the incremental global
                                                  route; the session had not read the platform's
                                                  layer adjustments, so the cause is not isolated
hold margin 5 ps, port buffers  109 (89 hold,     574 untouched nets, clock nets among them, reported
                                20 port)          ``checkConnectivity break``, and the router crashed
                                                  at 20% of its first pass
same, those 574 nets rerouted   109               789 nets rerouted, 509,745 violations at 40% and
                                                  820,255 at 60% of the first pass; stopped
==============================  ================  ==================================================

The router took the new global route's guides for every net, so wires that
had been legal under the old guides broke. We did not find a way to keep the
old guides for the untouched nets in this session.

Decision
--------

The ECO stage is not part of the flow. The lane is rebuilt from synthesis
instead, because the rtl check also calls for a new synthesis (registers must
keep their RTL names, see "Lane rebuild").
The rebuild takes the scan port buffers from the stitch script, and a hold
margin of 20 ps instead of 10 in the flow's repairs, since extraction read the
scan paths up to 19 ps worse than the global route's estimate.

Not done: a hold fix that only swaps cells for slower ones of the same
footprint, which would need no routing. It stays the way to mend the last few
ps after the rebuild if sign-off still finds them.
