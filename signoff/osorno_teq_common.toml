# Settings of the top: macros, modes,
# port budgets, crossings, inserted scan and the power workload and bumps.
# Included by osorno_teq.toml.

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv", "tb/models/teq_sram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv", "tb/models/teq_sram_model.sv"]

# The lane is hardened once and placed four times. Its views come from the lane's own build,
# each Liberty written in a session with that corner alone.
[[macro]]
name = "teq_lane"
lef = "build/teq_lane/teq_lane.lef"
gds = "build/teq_lane/6_final.gds"
lib = { slow = "build/teq_lane/teq_lane_slow.lib", typical = "build/teq_lane/teq_lane_typical.lib", fast = "build/teq_lane/teq_lane_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/osorno_teq.sdc"]
vars = { TEQ_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/osorno_teq.sdc"]
vars = { TEQ_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/osorno_teq.sdc"]
vars = { TEQ_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["constraints/osorno_teq.sdc"]
vars = { TEQ_MODE = "bist" }

# Scan pins keep their shift budgets in the other modes, where the SDC cuts their paths because
# scan_en is low. A lane view written before its chains are stitched has no arcs to cut, and its
# scan pins are then held to these entries.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Resets
# test_mode bypasses both reset synchronizers, so in shift and capture the pins drive the reset
# registers directly and the reset scheme holds only in func and bist.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync*meta*"]
modes = ["func", "bist"]
reason = "rst_n is asynchronous to clk and enters the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node*u_ring_reset_sync*meta*"]
modes = ["func", "bist"]
reason = "ring_rst_n is asynchronous to ring_clk and enters the ring reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode passes the reset pins around their synchronizers, and the tester holds them still through shift and capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP flops without a tck edge as IEEE 1149.1 requires, and TMS is high when it rises, so the controller stays in Test-Logic-Reset"

# Register ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*request*"]
to = ["u_regs*u_request_sync*meta*"]
reason = "the ring node's four-phase request level enters clk through teq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*acknowledge*"]
to = ["u_ring_node*u_ack_sync*meta*"]
reason = "the core's acknowledge level returns to ring_clk through teq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_reset*rst_n_out*"]
to = ["u_ring_node*u_core_up_sync*meta*"]
reason = "the ring node learns from the control region's reset copy, through teq_sync, that the core is out of reset, so it stops taking packets while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node*fifo_entry*"]
reason = "the head packet's address, write flag and data stay still from before the request rises until the node pops it on the synchronized acknowledge; a core reset leaves the request high, and a ring reset drops the request but leaves the words, the next of which is written five or more ring cycles after the core has seen the request fall"

[[crossing]]
scheme = "qualified"
from = ["u_regs*acknowledge_data*"]
reason = "read data is loaded only at the edge where the acknowledge rises and has no reset, so it holds until the core executes another request; the ring side takes it at the edge where it drops the request after the synchronized acknowledge, and after an acknowledge cut by a core reset that edge comes within two ring cycles, before a reset of minimum length ends"

# TAP and memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap*bist_request*"]
to = ["u_mbist*u_request_sync*meta*"]
reason = "MBIST_RUN sets a request level in tck whose rise the controller sees through teq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap*bist_status_request*"]
to = ["u_mbist*u_status_sync*meta*"]
reason = "the TAP toggles its status request level, and the BIST controller sees each toggle through teq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist*status_acknowledge*"]
to = ["u_tap*u_status_sync*meta*"]
reason = "the BIST controller returns each toggle on its acknowledge level, which the TAP sees through teq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist*status_done*", "u_mbist*status_busy*", "u_mbist*status_fail*"]
reason = "the controller's copy of done, busy and the fail vector loads only at the edge that returns a toggle, 2 to 3 clk cycles after the tck edge that made it, and has no reset, so neither a core reset nor a run's start moves it; the TAP takes it only at a later tck edge, once a returned toggle is through teq_sync, and toggles again at that edge, with one toggle in flight or, after a trst_n pulse shorter than two tck cycles, two, when it takes the copy at every tck edge; it takes nothing at the first returned toggle after trst_n"

# Scan
[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func", "capture", "bist"]
reason = "scan_en is low in these modes, so the scan inputs reach no flop; shift mode times them as data"

# Lockup latches where a top chain passes between clk and ring_clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 open while its clock is low holds the shifted bit half a cycle, so the chain can cross between clk and ring_clk flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for SDFH scan flops after floorplan and stitches the chains after placement"

# Power during pass 2 on all lanes
[power]
workload = "test=power"
from_ns = "pass2_start_ns"
to_ns = "pass2_end_ns"

# Bumps: one 50 um array of 20 x 3 centred on the 980.64 x 136.62 um die, VDD and VSS as a
# checkerboard (tclsh scripts/bumps.tcl map 0 0 980.64 136.62). Each bump feeds its rail at
# three points along every M9 strap of that rail under its 16 um pad, from make top-bumps.
sources.VDD = [
  ["M9", 23.225, 12.977],
  ["M9", 23.225, 18.310],
  ["M9", 23.225, 23.643],
  ["M9", 18.080, 12.977],
  ["M9", 18.080, 18.310],
  ["M9", 18.080, 23.643],
  ["M9", 12.080, 12.977],
  ["M9", 12.080, 18.310],
  ["M9", 12.080, 23.643],
  ["M9", 120.080, 12.977],
  ["M9", 120.080, 18.310],
  ["M9", 120.080, 23.643],
  ["M9", 114.080, 12.977],
  ["M9", 114.080, 18.310],
  ["M9", 114.080, 23.643],
  ["M9", 108.175, 12.977],
  ["M9", 108.175, 18.310],
  ["M9", 108.175, 23.643],
  ["M9", 222.080, 12.977],
  ["M9", 222.080, 18.310],
  ["M9", 222.080, 23.643],
  ["M9", 216.080, 12.977],
  ["M9", 216.080, 18.310],
  ["M9", 216.080, 23.643],
  ["M9", 210.080, 12.977],
  ["M9", 210.080, 18.310],
  ["M9", 210.080, 23.643],
  ["M9", 323.225, 12.977],
  ["M9", 323.225, 18.310],
  ["M9", 323.225, 23.643],
  ["M9", 318.080, 12.977],
  ["M9", 318.080, 18.310],
  ["M9", 318.080, 23.643],
  ["M9", 312.080, 12.977],
  ["M9", 312.080, 18.310],
  ["M9", 312.080, 23.643],
  ["M9", 420.080, 12.977],
  ["M9", 420.080, 18.310],
  ["M9", 420.080, 23.643],
  ["M9", 414.080, 12.977],
  ["M9", 414.080, 18.310],
  ["M9", 414.080, 23.643],
  ["M9", 408.175, 12.977],
  ["M9", 408.175, 18.310],
  ["M9", 408.175, 23.643],
  ["M9", 522.080, 12.977],
  ["M9", 522.080, 18.310],
  ["M9", 522.080, 23.643],
  ["M9", 516.080, 12.977],
  ["M9", 516.080, 18.310],
  ["M9", 516.080, 23.643],
  ["M9", 510.080, 12.977],
  ["M9", 510.080, 18.310],
  ["M9", 510.080, 23.643],
  ["M9", 623.225, 12.977],
  ["M9", 623.225, 18.310],
  ["M9", 623.225, 23.643],
  ["M9", 618.080, 12.977],
  ["M9", 618.080, 18.310],
  ["M9", 618.080, 23.643],
  ["M9", 612.080, 12.977],
  ["M9", 612.080, 18.310],
  ["M9", 612.080, 23.643],
  ["M9", 720.080, 12.977],
  ["M9", 720.080, 18.310],
  ["M9", 720.080, 23.643],
  ["M9", 714.080, 12.977],
  ["M9", 714.080, 18.310],
  ["M9", 714.080, 23.643],
  ["M9", 708.175, 12.977],
  ["M9", 708.175, 18.310],
  ["M9", 708.175, 23.643],
  ["M9", 822.080, 12.977],
  ["M9", 822.080, 18.310],
  ["M9", 822.080, 23.643],
  ["M9", 816.080, 12.977],
  ["M9", 816.080, 18.310],
  ["M9", 816.080, 23.643],
  ["M9", 810.080, 12.977],
  ["M9", 810.080, 18.310],
  ["M9", 810.080, 23.643],
  ["M9", 923.225, 12.977],
  ["M9", 923.225, 18.310],
  ["M9", 923.225, 23.643],
  ["M9", 918.080, 12.977],
  ["M9", 918.080, 18.310],
  ["M9", 918.080, 23.643],
  ["M9", 912.080, 12.977],
  ["M9", 912.080, 18.310],
  ["M9", 912.080, 23.643],
  ["M9", 72.080, 62.977],
  ["M9", 72.080, 68.310],
  ["M9", 72.080, 73.643],
  ["M9", 66.080, 62.977],
  ["M9", 66.080, 68.310],
  ["M9", 66.080, 73.643],
  ["M9", 60.080, 62.977],
  ["M9", 60.080, 68.310],
  ["M9", 60.080, 73.643],
  ["M9", 173.225, 62.977],
  ["M9", 173.225, 68.310],
  ["M9", 173.225, 73.643],
  ["M9", 168.080, 62.977],
  ["M9", 168.080, 68.310],
  ["M9", 168.080, 73.643],
  ["M9", 162.080, 62.977],
  ["M9", 162.080, 68.310],
  ["M9", 162.080, 73.643],
  ["M9", 270.080, 62.977],
  ["M9", 270.080, 68.310],
  ["M9", 270.080, 73.643],
  ["M9", 264.080, 62.977],
  ["M9", 264.080, 68.310],
  ["M9", 264.080, 73.643],
  ["M9", 258.175, 62.977],
  ["M9", 258.175, 68.310],
  ["M9", 258.175, 73.643],
  ["M9", 372.080, 62.977],
  ["M9", 372.080, 68.310],
  ["M9", 372.080, 73.643],
  ["M9", 366.080, 62.977],
  ["M9", 366.080, 68.310],
  ["M9", 366.080, 73.643],
  ["M9", 360.080, 62.977],
  ["M9", 360.080, 68.310],
  ["M9", 360.080, 73.643],
  ["M9", 473.225, 62.977],
  ["M9", 473.225, 68.310],
  ["M9", 473.225, 73.643],
  ["M9", 468.080, 62.977],
  ["M9", 468.080, 68.310],
  ["M9", 468.080, 73.643],
  ["M9", 462.080, 62.977],
  ["M9", 462.080, 68.310],
  ["M9", 462.080, 73.643],
  ["M9", 570.080, 62.977],
  ["M9", 570.080, 68.310],
  ["M9", 570.080, 73.643],
  ["M9", 564.080, 62.977],
  ["M9", 564.080, 68.310],
  ["M9", 564.080, 73.643],
  ["M9", 558.175, 62.977],
  ["M9", 558.175, 68.310],
  ["M9", 558.175, 73.643],
  ["M9", 672.080, 62.977],
  ["M9", 672.080, 68.310],
  ["M9", 672.080, 73.643],
  ["M9", 666.080, 62.977],
  ["M9", 666.080, 68.310],
  ["M9", 666.080, 73.643],
  ["M9", 660.080, 62.977],
  ["M9", 660.080, 68.310],
  ["M9", 660.080, 73.643],
  ["M9", 773.225, 62.977],
  ["M9", 773.225, 68.310],
  ["M9", 773.225, 73.643],
  ["M9", 768.080, 62.977],
  ["M9", 768.080, 68.310],
  ["M9", 768.080, 73.643],
  ["M9", 762.080, 62.977],
  ["M9", 762.080, 68.310],
  ["M9", 762.080, 73.643],
  ["M9", 870.080, 62.977],
  ["M9", 870.080, 68.310],
  ["M9", 870.080, 73.643],
  ["M9", 864.080, 62.977],
  ["M9", 864.080, 68.310],
  ["M9", 864.080, 73.643],
  ["M9", 858.175, 62.977],
  ["M9", 858.175, 68.310],
  ["M9", 858.175, 73.643],
  ["M9", 972.080, 62.977],
  ["M9", 972.080, 68.310],
  ["M9", 972.080, 73.643],
  ["M9", 966.080, 62.977],
  ["M9", 966.080, 68.310],
  ["M9", 966.080, 73.643],
  ["M9", 960.080, 62.977],
  ["M9", 960.080, 68.310],
  ["M9", 960.080, 73.643],
  ["M9", 23.225, 112.977],
  ["M9", 23.225, 118.310],
  ["M9", 23.225, 123.643],
  ["M9", 18.080, 112.977],
  ["M9", 18.080, 118.310],
  ["M9", 18.080, 123.643],
  ["M9", 12.080, 112.977],
  ["M9", 12.080, 118.310],
  ["M9", 12.080, 123.643],
  ["M9", 120.080, 112.977],
  ["M9", 120.080, 118.310],
  ["M9", 120.080, 123.643],
  ["M9", 114.080, 112.977],
  ["M9", 114.080, 118.310],
  ["M9", 114.080, 123.643],
  ["M9", 108.175, 112.977],
  ["M9", 108.175, 118.310],
  ["M9", 108.175, 123.643],
  ["M9", 222.080, 112.977],
  ["M9", 222.080, 118.310],
  ["M9", 222.080, 123.643],
  ["M9", 216.080, 112.977],
  ["M9", 216.080, 118.310],
  ["M9", 216.080, 123.643],
  ["M9", 210.080, 112.977],
  ["M9", 210.080, 118.310],
  ["M9", 210.080, 123.643],
  ["M9", 323.225, 112.977],
  ["M9", 323.225, 118.310],
  ["M9", 323.225, 123.643],
  ["M9", 318.080, 112.977],
  ["M9", 318.080, 118.310],
  ["M9", 318.080, 123.643],
  ["M9", 312.080, 112.977],
  ["M9", 312.080, 118.310],
  ["M9", 312.080, 123.643],
  ["M9", 420.080, 112.977],
  ["M9", 420.080, 118.310],
  ["M9", 420.080, 123.643],
  ["M9", 414.080, 112.977],
  ["M9", 414.080, 118.310],
  ["M9", 414.080, 123.643],
  ["M9", 408.175, 112.977],
  ["M9", 408.175, 118.310],
  ["M9", 408.175, 123.643],
  ["M9", 522.080, 112.977],
  ["M9", 522.080, 118.310],
  ["M9", 522.080, 123.643],
  ["M9", 516.080, 112.977],
  ["M9", 516.080, 118.310],
  ["M9", 516.080, 123.643],
  ["M9", 510.080, 112.977],
  ["M9", 510.080, 118.310],
  ["M9", 510.080, 123.643],
  ["M9", 623.225, 112.977],
  ["M9", 623.225, 118.310],
  ["M9", 623.225, 123.643],
  ["M9", 618.080, 112.977],
  ["M9", 618.080, 118.310],
  ["M9", 618.080, 123.643],
  ["M9", 612.080, 112.977],
  ["M9", 612.080, 118.310],
  ["M9", 612.080, 123.643],
  ["M9", 720.080, 112.977],
  ["M9", 720.080, 118.310],
  ["M9", 720.080, 123.643],
  ["M9", 714.080, 112.977],
  ["M9", 714.080, 118.310],
  ["M9", 714.080, 123.643],
  ["M9", 708.175, 112.977],
  ["M9", 708.175, 118.310],
  ["M9", 708.175, 123.643],
  ["M9", 822.080, 112.977],
  ["M9", 822.080, 118.310],
  ["M9", 822.080, 123.643],
  ["M9", 816.080, 112.977],
  ["M9", 816.080, 118.310],
  ["M9", 816.080, 123.643],
  ["M9", 810.080, 112.977],
  ["M9", 810.080, 118.310],
  ["M9", 810.080, 123.643],
  ["M9", 923.225, 112.977],
  ["M9", 923.225, 118.310],
  ["M9", 923.225, 123.643],
  ["M9", 918.080, 112.977],
  ["M9", 918.080, 118.310],
  ["M9", 918.080, 123.643],
  ["M9", 912.080, 112.977],
  ["M9", 912.080, 118.310],
  ["M9", 912.080, 123.643],
]
sources.VSS = [
  ["M9", 69.080, 12.977],
  ["M9", 69.080, 18.310],
  ["M9", 69.080, 23.643],
  ["M9", 63.080, 12.977],
  ["M9", 63.080, 18.310],
  ["M9", 63.080, 23.643],
  ["M9", 57.675, 12.977],
  ["M9", 57.675, 18.310],
  ["M9", 57.675, 23.643],
  ["M9", 171.080, 12.977],
  ["M9", 171.080, 18.310],
  ["M9", 171.080, 23.643],
  ["M9", 165.080, 12.977],
  ["M9", 165.080, 18.310],
  ["M9", 165.080, 23.643],
  ["M9", 159.080, 12.977],
  ["M9", 159.080, 18.310],
  ["M9", 159.080, 23.643],
  ["M9", 272.725, 12.977],
  ["M9", 272.725, 18.310],
  ["M9", 272.725, 23.643],
  ["M9", 267.080, 12.977],
  ["M9", 267.080, 18.310],
  ["M9", 267.080, 23.643],
  ["M9", 261.080, 12.977],
  ["M9", 261.080, 18.310],
  ["M9", 261.080, 23.643],
  ["M9", 369.080, 12.977],
  ["M9", 369.080, 18.310],
  ["M9", 369.080, 23.643],
  ["M9", 363.080, 12.977],
  ["M9", 363.080, 18.310],
  ["M9", 363.080, 23.643],
  ["M9", 357.675, 12.977],
  ["M9", 357.675, 18.310],
  ["M9", 357.675, 23.643],
  ["M9", 471.080, 12.977],
  ["M9", 471.080, 18.310],
  ["M9", 471.080, 23.643],
  ["M9", 465.080, 12.977],
  ["M9", 465.080, 18.310],
  ["M9", 465.080, 23.643],
  ["M9", 459.080, 12.977],
  ["M9", 459.080, 18.310],
  ["M9", 459.080, 23.643],
  ["M9", 572.725, 12.977],
  ["M9", 572.725, 18.310],
  ["M9", 572.725, 23.643],
  ["M9", 567.080, 12.977],
  ["M9", 567.080, 18.310],
  ["M9", 567.080, 23.643],
  ["M9", 561.080, 12.977],
  ["M9", 561.080, 18.310],
  ["M9", 561.080, 23.643],
  ["M9", 669.080, 12.977],
  ["M9", 669.080, 18.310],
  ["M9", 669.080, 23.643],
  ["M9", 663.080, 12.977],
  ["M9", 663.080, 18.310],
  ["M9", 663.080, 23.643],
  ["M9", 657.675, 12.977],
  ["M9", 657.675, 18.310],
  ["M9", 657.675, 23.643],
  ["M9", 771.080, 12.977],
  ["M9", 771.080, 18.310],
  ["M9", 771.080, 23.643],
  ["M9", 765.080, 12.977],
  ["M9", 765.080, 18.310],
  ["M9", 765.080, 23.643],
  ["M9", 759.080, 12.977],
  ["M9", 759.080, 18.310],
  ["M9", 759.080, 23.643],
  ["M9", 872.725, 12.977],
  ["M9", 872.725, 18.310],
  ["M9", 872.725, 23.643],
  ["M9", 867.080, 12.977],
  ["M9", 867.080, 18.310],
  ["M9", 867.080, 23.643],
  ["M9", 861.080, 12.977],
  ["M9", 861.080, 18.310],
  ["M9", 861.080, 23.643],
  ["M9", 969.080, 12.977],
  ["M9", 969.080, 18.310],
  ["M9", 969.080, 23.643],
  ["M9", 963.080, 12.977],
  ["M9", 963.080, 18.310],
  ["M9", 963.080, 23.643],
  ["M9", 957.675, 12.977],
  ["M9", 957.675, 18.310],
  ["M9", 957.675, 23.643],
  ["M9", 21.080, 62.977],
  ["M9", 21.080, 68.310],
  ["M9", 21.080, 73.643],
  ["M9", 15.080, 62.977],
  ["M9", 15.080, 68.310],
  ["M9", 15.080, 73.643],
  ["M9", 9.080, 62.977],
  ["M9", 9.080, 68.310],
  ["M9", 9.080, 73.643],
  ["M9", 122.725, 62.977],
  ["M9", 122.725, 68.310],
  ["M9", 122.725, 73.643],
  ["M9", 117.080, 62.977],
  ["M9", 117.080, 68.310],
  ["M9", 117.080, 73.643],
  ["M9", 111.080, 62.977],
  ["M9", 111.080, 68.310],
  ["M9", 111.080, 73.643],
  ["M9", 219.080, 62.977],
  ["M9", 219.080, 68.310],
  ["M9", 219.080, 73.643],
  ["M9", 213.080, 62.977],
  ["M9", 213.080, 68.310],
  ["M9", 213.080, 73.643],
  ["M9", 207.675, 62.977],
  ["M9", 207.675, 68.310],
  ["M9", 207.675, 73.643],
  ["M9", 321.080, 62.977],
  ["M9", 321.080, 68.310],
  ["M9", 321.080, 73.643],
  ["M9", 315.080, 62.977],
  ["M9", 315.080, 68.310],
  ["M9", 315.080, 73.643],
  ["M9", 309.080, 62.977],
  ["M9", 309.080, 68.310],
  ["M9", 309.080, 73.643],
  ["M9", 422.725, 62.977],
  ["M9", 422.725, 68.310],
  ["M9", 422.725, 73.643],
  ["M9", 417.080, 62.977],
  ["M9", 417.080, 68.310],
  ["M9", 417.080, 73.643],
  ["M9", 411.080, 62.977],
  ["M9", 411.080, 68.310],
  ["M9", 411.080, 73.643],
  ["M9", 519.080, 62.977],
  ["M9", 519.080, 68.310],
  ["M9", 519.080, 73.643],
  ["M9", 513.080, 62.977],
  ["M9", 513.080, 68.310],
  ["M9", 513.080, 73.643],
  ["M9", 507.675, 62.977],
  ["M9", 507.675, 68.310],
  ["M9", 507.675, 73.643],
  ["M9", 621.080, 62.977],
  ["M9", 621.080, 68.310],
  ["M9", 621.080, 73.643],
  ["M9", 615.080, 62.977],
  ["M9", 615.080, 68.310],
  ["M9", 615.080, 73.643],
  ["M9", 609.080, 62.977],
  ["M9", 609.080, 68.310],
  ["M9", 609.080, 73.643],
  ["M9", 722.725, 62.977],
  ["M9", 722.725, 68.310],
  ["M9", 722.725, 73.643],
  ["M9", 717.080, 62.977],
  ["M9", 717.080, 68.310],
  ["M9", 717.080, 73.643],
  ["M9", 711.080, 62.977],
  ["M9", 711.080, 68.310],
  ["M9", 711.080, 73.643],
  ["M9", 819.080, 62.977],
  ["M9", 819.080, 68.310],
  ["M9", 819.080, 73.643],
  ["M9", 813.080, 62.977],
  ["M9", 813.080, 68.310],
  ["M9", 813.080, 73.643],
  ["M9", 807.675, 62.977],
  ["M9", 807.675, 68.310],
  ["M9", 807.675, 73.643],
  ["M9", 921.080, 62.977],
  ["M9", 921.080, 68.310],
  ["M9", 921.080, 73.643],
  ["M9", 915.080, 62.977],
  ["M9", 915.080, 68.310],
  ["M9", 915.080, 73.643],
  ["M9", 909.080, 62.977],
  ["M9", 909.080, 68.310],
  ["M9", 909.080, 73.643],
  ["M9", 69.080, 112.977],
  ["M9", 69.080, 118.310],
  ["M9", 69.080, 123.643],
  ["M9", 63.080, 112.977],
  ["M9", 63.080, 118.310],
  ["M9", 63.080, 123.643],
  ["M9", 57.675, 112.977],
  ["M9", 57.675, 118.310],
  ["M9", 57.675, 123.643],
  ["M9", 171.080, 112.977],
  ["M9", 171.080, 118.310],
  ["M9", 171.080, 123.643],
  ["M9", 165.080, 112.977],
  ["M9", 165.080, 118.310],
  ["M9", 165.080, 123.643],
  ["M9", 159.080, 112.977],
  ["M9", 159.080, 118.310],
  ["M9", 159.080, 123.643],
  ["M9", 272.725, 112.977],
  ["M9", 272.725, 118.310],
  ["M9", 272.725, 123.643],
  ["M9", 267.080, 112.977],
  ["M9", 267.080, 118.310],
  ["M9", 267.080, 123.643],
  ["M9", 261.080, 112.977],
  ["M9", 261.080, 118.310],
  ["M9", 261.080, 123.643],
  ["M9", 369.080, 112.977],
  ["M9", 369.080, 118.310],
  ["M9", 369.080, 123.643],
  ["M9", 363.080, 112.977],
  ["M9", 363.080, 118.310],
  ["M9", 363.080, 123.643],
  ["M9", 357.675, 112.977],
  ["M9", 357.675, 118.310],
  ["M9", 357.675, 123.643],
  ["M9", 471.080, 112.977],
  ["M9", 471.080, 118.310],
  ["M9", 471.080, 123.643],
  ["M9", 465.080, 112.977],
  ["M9", 465.080, 118.310],
  ["M9", 465.080, 123.643],
  ["M9", 459.080, 112.977],
  ["M9", 459.080, 118.310],
  ["M9", 459.080, 123.643],
  ["M9", 572.725, 112.977],
  ["M9", 572.725, 118.310],
  ["M9", 572.725, 123.643],
  ["M9", 567.080, 112.977],
  ["M9", 567.080, 118.310],
  ["M9", 567.080, 123.643],
  ["M9", 561.080, 112.977],
  ["M9", 561.080, 118.310],
  ["M9", 561.080, 123.643],
  ["M9", 669.080, 112.977],
  ["M9", 669.080, 118.310],
  ["M9", 669.080, 123.643],
  ["M9", 663.080, 112.977],
  ["M9", 663.080, 118.310],
  ["M9", 663.080, 123.643],
  ["M9", 657.675, 112.977],
  ["M9", 657.675, 118.310],
  ["M9", 657.675, 123.643],
  ["M9", 771.080, 112.977],
  ["M9", 771.080, 118.310],
  ["M9", 771.080, 123.643],
  ["M9", 765.080, 112.977],
  ["M9", 765.080, 118.310],
  ["M9", 765.080, 123.643],
  ["M9", 759.080, 112.977],
  ["M9", 759.080, 118.310],
  ["M9", 759.080, 123.643],
  ["M9", 872.725, 112.977],
  ["M9", 872.725, 118.310],
  ["M9", 872.725, 123.643],
  ["M9", 867.080, 112.977],
  ["M9", 867.080, 118.310],
  ["M9", 867.080, 123.643],
  ["M9", 861.080, 112.977],
  ["M9", 861.080, 118.310],
  ["M9", 861.080, 123.643],
  ["M9", 969.080, 112.977],
  ["M9", 969.080, 118.310],
  ["M9", 969.080, 123.643],
  ["M9", 963.080, 112.977],
  ["M9", 963.080, 118.310],
  ["M9", 963.080, 123.643],
  ["M9", 957.675, 112.977],
  ["M9", 957.675, 118.310],
  ["M9", 957.675, 123.643],
]
