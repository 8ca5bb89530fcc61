// Made case for the corrections of a timing view's check values
// (tests/flow/view_checks_test.tcl). One input, se, reaches a register of
// each of two clocks: straight to fast_ff on ck_a, and through a chain of
// buffers to slow_ff on ck_b, so that the derates move its two setup values
// by different amounts. d reaches a register on each edge of ck_a: d_ff on
// the rising edge through one buffer, neg_ff on the falling edge through
// five.
module view_case (input ck_a, input ck_b, input se, input d, output q_a, output q_b, output q_d, output q_n);
  wire n1, n2, n3, n4, n5, n6, n7, n8, n_d, m1, m2, m3, m4;
  DFFHQNx1_ASAP7_75t_R fast_ff (.CLK(ck_a), .D(se), .QN(q_a));
  BUFx2_ASAP7_75t_R b1 (.A(se), .Y(n1));
  BUFx2_ASAP7_75t_R b2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R b3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R b4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R b5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R b6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R b7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R b8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R slow_ff (.CLK(ck_b), .D(n8), .QN(q_b));
  BUFx2_ASAP7_75t_R bd (.A(d), .Y(n_d));
  DFFHQNx1_ASAP7_75t_R d_ff (.CLK(ck_a), .D(n_d), .QN(q_d));
  BUFx2_ASAP7_75t_R m1_buf (.A(n_d), .Y(m1));
  BUFx2_ASAP7_75t_R m2_buf (.A(m1), .Y(m2));
  BUFx2_ASAP7_75t_R m3_buf (.A(m2), .Y(m3));
  BUFx2_ASAP7_75t_R m4_buf (.A(m3), .Y(m4));
  DFFLQNx1_ASAP7_75t_R neg_ff (.CLK(ck_a), .D(m4), .QN(q_n));
endmodule
