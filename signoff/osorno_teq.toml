include = ["signoff/osorno_teq.limits.toml", "signoff/osorno_teq_common.toml"]
design = "designs/osorno_teq.json"
# The top holds four lanes, about 280,000 cells flat, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/osorno_teq/1_2_yosys.v"
odb = "build/osorno_teq/6_final.odb"
gds = "build/osorno_teq/6_final.gds"

# Power of release 3.0: 5% below release 2.2's 219.2 mW at TT in pass 2,
# the four lanes included
[[goal]]
figure = "power_mw"
max = 208.2
