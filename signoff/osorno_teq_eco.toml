# Revision 1 of the top: the metal-only ECO (STATUS bit 1, REVISION 1) on the
# base's routed top. The same locked limits and shared settings as the base;
# the design is the patched copy of the RTL and bench that make eco-source
# writes, and the layout is the ECO's.
include = ["signoff/osorno_teq.limits.toml", "signoff/osorno_teq_common.toml"]
design = "designs/osorno_teq_eco.json"
# The top holds four lanes, about 280,000 cells flat, so every tool gets three times its time-out
patience = 3

[files]
# Synthesis of the patched RTL, which equiv compares with the ECO's netlist
synth = "build/osorno_teq_eco/1_2_yosys.v"
odb = "build/osorno_teq_eco/6_final.odb"
gds = "build/osorno_teq_eco/6_final.gds"

# A metal-only change: no cell added, moved or removed, the same cells in the
# same places below M1, the same pins and outline, and M1 and the supply mesh
# on M8 and M9 as the base has them
[frozen]
start = "build/osorno_teq/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M8", "M9", "V8"]
reason = "revision 1 is made in metal on the base's layers: spare cells and tie cells already placed in the base are joined by new wires on M2 to M7"
