// Registered copy of the synchronized core reset for one region

module teq_reset_copy (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Scan loads this flop in test mode like any other, which is fine for the
  // synchronous resets it drives. Each region gets its own instance so that
  // synthesis keeps the copies apart.
  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
