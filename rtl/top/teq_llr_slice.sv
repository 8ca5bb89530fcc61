// LLR slice under one lane: registered ready from the credits, hop register to the middle

module teq_llr_slice #(
  parameter int CREDITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane_valid,
  output logic        lane_ready,
  input  logic [31:0] lane_entry,

  output logic        hop_valid,
  output logic [31:0] hop_entry,
  input  logic        credit_return
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic                  push;
  logic                  credit_arrived;
  logic [COUNT_BITS-1:0] credits;
  logic [COUNT_BITS-1:0] credits_next;

  assign push         = lane_valid & lane_ready;
  assign credits_next = credits + COUNT_BITS'(credit_arrived) - COUNT_BITS'(push);

  // Credits and handshakes
  // The count restarts full, so the lane copy of the reset must reach this
  // slice at the same edge as the middle copy reaches the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits        <= COUNT_BITS'(CREDITS);
      credit_arrived <= 1'b0;
      lane_ready     <= 1'b0;
      hop_valid      <= 1'b0;
    end else begin
      credits        <= credits_next;
      credit_arrived <= credit_return;
      lane_ready     <= (credits_next != '0);
      hop_valid      <= push;
    end
  end

  // Hop register
  always_ff @(posedge clk) begin
    if (push) begin
      hop_entry <= lane_entry;
    end
  end

endmodule
