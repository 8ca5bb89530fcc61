// BIST bus slice under one lane, with the return of its fail flags

module teq_bist_slice (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       spine_en,
  input  logic       spine_write,
  input  logic       spine_read,
  input  logic       spine_data,
  input  logic [7:0] spine_addr,
  input  logic       spine_clear,
  output logic [2:0] spine_fail,

  output logic       bist_en,
  output logic       bist_write,
  output logic       bist_read,
  output logic       bist_data,
  output logic [7:0] bist_addr,
  output logic       bist_clear,
  input  logic [2:0] bist_fail
);

  // Toward the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en    <= spine_en;
      bist_write <= spine_write;
      bist_read  <= spine_read;
      bist_clear <= spine_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_data <= spine_data;
    bist_addr <= spine_addr;
  end

  // Back to the controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_fail <= 3'b000;
    end else begin
      spine_fail <= bist_fail;
    end
  end

endmodule
