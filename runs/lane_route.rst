Lane clock tree, routing and GDS
================================

The placed four-tap lane of the scan record went on through the clock tree,
global and detailed routing, fill and the final report. Four threads, on a
machine that other runs kept at a load of 5 to 15.

::

   make lane-cts lane-route lane-final
   make lane-views lane-chains

Clock tree
----------

Before the tree is built, ``flow/pre_cts.tcl`` sets the clock wires' RC to
M5 and takes the three SRAMs' clock pins off the clock net. The tree is built
of BUFx12f and BUFx12 in LVT. ``flow/post_cts.tcl`` then hangs each SRAM on
the register leaf whose buffer is nearest its clock pin, marks the tree as
built, reads the SDC again so that the port budgets count from the registers'
mean arrival, and repairs setup and hold.

::

   Clock pins of 3 SRAMs taken off the tree
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 6225
   [INFO CTS-0100]  Leaf buffers 316
   [INFO CTS-0102]  Path depth 4 - 5
   u_sample_buffer/u_bank0/u_macro clock on clknet_leaf_90_clk_regs, driver 25.6 um away
   u_sample_buffer/u_bank1/u_macro clock on clknet_leaf_94_clk_regs, driver 20.3 um away
   u_stats_fifo/u_sram/u_macro clock on clknet_leaf_157_clk_regs, driver 16.9 um away
   [INFO RSZ-0046] Found 2079 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2973 hold buffers.

The 42 clock gates sit on a tree of their own, three buffers deep, and each
gated net gets two more levels under its gate. The worst skew that the
report names is that of a gate's enable path, where the gate is clocked at
128 ps and the launching flop at 284 ps. Most hold buffers went onto scan
paths, where a flop's QN runs straight into its neighbour's SI and
neighbours may hang on different leaves.

Global route
------------

The global router found no overflow on any layer, and the repairs after it
added 155 hold buffers and two slew buffers.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              510456        153433           30.06%             0 /  0 /  0
   M3              659780        180056           27.29%             0 /  0 /  0
   M4              521117         59885           11.49%             0 /  0 /  0
   M5              518236         18404            3.55%             0 /  0 /  0
   M6              396694         15083            3.80%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 339604 um
   [INFO FLW-0009] Clock clk slack 37.785

Detailed route
--------------

The first pass of the detailed router left 14,430 violations and took 22
minutes on the loaded machine. The passes after it converged without help,
so the run was left alone:

::

   [INFO DRT-0199]   Number of violations = 14430.
   [INFO DRT-0199]   Number of violations = 1758.
   [INFO DRT-0199]   Number of violations = 1166.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 1:28:08[h:]min:sec. CPU time: user 19923.37 sys 328.66 (382%). Peak memory: 20005824KB.

The router peaked at 20 GB, which is worth knowing before two lane routes
are started side by side on this machine. Fill, the final report and the GDS
took four minutes more. The flow's own drop analysis, fed over all M6
straps, read 2.06% on VDD and 2.22% on VSS.

Results
-------

Slack after routing is sign-off's, from extracted parasitics in the func mode.

=================================  ================  ===============  ===============
figure                             placement         global route     routed
=================================  ================  ===============  ===============
setup, slow                        +65.4 ps (ideal)  +37.8 ps         +55.4 ps
hold, worst corner                 -7.6 ps (ideal)   +10.0 ps         +2.4 ps (fast)
overflow                           n/a               0                n/a
DRC (router)                       n/a               n/a              0
hold buffers                       0                 3,128            3,128
cells (netlist, no fill or taps)   53,841            n/a              58,026
SLVT                               28.8%             27.2% (at CTS)   27.1%
=================================  ================  ===============  ===============

The routed netlist holds 15,717 SLVT, 11,630 LVT and 30,679 RVT cells
(``tclsh scripts/slvt_share.tcl``). The views for the top and the chain list
were written from this database.
