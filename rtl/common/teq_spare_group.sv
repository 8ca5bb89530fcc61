// Spare cells for metal-only changes. Every input is tied low by the group's
// own tie cell and no output drives a net. The flops become scan flops and
// join the chains like any other, so a flop that a later change takes is
// already on a chain. The flow places each group on its region's grid and
// keeps it through every repair.

module teq_spare_group (
  input logic clk
);

  logic tie;

  (* keep *) TIELOx1_ASAP7_75t_L u_tie (.L(tie));

  // Flops
  (* keep *) DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(tie), .QN());
  (* keep *) DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(tie), .QN());
  (* keep *) DFFHQNx1_ASAP7_75t_L u_flop_2 (.CLK(clk), .D(tie), .QN());
  (* keep *) DFFHQNx1_ASAP7_75t_L u_flop_3 (.CLK(clk), .D(tie), .QN());

  // Two-input gates
  (* keep *) NAND2x1_ASAP7_75t_L u_nand2_0 (.A(tie), .B(tie), .Y());
  (* keep *) NAND2x1_ASAP7_75t_L u_nand2_1 (.A(tie), .B(tie), .Y());
  (* keep *) NAND2x1_ASAP7_75t_L u_nand2_2 (.A(tie), .B(tie), .Y());
  (* keep *) NOR2x1_ASAP7_75t_L u_nor2_0 (.A(tie), .B(tie), .Y());
  (* keep *) NOR2x1_ASAP7_75t_L u_nor2_1 (.A(tie), .B(tie), .Y());
  (* keep *) NOR2x1_ASAP7_75t_L u_nor2_2 (.A(tie), .B(tie), .Y());
  (* keep *) AND2x2_ASAP7_75t_L u_and2_0 (.A(tie), .B(tie), .Y());
  (* keep *) OR2x2_ASAP7_75t_L u_or2_0 (.A(tie), .B(tie), .Y());
  (* keep *) XOR2x1_ASAP7_75t_L u_xor2_0 (.A(tie), .B(tie), .Y());
  (* keep *) XOR2x1_ASAP7_75t_L u_xor2_1 (.A(tie), .B(tie), .Y());
  (* keep *) XNOR2x1_ASAP7_75t_L u_xnor2_0 (.A(tie), .B(tie), .Y());

  // Three- and four-input gates
  (* keep *) NAND3x1_ASAP7_75t_L u_nand3_0 (.A(tie), .B(tie), .C(tie), .Y());
  (* keep *) NOR3x1_ASAP7_75t_L u_nor3_0 (.A(tie), .B(tie), .C(tie), .Y());
  (* keep *) AOI21x1_ASAP7_75t_L u_aoi21_0 (.A1(tie), .A2(tie), .B(tie), .Y());
  (* keep *) OAI21x1_ASAP7_75t_L u_oai21_0 (.A1(tie), .A2(tie), .B(tie), .Y());
  (* keep *) AOI22x1_ASAP7_75t_L u_aoi22_0 (.A1(tie), .A2(tie), .B1(tie), .B2(tie), .Y());

  // Inverters and buffers
  (* keep *) INVx2_ASAP7_75t_L u_inv_0 (.A(tie), .Y());
  (* keep *) INVx2_ASAP7_75t_L u_inv_1 (.A(tie), .Y());
  (* keep *) BUFx2_ASAP7_75t_L u_buf_0 (.A(tie), .Y());
  (* keep *) BUFx4f_ASAP7_75t_L u_buf_1 (.A(tie), .Y());

endmodule
