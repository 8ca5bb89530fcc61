// Memory BIST through the TAP on the full top with its four lanes

module tb_top_bist;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         smp_tready;
  logic [119:0] llr_data;
  logic         llr_valid;
  logic [3:0]   llr_lane_valid;
  logic [3:0]   llr_pass;
  logic [3:0]   llr_last;
  logic         llr_restart;
  logic         apr_ready;
  logic         coef_ready;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [71:0]  scan_out;
  int           errors = 0;

  always #0.4445 clk = ~clk;
  always #10 tck = ~tck;

  osorno_teq u_top (
    .clk, .rst_n,
    .smp_tdata (64'd0), .smp_tvalid (1'b0), .smp_tready, .smp_tlast (1'b0), .smp_tuser (7'd0),
    .llr_data, .llr_valid, .llr_ready (1'b1), .llr_lane_valid, .llr_pass, .llr_last, .llr_restart,
    .apr_data (120'd0), .apr_valid (1'b0), .apr_ready, .apr_last (1'b0), .apr_restart (1'b0),
    .coef_valid (1'b0), .coef_ready, .coef_addr (9'd0), .coef_data (64'd0),
    .ring_clk (clk), .ring_rst_n (rst_n), .ring_in_data (16'd0), .ring_in_valid (1'b0),
    .ring_out_data, .ring_out_valid,
    .tck, .trst_n, .tms, .tdi, .tdo, .tdo_en,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (72'd0), .scan_out
  );

  task automatic edge_with(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic instruction(logic [3:0] code);
    logic ignored;
    edge_with(1'b1, 1'b0, ignored);
    edge_with(1'b1, 1'b0, ignored);
    edge_with(1'b0, 1'b0, ignored);
    edge_with(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) edge_with(i == 3, code[i], ignored);
    edge_with(1'b1, 1'b0, ignored);
    edge_with(1'b0, 1'b0, ignored);
  endtask

  task automatic data(int length, logic [31:0] value_in, output logic [31:0] value_out);
    logic ignored;
    logic bit_out;
    value_out = '0;
    edge_with(1'b1, 1'b0, ignored);
    edge_with(1'b0, 1'b0, ignored);
    edge_with(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) begin
      edge_with(i == length - 1, value_in[i], bit_out);
      value_out[i] = bit_out;
    end
    edge_with(1'b1, 1'b0, ignored);
    edge_with(1'b0, 1'b0, ignored);
  endtask

  initial begin
    logic [31:0] value;
    logic        ignored;

    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    rst_n = 1'b1;
    edge_with(1'b0, 1'b0, ignored);

    data(32, 32'd0, value);
    if (value !== 32'h1E71_0001) begin
      $display("ERROR: IDCODE %h", value);
      errors++;
    end

    instruction(4'b1000);
    data(1, 32'd0, value);
    data(1, 32'd1, value);
    repeat (140) edge_with(1'b0, 1'b0, ignored);

    instruction(4'b1001);
    data(16, 32'd0, value);
    $display("BIST result %h", value[15:0]);
    if (value[15:0] !== 16'h8000) begin
      $display("ERROR: BIST result %h, want 8000", value[15:0]);
      errors++;
    end

    // A stuck read bit in lane 2's statistics SRAM names that macro alone
    force u_top.u_lane2.u_stats_fifo.u_sram.macro_rdata[40] = 1'b1;
    instruction(4'b1000);
    data(1, 32'd0, value);
    data(1, 32'd1, value);
    repeat (140) edge_with(1'b0, 1'b0, ignored);
    release u_top.u_lane2.u_stats_fifo.u_sram.macro_rdata[40];
    instruction(4'b1001);
    data(16, 32'd0, value);
    $display("BIST result with a fault %h", value[15:0]);
    if (value[15:0] !== 16'h8100) begin
      $display("ERROR: BIST result %h, want 8100", value[15:0]);
      errors++;
    end

    // A fault in the very last read of the run, at lane 3, reaches the fail
    // vector only if done waits for that compare to come back. The bit is
    // forced after the read of address 254 has been registered.
    instruction(4'b1000);
    data(1, 32'd0, value);
    data(1, 32'd1, value);
    fork
      begin
        wait (u_top.u_mbist.element == 3'd5 && u_top.u_lane3.u_mbist_collar.sram_bist_read &&
              u_top.u_lane3.u_mbist_collar.sram_bist_addr == 8'd255);
        @(posedge clk);
        @(negedge clk);
        force u_top.u_lane3.u_sample_buffer.u_bank1.macro_rdata[0] = 1'b1;
      end
    join_none
    repeat (140) edge_with(1'b0, 1'b0, ignored);
    release u_top.u_lane3.u_sample_buffer.u_bank1.macro_rdata[0];
    instruction(4'b1001);
    data(16, 32'd0, value);
    $display("BIST result with a fault in the last read %h", value[15:0]);
    if (value[15:0] !== 16'h8400) begin
      $display("ERROR: BIST result %h, want 8400", value[15:0]);
      errors++;
    end

    if (errors == 0) $display("PASS tb_top_bist");
    else $fatal(1, "FAIL tb_top_bist: %0d errors", errors);
    $finish;
  end

endmodule
