// Metal-programmable revision number

module teq_revision (
  output logic [7:0] revision
);

  // Function revision that software reads. Revision 1 adds STATUS bit 1.
  localparam logic [7:0] REVISION = 8'd1;

  // Each bit has a low and a high tie cell side by side, and only the one
  // that REVISION selects drives it. The other stays placed with its output
  // open, so a change of the metal layers alone can move the bit.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic low;
    logic high;

    (* keep *) TIELOx1_ASAP7_75t_L u_low (.L(low));
    (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(high));

    if (REVISION[b]) begin : g_one
      assign revision[b] = high;
    end else begin : g_zero
      assign revision[b] = low;
    end
  end

endmodule
