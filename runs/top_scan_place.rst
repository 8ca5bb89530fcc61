Top placement on the four-tap lane, with scan
==============================================

``osorno_teq`` placed again on the views of the lane at ``FF_TAPS`` = 4,
written from the placed lane (LEF and Liberty at three corners, each corner
in its own session). The run reads a copy of those views under
``build/osorno_teq/lane_views``, so a lane run that publishes new views
cannot change them between the top's stages. Four threads.

::

   make top-lane-views top-stage-place top-chains top-picture

Outline
-------

The outline now follows the lane's LEF. ``flow/osorno_teq/outline.tcl``
reads the lane's size and adds, from the west, a margin of 1.08 um, the
control region of 54 um, then each lane after a 10 um channel with its origin
snapped up to the 0.432 um M5 pitch, and the east margin. From the south the
core holds the 24 um spine and the lane on whole rows. The lane shrank from
224.64 x 112.32 to 220.86 x 110.43 um, so the die went from 995.22 x 138.51
to 980.64 x 136.62 um. The channels come out at 10.15 um (control region to
lane 0) and 10.26 um between lanes. The old floorplan rounded the lane
origins to the nearest track, which left the channels at 9.94 um.

Pins are placed as before: every ``llr_data`` and ``apr_data`` bit straight
below the lane pin that carries it, ``coef_*``, ``rst_n`` and ``smp_*`` west
of lane 0, the other handshakes and ``clk`` between the fields of lanes 1 and
2, and the ring, TAP and scan ports on the west edge.

Scan
----

The scan swap makes 2,478 SDFH flops (208 of them on ``ring_clk``), and the
TAP and reset synchronizer flops stay plain. After global placement,
``flow/osorno_teq/scan_stitch.tcl`` orders each domain in serpentine strips
10 um wide from the west edge and cuts the sequence into eight chains on
``scan_in[71:64]`` and ``scan_out[71:64]``. Synthesis had folded the AND with
``scan_en`` onto the tied chain ends, so the script builds the AND2 and a
port buffer in front of each ``scan_out``, and a buffer behind each
``scan_in``.

::

   Scan stitch: 2478 flops (208 on ring_clk) in 8 chains of 309 to 310, 2 lockup latches
   chain 64: 310 flops, 2 latches, to scan_out[64]
   chain 70: 309 flops, 0 latches, to scan_out[70]

The first stitch put the ring flops at the head of chain 64, with one lockup
latch where it passed to clk. The early sign-off run then failed, because
``scan_in[64]`` is budgeted against clk and the SDC cuts the scan inputs in
the functional modes, which left a clk to ring_clk crossing without a bound:

::

   fail crossings/func: clk to ring_clk: no bound on the paths to u_ring_node/fifo_entry[1][50]$_DFFE_PP_/SI

The ring flops now sit in the middle of chain 64, after 51 clk flops, so every
chain starts and ends on clk. The chain passes between the domains twice, each
time through a DLLx1 clocked by the launching flop. No chain ends on a
synchronizer's first stage and none meets a lockup latch there.
``make top-chains`` traces every chain from its ``scan_in`` to its own
``scan_out`` and fails on a chain that ends elsewhere, lengths more than 5%
apart, or a change of clock without a lockup latch. It was seen to fail on a
copy of the database with the latch bypassed. The list (chain, order,
instance, cell, clock, inverting) is ``build/osorno_teq/osorno_teq_scan_chains.txt``.

The placement step writes its SDC before the latches exist, and the written
copy lists the crossing registers by name, so the latch to clk path was timed
at the clocks' common edge (-94.2 ps at the slow corner). A hook before
detailed placement now reads the SDC again, which puts the latches under the
crossing bounds as sign-off has them.

Timing
------

Clocks are ideal. The lane views come from a placed lane without its clock
tree, so the figures at the lane pins are estimates.

=====================  ==========================  =======================
check                  previous run (224.64 lane)  this run
=====================  ==========================  =======================
die (um)               995.22 x 138.51             980.64 x 136.62
setup, slow, WNS (ps)  -1.7                        +3.8
setup, slow, TNS (ps)  -6.6                        0
setup, fast, WNS (ps)  +132.0                      +202.1
hold, WNS (ps)         -41,042.7                   +3.9
scan chains            none                        8 of 309 to 310
SLVT                   18.1%                       18.5% (2,819 of 15,259)
=====================  ==========================  =======================

The hold figure of the previous run came from the scan pins' hold
multicycle, which counted launch cycles. With ``-hold -end`` it stays at the
launch edge in both domains. The worst setup path is ``llr_ready`` to the
merger's slice of lane 0, as before:

::

   355.0  355.0 v input external delay
    59.6  518.9 v u_llr_merger/place4323/Y (BUFx10_ASAP7_75t_SL)
    34.0  828.0   library setup time
           3.8   slack (MET)

``make top-stage-place`` took about 7 minutes from the floorplan, 2:30 of it
in global placement.

rst_n
-----

``rst_n`` stays at the west end of the south edge, between the coefficient
and sample ports. The synchronized reset gates ``smp_tready`` and
``coef_ready``, and from the middle of the edge its synchronizer sits about
450 um from those ports. We placed the same netlist with ``rst_n`` among the
handshakes in the middle once more, on the new views:

::

   Startpoint: u_core_reset_sync/stable$_DFF_P_
   Endpoint: smp_tready (output port clocked by clk)
   326.8  rebuffer5504/Y (BUFx12f_ASAP7_75t_SL)
   451.7   data arrival time
   -34.7   slack (VIOLATED)

That is -34.7 ps (TNS -40.6) against +3.8 ps at the west, so the pin stays
west. The lanes' reset inputs have a whole cycle and reach lane 3 without a
miss from there.

Power grid and bumps
--------------------

The M8 and M9 straps were pairs at a 25 um pitch, which leaves 23.4 um between
two straps of one rail. The bump array centred on the new die (20 x 3 at
50 um) put VDD pads between VDD straps, and ``scripts/bumps.tcl`` stopped:

::

   no VDD strap on M9 under the bump at (15.319999999999993, 18.310000000000002)

At a 12.5 um pitch the gap is 10.9 um, under the 16 um pad, so every pad lands
on a strap of its own rail wherever the array falls. ``make top-bumps`` writes
three feed points along that strap for each of the 60 bumps, checked for
pitch and checkerboard, and they are the ``[power]`` sources of the sign-off
configuration.

Checks
------

``signoff run signoff/osorno_teq.toml --early build/osorno_teq/3_place.odb``
ends in SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions
and sdc passing, 27,397 endpoints timed.

.. image:: osorno_teq_place.png

Not done here
-------------

The shift simulation over the top chains was not run by this flow. IR drop
with the new straps waits for a routed top. ``make top-check-floorplan``
holds a placed top to its lanes (four, R0, flush north, channels of 10 to
12 um), its SRAMs (R0, west of lane 0) and its pin sides, with every lane
field within 0.05 um of its lane pin. It passes on this placement and failed
on a copy with lane 2 moved 3 um east (two channels out of range and 60 pins
off their lane pins). CI does not run it yet.
