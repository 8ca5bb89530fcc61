include = "signoff/osorno_teq.limits.toml"
design = "designs/osorno_teq.json"
# The top holds four lanes, about 280,000 cells flat, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/osorno_teq/1_2_yosys.v"
odb = "build/osorno_teq/6_final.odb"
gds = "build/osorno_teq/6_final.gds"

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
reason = "the head packet's address, write flag and data stay still from before the request rises until the acknowledge has returned"

[[crossing]]
scheme = "qualified"
from = ["u_regs*acknowledge_data*"]
reason = "read data is loaded on the edge where the acknowledge rises and holds until the next request, and the ring side takes it after the synchronized acknowledge"

# TAP and memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap*bist_request*"]
to = ["u_mbist*u_request_sync*meta*"]
reason = "MBIST_RUN sets a request level in tck whose rise the controller sees through teq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist*done*", "u_mbist*busy*"]
to = ["u_tap*u_status_sync*meta*"]
reason = "done and busy are levels that the TAP captures through teq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist*fail*"]
reason = "the fail vector is still from the moment done rises until the next run, and MBIST_RESULT shows it only with the synchronized done"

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
# three points along the M9 strap under its 16 um pad, from make top-bumps.
sources.VDD = [
  ["M9", 18.780, 12.977],
  ["M9", 18.780, 18.310],
  ["M9", 18.780, 23.643],
  ["M9", 118.780, 12.977],
  ["M9", 118.780, 18.310],
  ["M9", 118.780, 23.643],
  ["M9", 218.780, 12.977],
  ["M9", 218.780, 18.310],
  ["M9", 218.780, 23.643],
  ["M9", 318.780, 12.977],
  ["M9", 318.780, 18.310],
  ["M9", 318.780, 23.643],
  ["M9", 418.780, 12.977],
  ["M9", 418.780, 18.310],
  ["M9", 418.780, 23.643],
  ["M9", 518.780, 12.977],
  ["M9", 518.780, 18.310],
  ["M9", 518.780, 23.643],
  ["M9", 618.780, 12.977],
  ["M9", 618.780, 18.310],
  ["M9", 618.780, 23.643],
  ["M9", 718.780, 12.977],
  ["M9", 718.780, 18.310],
  ["M9", 718.780, 23.643],
  ["M9", 818.780, 12.977],
  ["M9", 818.780, 18.310],
  ["M9", 818.780, 23.643],
  ["M9", 918.780, 12.977],
  ["M9", 918.780, 18.310],
  ["M9", 918.780, 23.643],
  ["M9", 68.780, 62.977],
  ["M9", 68.780, 68.310],
  ["M9", 68.780, 73.643],
  ["M9", 168.780, 62.977],
  ["M9", 168.780, 68.310],
  ["M9", 168.780, 73.643],
  ["M9", 268.780, 62.977],
  ["M9", 268.780, 68.310],
  ["M9", 268.780, 73.643],
  ["M9", 368.780, 62.977],
  ["M9", 368.780, 68.310],
  ["M9", 368.780, 73.643],
  ["M9", 468.780, 62.977],
  ["M9", 468.780, 68.310],
  ["M9", 468.780, 73.643],
  ["M9", 568.780, 62.977],
  ["M9", 568.780, 68.310],
  ["M9", 568.780, 73.643],
  ["M9", 668.780, 62.977],
  ["M9", 668.780, 68.310],
  ["M9", 668.780, 73.643],
  ["M9", 768.780, 62.977],
  ["M9", 768.780, 68.310],
  ["M9", 768.780, 73.643],
  ["M9", 868.780, 62.977],
  ["M9", 868.780, 68.310],
  ["M9", 868.780, 73.643],
  ["M9", 968.780, 62.977],
  ["M9", 968.780, 68.310],
  ["M9", 968.780, 73.643],
  ["M9", 18.780, 112.977],
  ["M9", 18.780, 118.310],
  ["M9", 18.780, 123.643],
  ["M9", 118.780, 112.977],
  ["M9", 118.780, 118.310],
  ["M9", 118.780, 123.643],
  ["M9", 218.780, 112.977],
  ["M9", 218.780, 118.310],
  ["M9", 218.780, 123.643],
  ["M9", 318.780, 112.977],
  ["M9", 318.780, 118.310],
  ["M9", 318.780, 123.643],
  ["M9", 418.780, 112.977],
  ["M9", 418.780, 118.310],
  ["M9", 418.780, 123.643],
  ["M9", 518.780, 112.977],
  ["M9", 518.780, 118.310],
  ["M9", 518.780, 123.643],
  ["M9", 618.780, 112.977],
  ["M9", 618.780, 118.310],
  ["M9", 618.780, 123.643],
  ["M9", 718.780, 112.977],
  ["M9", 718.780, 118.310],
  ["M9", 718.780, 123.643],
  ["M9", 818.780, 112.977],
  ["M9", 818.780, 118.310],
  ["M9", 818.780, 123.643],
  ["M9", 918.780, 112.977],
  ["M9", 918.780, 118.310],
  ["M9", 918.780, 123.643],
]
sources.VSS = [
  ["M9", 65.580, 12.977],
  ["M9", 65.580, 18.310],
  ["M9", 65.580, 23.643],
  ["M9", 165.580, 12.977],
  ["M9", 165.580, 18.310],
  ["M9", 165.580, 23.643],
  ["M9", 265.580, 12.977],
  ["M9", 265.580, 18.310],
  ["M9", 265.580, 23.643],
  ["M9", 365.580, 12.977],
  ["M9", 365.580, 18.310],
  ["M9", 365.580, 23.643],
  ["M9", 465.580, 12.977],
  ["M9", 465.580, 18.310],
  ["M9", 465.580, 23.643],
  ["M9", 565.580, 12.977],
  ["M9", 565.580, 18.310],
  ["M9", 565.580, 23.643],
  ["M9", 665.580, 12.977],
  ["M9", 665.580, 18.310],
  ["M9", 665.580, 23.643],
  ["M9", 765.580, 12.977],
  ["M9", 765.580, 18.310],
  ["M9", 765.580, 23.643],
  ["M9", 865.580, 12.977],
  ["M9", 865.580, 18.310],
  ["M9", 865.580, 23.643],
  ["M9", 965.580, 12.977],
  ["M9", 965.580, 18.310],
  ["M9", 965.580, 23.643],
  ["M9", 15.580, 62.977],
  ["M9", 15.580, 68.310],
  ["M9", 15.580, 73.643],
  ["M9", 115.580, 62.977],
  ["M9", 115.580, 68.310],
  ["M9", 115.580, 73.643],
  ["M9", 215.580, 62.977],
  ["M9", 215.580, 68.310],
  ["M9", 215.580, 73.643],
  ["M9", 315.580, 62.977],
  ["M9", 315.580, 68.310],
  ["M9", 315.580, 73.643],
  ["M9", 415.580, 62.977],
  ["M9", 415.580, 68.310],
  ["M9", 415.580, 73.643],
  ["M9", 515.580, 62.977],
  ["M9", 515.580, 68.310],
  ["M9", 515.580, 73.643],
  ["M9", 615.580, 62.977],
  ["M9", 615.580, 68.310],
  ["M9", 615.580, 73.643],
  ["M9", 715.580, 62.977],
  ["M9", 715.580, 68.310],
  ["M9", 715.580, 73.643],
  ["M9", 815.580, 62.977],
  ["M9", 815.580, 68.310],
  ["M9", 815.580, 73.643],
  ["M9", 915.580, 62.977],
  ["M9", 915.580, 68.310],
  ["M9", 915.580, 73.643],
  ["M9", 65.580, 112.977],
  ["M9", 65.580, 118.310],
  ["M9", 65.580, 123.643],
  ["M9", 165.580, 112.977],
  ["M9", 165.580, 118.310],
  ["M9", 165.580, 123.643],
  ["M9", 265.580, 112.977],
  ["M9", 265.580, 118.310],
  ["M9", 265.580, 123.643],
  ["M9", 365.580, 112.977],
  ["M9", 365.580, 118.310],
  ["M9", 365.580, 123.643],
  ["M9", 465.580, 112.977],
  ["M9", 465.580, 118.310],
  ["M9", 465.580, 123.643],
  ["M9", 565.580, 112.977],
  ["M9", 565.580, 118.310],
  ["M9", 565.580, 123.643],
  ["M9", 665.580, 112.977],
  ["M9", 665.580, 118.310],
  ["M9", 665.580, 123.643],
  ["M9", 765.580, 112.977],
  ["M9", 765.580, 118.310],
  ["M9", 765.580, 123.643],
  ["M9", 865.580, 112.977],
  ["M9", 865.580, 118.310],
  ["M9", 865.580, 123.643],
  ["M9", 965.580, 112.977],
  ["M9", 965.580, 118.310],
  ["M9", 965.580, 123.643],
]
