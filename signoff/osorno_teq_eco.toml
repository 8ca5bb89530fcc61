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
# on M8 and M9 as the base has them. Each spare pin that the netlist patch
# joins gets a VIA12 on its M1 pin, so the nets that the patch touches are
# excepted, by name, and no other: the nets that it creates (eco_*) and the
# base nets that it names whose M1 changes, one by one, written as the frozen
# check prints them (brackets as they are; a net inside a generate block or a
# unit with a dot before its own name). One net that the patch names shows no
# M1 change on the release base's ECO and is not listed, since the check
# fails an except name that matches nothing: g_spare[15]'s u_flop_0_QN.
# Every other net's M1 and
# vias, and all of M8, V8 and M9, are compared.
[frozen]
start = "build/osorno_teq/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M8", "M9", "V8"]
except = [
  "eco_*",
  "g_spare[0].u_group.tie",
  "g_spare[0].u_group.u_flop_0_QN",
  "g_spare[2].u_group.tie",
  "g_spare[3].u_group.tie",
  "g_spare[4].u_group.tie",
  "g_spare[5].u_group.tie",
  "g_spare[6].u_group.tie",
  "g_spare[7].u_group.tie",
  "g_spare[10].u_group.tie",
  "g_spare[10].u_group.u_flop_0_QN",
  "g_spare[10].u_group.u_flop_1_QN",
  "g_spare[11].u_group.tie",
  "g_spare[11].u_group.u_flop_0_QN",
  "g_spare[11].u_group.u_flop_1_QN",
  "g_spare[12].u_group.tie",
  "g_spare[12].u_group.u_flop_0_QN",
  "g_spare[12].u_group.u_flop_1_QN",
  "g_spare[13].u_group.tie",
  "g_spare[13].u_group.u_flop_0_QN",
  "g_spare[13].u_group.u_flop_1_QN",
  "g_spare[14].u_group.tie",
  "g_spare[14].u_group.u_flop_0_QN",
  "g_spare[14].u_group.u_flop_1_QN",
  "g_spare[15].u_group.tie",
  "g_spare[15].u_group.u_flop_1_QN",
  "g_spare[16].u_group.tie",
  "apr_last",
  "net4891",
  "ring_request_addr[2]",
  "ring_request_data[1]",
  "ring_request_write",
  "u_apr_splitter/_008_",
  "u_apr_splitter/_010_",
  "u_apr_splitter/_011_",
  "u_control_reset/_0_",
  "u_regs.revision[0]",
  "u_regs/_134_",
  "u_regs/_136_",
  "u_regs/_152_",
  "u_regs/_213_",
  "u_regs/_261_",
  "u_regs/_273_",
]
reason = "revision 1 is made in metal on the base's layers: spare and tie cells already placed in the base are joined by new wires on M2 to M7, reaching each joined pin by a VIA12 on its M1 pin; the excepted nets are exactly those that eco/netlist.patch touches and whose M1 changes"
