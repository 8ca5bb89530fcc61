include = "signoff/teq_lane.limits.toml"
design = "designs/teq_lane.json"

[files]
synth = "build/teq_lane/1_2_yosys.v"
odb = "build/teq_lane/6_final.odb"
gds = "build/teq_lane/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv", "tb/models/teq_sram_model.sv"]

# The lane is tested where it stands in the top's bench, which also holds the top's SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv", "tb/models/teq_sram_model.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/teq_lane.sdc"]
vars = { TEQ_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/teq_lane.sdc"]
vars = { TEQ_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/teq_lane.sdc"]
vars = { TEQ_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["constraints/teq_lane.sdc"]
vars = { TEQ_MODE = "bist" }

# Port budgets
#
# Every spine port of the lane meets a register slice of the top standing right under it, a few
# tens of um away. Figures are at SS with the 5% derate. A top slice launches 68 ps after its
# clock (DFFHQNx1), and a BUFx4 with 40 um of M2 to M4 adds about 45 ps on the way to the lane's
# pin. Port registers sit within 44 ps (5% of the period) of their own level's mean clock
# arrival, and the top's tree matches the lane's insertion delay to about the same, so we allow
# 90 ps between the two levels. That is about 205 ps, so an input is given to the lane 250 ps
# after the mean edge and the lane keeps 889 - 27 - 250 = 612 ps for its own path.
#
# The lane's outputs come straight from registers. On the top's side a wire, a buffer and the
# slice's 30 ps setup plus the same 90 ps of arrival spread need about 165 ps. The top is given
# 400 ps, so the lane must reach its pins 889 - 27 - 400 = 462 ps after its clock, which a
# register, an output buffer and up to 90 um of wire to the south edge do in about 150 ps.
[[timing.port]]
name = ["seg_*", "llr_*", "apr_*", "bist_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.400]

# rst_n leaves the top's reset synchronizer in the control region at the west end and runs up
# to 650 um along the spine to lane 3, about 420 ps through six BUFx4 stages of 100 um. With the
# 68 ps launch and 90 ps of spread that is about 580 ps. The lane keeps 262 ps, which covers its
# port registers on rst_n and the few gates in front of them, but no reset tree.
[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.600]

# Scan pins move in shift only (10 ns). The top's own scan pins get 4.0 ns from outside, and the
# top needs about 600 ps more to run from its west edge to lane 3, so the lane's scan pins are
# given 4.6 ns. A lane chain ends at a lockup latch that opens at the falling edge (5.0 ns), and
# the lane then has 10 - 0.027 - 4.6 - 5.0 = 373 ps to reach scan_out through the latch, the
# AND with scan_en and a buffer.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

# The top's slice buffers drive the lane, and an output sees its wire and a top buffer
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for SDFH scan flops after floorplan and stitches the chains after placement"

# The lane counts its a-priori beats itself
[[allow]]
what = "unread_input"
names = ["apr_last"]
reason = "the lane counts a-priori beats modulo 810 and never reads apr_last, so that a misframed stream cannot upset its statistics FIFO; the pin keeps its place in the spine's order, and the top ties it"

# The lockup latch at the end of each chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends on a DLLx1 that is open while clk is low, so the next chain or the top's flops see the shifted bit half a cycle late"

# Power during pass 2
[power]
workload = "test=power"
from_ns = "pass2_start_ns"
to_ns = "pass2_end_ns"

# Power of release 3.0: 5% below release 2.2's 49.83 mW at TT in pass 2
[[goal]]
figure = "power_mw"
max = 47.3
