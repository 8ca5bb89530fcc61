Power breakdown of the 2.2 base
===============================

The base of release 2.2 (release 2.1's design, as built by the clean run at
5f481e2) draws 49.83 mW in each lane and 219.2 mW at the top at TT, over
pass 2 of the power workload (``test=power``, 7,996 to 8,715 ns). Sign-off
gives these totals and five groups. This run splits them further, by group,
by unit, by threshold voltage, and over the registers that hold their value
through the window, to show where power can still be recovered.

What was run
------------

``scripts/power_breakdown.tcl`` reads one level's sign-off folder and
repeats sign-off's own power session: the Liberty list of that session's
``power/power.tcl`` (stock SEQ Liberty, sign-off's macro copies), the final
database, the TT SPEF, ``power/ports.sdc`` and ``activity/activity.tcl``,
and then ``sta::instance_power`` on every cell. The sign-off folders of the
clean run at 5f481e2 name a constraints folder that no longer exists, so
the clocks are taken from ``power/mode.sdc``, the func mode SDC that
sign-off wrote in that run. The reports were written outside the sign-off
folders, which were left as they are.

::

   make power-breakdown LEVEL=teq_lane \
     DIR=/var/cache/osorno/clean7build/signoff/teq_lane POWER_REPORT=REPORT
   make power-breakdown LEVEL=osorno_teq \
     DIR=/var/cache/osorno/clean7build/signoff/osorno_teq POWER_REPORT=REPORT

Each took under a minute on four threads (lane 49 s, top 27 s). The groups
are formed as follows:

- The clock network is every cell that drives a clock once ``mode.sdc`` has
  been read, exactly as sign-off forms its clock group. It is split into
  buffers and inverters, clock gates (ICG cells) and the tree builder's
  dummy loads (``clkload*``).
- A register's clock-pin power is what it still draws when every pin but
  its clock is set to density 0 (D, SI, SE, Q and QN). The rest of its power
  is register data, and its leakage is kept there.
- A register is held when no output of it toggles in the window. It counts
  as gated when its clock net, traced back through buffers and inverters,
  starts at an ICG.
- Units are the first level of the hierarchy. Clock tree cells, dummy loads,
  hold buffers (``hold*``), repair buffers (``place*``, ``wire*``,
  ``rebuffer*``, ``max_length*``, ``load_slew*`` and the like), port
  buffers and top-level registers are rows of their own.

Reconciliation
--------------

Both levels agree with sign-off's figures to the microwatt, in every group.

The lane's three SRAMs read 9.50 mW, both as the sum of
``sta::instance_power`` and in the Macro row of ``report_power``, so the two
OpenSTA commands do not differ. Sign-off's 12.50 mW comes from the lane's
limits (``[power.macro_mw]``, ``fakeram_256x128 = 1.0``), which sign-off adds
to every instance. The Liberty charges 3.03 mW of clock energy at 1.125 GHz,
and the setting brings an active 256x128 to about 4 mW. The script reads
this table from the level's sign-off configuration and shows it as a row of
its own. At the top, sign-off counts each hardened lane at its own run's
49.83 mW (199.31 mW for four), which the script reads from the lane's
``report.json`` beside the top's folder. Sign-off's internal, switching and
leakage figures leave both additions out.

The first reading of the lane's clock group came to 6.602 mW against
sign-off's 6.564 mW. Sign-off's macro copies for power turn the SRAMs'
clocked arcs into combinational ones, so that the workload's activity
passes through them. Once the SDC was read, the clock therefore ran on
through the SRAMs' read data into 384 cells behind them. The script now
disables the macros' arcs before it reads the SDC, and its clock network is
the same 1,050 cells as sign-off's.

Lane
----

::

   By group (mW)
   group                              cells  internal  switching  leakage   total
   --------------------------------  ------  --------  ---------  -------  ------
   clock tree buffers and inverters     631     2.683      3.487    0.003   6.173
   clock gates                           42     0.019      0.001    0.000   0.020
   CTS dummy loads                      377     0.369      0.000    0.002   0.371
   register clock pins                 7687     8.063      0.000    0.000   8.063
   register data                                2.812      1.727    0.020   4.559
   combinational                      55794     9.687      8.282    0.172  18.141
   taps, fillers and decaps           81737     0.000      0.000    0.000   0.000
   SRAM macros                            3     9.103      0.011    0.387   9.500
   SRAM power.macro_mw                          0.000      0.000    0.000   3.000
   total                             146271    32.735     13.508    0.585  49.828

::

   Against sign-off's figures (mW)
   figure                  sign-off  breakdown  difference
   ----------------------  --------  ---------  ----------
   clock_power_mw             6.564      6.564      +0.000
   sequential_power_mw       12.622     12.622      +0.000
   combinational_power_mw    18.141     18.141      +0.000
   macro_power_mw            12.500     12.500      +0.000
   internal_power_mw         32.735     32.735      +0.000
   switching_power_mw        13.508     13.508      +0.000
   leakage_power_mw           0.585      0.585      +0.000
   power_mw                  49.828     49.828      +0.000
   Sign-off's internal, switching and leakage figures leave out what power.macro_mw and the hardened blocks add.

::

   By unit (mW)
   unit                      cells  internal  switching  leakage  total  share
   ------------------------  -----  --------  ---------  -------  -----  -----
   u_demapper                14599     6.358      3.522    0.047  9.927  19.9%
   u_sample_buffer            5316     7.441      0.087    0.282  9.809  19.7%
   clock tree                  631     2.683      3.487    0.003  6.173  12.4%
   u_canceller                8229     3.522      2.067    0.031  5.620  11.3%
   u_ffe                      8024     3.284      2.022    0.024  5.329  10.7%
   u_stats_fifo               2025     3.537      0.075    0.136  4.748   9.5%
   u_cordic                   4385     2.235      0.926    0.009  3.170   6.4%
   u_llr_fifo                 3230     0.865      0.359    0.010  1.234   2.5%
   u_gain                     2615     0.651      0.282    0.010  0.943   1.9%
   hold buffers               7401     0.487      0.210    0.001  0.698   1.4%
   u_soft_mapper              2807     0.357      0.000    0.015  0.372   0.7%
   CTS dummy loads             377     0.369      0.000    0.002  0.371   0.7%
   top-level logic            1619     0.197      0.162    0.008  0.367   0.7%
   u_lane_ctrl                1151     0.294      0.038    0.004  0.336   0.7%
   top-level registers         419     0.237      0.006    0.001  0.244   0.5%

The SRAMs are counted in their units: two in ``u_sample_buffer`` and one
in ``u_stats_fifo``, 4.16 mW each with the added 1.0 mW.

::

   By threshold voltage (mW)
   class   cells  internal  switching  leakage   total
   ------  -----  --------  ---------  -------  ------
   SLVT    14834     4.538      2.578    0.166   7.282
   LVT     12053    14.304      7.321    0.028  21.653
   RVT     37644     4.791      3.598    0.004   8.393
   macros      3     9.103      0.011    0.387  12.500
   Taps, fillers and decaps are left out.

::

   Registers held through the window, not behind a clock gate (mW)
   unit                 registers  held  clock pins  leaf share    sum
   -------------------  ---------  ----  ----------  ----------  -----
   g_spare                    104   104       0.147       0.094  0.240
   top-level registers        419   139       0.195       0.117  0.312
   u_canceller                818    45       0.064       0.035  0.099
   u_cordic                   751    91       0.128       0.065  0.194
   u_demapper                1623   137       0.193       0.100  0.294
   u_ffe                      850    15       0.021       0.012  0.033
   u_gain                     257    85       0.120       0.065  0.185
   u_lane_ctrl                189   117       0.165       0.094  0.259
   u_llr_fifo                1140     7       0.010       0.006  0.016
   u_mbist_collar              20    20       0.028       0.014  0.042
   u_sample_buffer            927   664       0.938       0.505  1.443
   u_soft_mapper              289   253       0.357       0.183  0.540
   u_stats_fifo               300   169       0.239       0.142  0.381
   total                     7687  1846       2.606       1.432  4.037
   Clock pins: what the held registers draw with only their clock moving.
   Leaf share: the power of each one's leaf clock buffer, split evenly over that buffer's sinks.
   Held registers already behind a clock gate: 652

Clocks cost the lane 14.6 mW (29%), of which 6.56 mW is in the clock
network and 8.06 mW at the registers' clock pins. All register data takes
4.56 mW.

Of 7,687 registers, 2,498 hold their value through pass 2, and 652 of them
are already behind one of the 42 clock gates. The sample buffer's held
registers are the largest group (664 of its 927).

Top
---

::

   By group (mW)
   group                              cells  internal  switching  leakage    total
   --------------------------------  ------  --------  ---------  -------  -------
   clock tree buffers and inverters     881     2.583      2.916    0.002    5.500
   CTS dummy loads                      151     0.197      0.000    0.001    0.198
   register clock pins                 3938     5.137      0.000    0.000    5.137
   register data                                0.302      0.236    0.010    0.548
   combinational                      22090     0.672      1.510    0.055    2.237
   taps, fillers and decaps          102051     0.000      0.000    0.000    0.000
   SRAM macros                            2     6.050      0.000    0.258    6.308
   hardened blocks, own runs              4     0.000      0.000    0.000  199.311
   total                             129117    14.940      4.662    0.326  219.239

::

   Against sign-off's figures (mW)
   figure                  sign-off  breakdown  difference
   ----------------------  --------  ---------  ----------
   clock_power_mw             5.698      5.698      +0.000
   sequential_power_mw        5.685      5.685      +0.000
   combinational_power_mw     2.237      2.237      +0.000
   macro_power_mw           205.618    205.618      +0.000
   internal_power_mw         14.940     14.940      -0.000
   switching_power_mw         4.662      4.662      +0.000
   leakage_power_mw           0.326      0.326      +0.000
   power_mw                 219.239    219.239      -0.000
   Sign-off's internal, switching and leakage figures leave out what power.macro_mw and the hardened blocks add.

::

   By unit (mW)
   unit                       cells  internal  switching  leakage   total  share
   ------------------------  ------  --------  ---------  -------  ------  -----
   u_lane0                        1     0.000      0.000    0.000  49.828  22.7%
   u_lane1                        1     0.000      0.000    0.000  49.828  22.7%
   u_lane2                        1     0.000      0.000    0.000  49.828  22.7%
   u_lane3                        1     0.000      0.000    0.000  49.828  22.7%
   u_coef_loader               8657     7.742      0.000    0.276   8.018   3.7%
   clock tree                   881     2.583      2.916    0.002   5.500   2.5%
   u_llr_merger                4318     2.065      1.252    0.011   3.328   1.5%
   u_distributor               3931     0.954      0.000    0.010   0.964   0.4%
   repair buffers              1020     0.103      0.314    0.004   0.421   0.2%
   g_seg_slice                 1155     0.389      0.000    0.006   0.395   0.2%
   u_apr_splitter               687     0.357      0.000    0.004   0.360   0.2%
   port buffers                 482     0.041      0.165    0.001   0.207   0.1%
   CTS dummy loads              151     0.197      0.000    0.001   0.198   0.1%
   g_spare                      500     0.113      0.000    0.001   0.113   0.1%
   u_mbist                      367     0.109      0.000    0.002   0.110   0.1%

The top's two 64x256 SRAMs (3.15 mW each) sit in ``u_coef_loader``.

::

   By threshold voltage (mW)
   class   cells  internal  switching  leakage    total
   ------  -----  --------  ---------  -------  -------
   SLVT     4032     0.440      0.289    0.050    0.779
   LVT      7749     8.176      3.961    0.016   12.154
   RVT     15279     0.274      0.412    0.002    0.687
   macros      6     6.050      0.000    0.258  205.618
   Taps, fillers and decaps are left out.

::

   Registers held through the window, not behind a clock gate (mW)
   unit                 registers  held  clock pins  leaf share    sum
   -------------------  ---------  ----  ----------  ----------  -----
   g_bist_slice                64    64       0.091       0.053  0.143
   g_lane_reset                 4     4       0.006       0.004  0.009
   g_seg_slice                276   276       0.390       0.197  0.588
   g_spare                     80    80       0.113       0.080  0.193
   top-level registers          2     2       0.001       0.001  0.002
   u_apr_splitter             253   253       0.358       0.262  0.620
   u_coef_loader             1201  1201       1.695       0.793  2.488
   u_control_reset              1     1       0.001       0.001  0.003
   u_core_reset_sync            2     2       0.003       0.002  0.005
   u_distributor              676   676       0.956       0.488  1.444
   u_llr_merger               971    79       0.112       0.050  0.162
   u_mbist                     77    77       0.109       0.060  0.169
   u_middle_reset               1     1       0.001       0.001  0.002
   u_regs                      68    68       0.096       0.048  0.144
   u_ring_node                210   210       0.053       0.028  0.081
   u_samples_reset              1     1       0.001       0.001  0.002
   u_tap                       51    51       0.003       0.002  0.005
   total                     3938  3046       3.989       2.071  6.060
   Clock pins: what the held registers draw with only their clock moving.
   Leaf share: the power of each one's leaf clock buffer, split evenly over that buffer's sinks.
   Held registers already behind a clock gate: 0

Of the top's own 19.93 mW, clocks take 10.84 mW (54%), with 5.70 mW in
the network and 5.14 mW at the registers' clock pins. The top has no clock
gate. Note that in pass 2 no sample, a-priori or coefficient beat arrives
at the top (``smp_tvalid``, ``apr_valid`` and ``coef_valid`` stay low), so
the distributor, the a-priori splitter and the segment slices hold all their
registers in this window, though not over a whole frame.

Levers
------

Each lever is given with what it can recover at most, per lane and for the
top's own logic. A lane's figure counts four times in the top's 219.2 mW.
The figures marked as estimates rest on more than the breakdown itself.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Lever
     - Lane (mW)
     - Top (mW)
     - Figure it rests on
   * - Clock gating of held registers
     - 4.04
     - 6.06
     - Clock-pin power of the held, ungated registers (2.61 and 3.99 mW)
       plus their share of the leaf buffers (1.43 and 2.07 mW). The largest
       are ``u_sample_buffer`` (1.44) and ``u_soft_mapper`` (0.54) in the
       lane, ``u_coef_loader`` (2.49) and ``u_distributor`` (1.44) at the
       top. It is an estimate, since it assumes that whole leaves can be
       gated, leaves out the gates and their enables, and holds for the
       pass-2 window only. The spare flops (0.24 and 0.19 mW) are in it.
   * - CTS dummy loads
     - 0.9
     - 0.5
     - Their own 0.37 and 0.20 mW, plus the switching of their input
       capacitance on the clock nets (988 and 528 fF, about 0.55 and
       0.29 mW at 0.7 V and 1.125 GHz). The second part is an estimate.
       The loads balance leaves, and removing them moves skew.
   * - Clock tree buffer internal power
     - 0.17
     - 0.15
     - Internal power of the tree's buffers and inverters (2.68 and
       2.58 mW, nearly all LVT). The figure is what RVT cells would save,
       from Liberty at 20 ps and 5.76 fF (BUFx4f: 0.510 against 0.482 fJ),
       an estimate. The rest goes only with fewer leaves, which gating gives.
   * - Hold buffers
     - 0.70
     - 0.05
     - All power of the 7,401 and 2,981 ``hold*`` cells. The lane's hold
       margin is +7.0 ps at FF, so little of it can go.
   * - Repair buffers
     - 0.03
     - 0.11
     - Internal and leakage power of the 448 and 1,020 repair buffers (of
       0.21 and 0.42 mW in all). Their switching is the wire that they
       drive, which stays without them.
   * - SLVT cells to LVT
     - 0.89
     - 0.14
     - The 14,834 and 4,032 SLVT cells, each scaled by its own cell's
       LVT to SLVT ratios in Liberty. In the lane, internal power falls
       from 4.54 to 3.80 mW and leakage from 0.166 to 0.016 mW (1.12 mW in
       all to RVT). It is an estimate and an upper bound, because these
       cells sit on the paths that set the margins.
   * - SRAMs
     - none
     - none
     - 12.50 and 6.31 mW, fixed. The SRAM model charges its clock pin on
       every edge (1.345 pJ rising and falling, with no condition on chip
       select), and in the window every lane has a valid symbol in every
       cycle.

The SLVT ratios come from the TT Liberty of the kit. Internal energy is
read at 20 ps input slew and 5.76 fF load, averaged over a cell's arcs, and
leakage is the mean over its states:

=========  =========================  ====================
cell       internal SL / L / R (fJ)   leakage SL / L / R (nW)
=========  =========================  ====================
XNOR2x2    0.455 / 0.393 / 0.374      11.8 / 1.16 / 0.12
MAJx2      0.203 / 0.170 / 0.161      9.59 / 0.95 / 0.10
OA21x2     0.155 / 0.130 / 0.123      8.49 / 0.84 / 0.09
AO21x1     0.104 / 0.087 / 0.082      5.93 / 0.59 / 0.06
INVx3      0.190 / 0.129 / 0.112      7.66 / 0.75 / 0.08
SDFHx1     0.296 / 0.213 / 0.180      13.2 / 1.30 / 0.14
=========  =========================  ====================

XNOR2x2 alone is 3,228 of the lane's SLVT cells and 1.49 mW of their
internal power.

Failures on bad input
---------------------

The script was run on copies of the lane's folder with one input spoiled.
Each time it stopped with exit status 1 and this message, and make failed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Spoiled input
     - Message
   * - Activity file cut to 1,000 lines, without the loop that applies it
     - ``activity/activity.tcl sets the activity of no pin``
   * - Activity file cut inside a line
     - ``activity/activity.tcl does not read: missing close-brace``
   * - No SPEF
     - ``parasitics/TT.spef is missing or empty``
   * - Sign-off's ``power_mw`` set to 48.9 mW
     - ``the groups add up to 49.828 mW, 1.90% from sign-off's 48.900 mW``

Not run
-------

The ECO's database (release 2.2's top) was not broken down. It connects 90
spare cells of the base and routes 120 nets again. The lever figures marked as
estimates were not tried on a layout. The breakdown is at TT only, and like
sign-off it does not count glitches.
