// Output skid FIFO for the lane's LLRs, with registered outputs. The lane
// controller holds one credit per entry, so a write never finds it full.

module teq_llr_fifo #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [29:0] in_llr,
  input  logic        in_pass,
  input  logic        in_last,
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [29:0] llr_data,
  output logic        llr_pass,
  output logic        llr_last,
  output logic        pop
);

  // The output register is one entry of the FIFO
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = (STORE > 32) ? 6 : (STORE > 16) ? 5 : (STORE > 8) ? 4 : 3;
  localparam int COUNT_W = POINTER_W + 1;

  typedef struct packed {
    logic        pass;
    logic        last;
    logic [29:0] llr;
  } entry_t;

  entry_t                 store [STORE];
  logic [STORE-1:0]       entry_clk;
  logic [POINTER_W-1:0]   write_pointer;
  logic [POINTER_W-1:0]   read_pointer;
  logic [COUNT_W-1:0]     count;
  entry_t                 in_entry;
  entry_t                 head;
  logic                   load;

  function automatic logic [POINTER_W-1:0] advance(logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(STORE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign in_entry = {in_pass, in_last, in_llr};
  assign head     = store[read_pointer];
  assign pop      = llr_valid & llr_ready;
  assign load     = (count != '0) & (~llr_valid | llr_ready);

  // Storage, one clock gate per entry
  for (genvar e = 0; e < STORE; e++) begin : g_entry
    teq_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (write_pointer == POINTER_W'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    entry_t value;

    always_ff @(posedge entry_clk[e]) begin
      value <= in_entry;
    end

    assign store[e] = value;

    // Entry check
    // The gate is open in test mode, so the check skips every edge in test
    // mode and the first edge after it.
`ifndef SYNTHESIS
    logic   test_mode_last;
    logic   entry_loaded;
    entry_t entry_expected;

    always_ff @(posedge clk) begin
      test_mode_last <= test_mode;
      if (!rst_n)
        entry_loaded <= 1'b0;
      else if (in_valid && write_pointer == POINTER_W'(e))
        entry_loaded <= 1'b1;
      entry_expected <= (in_valid && write_pointer == POINTER_W'(e)) ? in_entry : value;
      if (entry_loaded && !test_mode && !test_mode_last)
        entry_held: assert (value == entry_expected);
    end
`endif
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (in_valid)
        write_pointer <= advance(write_pointer);
      if (load)
        read_pointer <= advance(read_pointer);
      count <= count + COUNT_W'(in_valid) - COUNT_W'(load);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      llr_valid <= 1'b0;
    else if (load)
      llr_valid <= 1'b1;
    else if (llr_ready)
      llr_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_pass <= 1'b0;
      llr_last <= 1'b0;
    end else if (load) begin
      llr_pass <= head.pass;
      llr_last <= head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      llr_data <= head.llr;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // the credits keep the FIFO from overflowing
      if (in_valid && !load)
        assert (count < COUNT_W'(STORE));
    end
  end

endmodule
