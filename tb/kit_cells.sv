// Behavioural models of the kit cells that the spare groups and the revision
// number instantiate, for runs outside signoff

module TIELOx1_ASAP7_75t_L (output logic L);
  assign L = 1'b0;
endmodule

module TIEHIx1_ASAP7_75t_L (output logic H);
  assign H = 1'b1;
endmodule

module DFFHQNx1_ASAP7_75t_L (output logic QN, input logic CLK, input logic D);
  always_ff @(posedge CLK)
    QN <= ~D;
endmodule

module NAND2x1_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = ~(A & B);
endmodule

module NOR2x1_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = ~(A | B);
endmodule

module AND2x2_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module OR2x2_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule

module XOR2x1_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = A ^ B;
endmodule

module XNOR2x1_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = ~(A ^ B);
endmodule

module NAND3x1_ASAP7_75t_L (output logic Y, input logic A, input logic B, input logic C);
  assign Y = ~(A & B & C);
endmodule

module NOR3x1_ASAP7_75t_L (output logic Y, input logic A, input logic B, input logic C);
  assign Y = ~(A | B | C);
endmodule

module AOI21x1_ASAP7_75t_L (output logic Y, input logic A1, input logic A2, input logic B);
  assign Y = ~((A1 & A2) | B);
endmodule

module OAI21x1_ASAP7_75t_L (output logic Y, input logic A1, input logic A2, input logic B);
  assign Y = ~((A1 | A2) & B);
endmodule

module AOI22x1_ASAP7_75t_L (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = ~((A1 & A2) | (B1 & B2));
endmodule

module INVx2_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module BUFx2_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx4f_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule
