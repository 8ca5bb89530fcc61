{
  "top": "osorno_teq",
  "files": [
    "build/eco/src/rtl/lane/teq_lane_pkg.sv",
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/lane/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 5, "target_ns": 5},
    {"port": "tck", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "osorno_teq_tb",
    "files": ["build/eco/src/tb/osorno_teq_tb.sv"],
    "inc": [],
    "data": ["tests/cases/stream", "tests/cases/gain"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=power",
      "+test=backpressure +seed=3",
      "+test=carriers +seed=1",
      "+test=pause",
      "+test=core_reset +seed=5",
      "+test=ring +seed=2",
      "+test=tap_bist",
      "+test=bist_fault +fault_sram=u_lane2.u_stats,u_lane0.u_bank0,u_bank1,u_demap_sram +fault_kind=stuck1,stuck0,stuck0,stuck1 +fault_word=17,0,255,63 +fault_bit=3,127,0,255",
      "+test=bist_fault +fault_sram=u_lane1.u_bank0,u_lane0.u_stats,u_lane3.u_bank0,u_filter_sram +fault_kind=rise_sets,rise_sets,fall_sets,fall_sets +fault_word=200,40,3,61 +fault_aggressor=100,41,254,0 +fault_bit=70",
      "+test=resets +seed=7",
      "+test=resets +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/teq_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "teq_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/osorno_teq/config.mk", "sdc": ["constraints/osorno_teq.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
