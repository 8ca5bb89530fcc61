// BIST controller with the top's SRAM wrappers and lane collar models

module tb_mbist;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run_request = 1'b0;
  logic        busy;
  logic        done;
  logic [13:0] fail;

  logic       top_bist_en;
  logic       top_bist_write;
  logic       top_bist_read;
  logic       top_bist_data;
  logic [7:0] top_bist_addr;
  logic       top_bist_clear;
  logic [1:0] top_bist_fail;
  logic [3:0] lane_bist_en;
  logic [3:0] lane_bist_write;
  logic [3:0] lane_bist_read;
  logic [3:0] lane_bist_data;
  logic [7:0] lane_bist_addr [4];
  logic [3:0] lane_bist_clear;
  logic [2:0] lane_bist_fail [4];

  logic         read_valid;
  logic [255:0] read_filter;
  logic [255:0] read_demap;

  always #1 clk = ~clk;

  teq_mbist u_mbist (
    .clk, .rst_n, .run_request, .busy, .done, .fail,
    .top_bist_en, .top_bist_write, .top_bist_read, .top_bist_data, .top_bist_addr,
    .top_bist_clear, .top_bist_fail,
    .lane_bist_en, .lane_bist_write, .lane_bist_read, .lane_bist_data, .lane_bist_addr,
    .lane_bist_clear, .lane_bist_fail
  );

  teq_coef_loader u_loader (
    .clk, .rst_n, .test_mode (1'b0), .coef_valid (1'b0), .coef_ready (), .coef_addr (9'd0), .coef_data (64'd0),
    .read_request (1'b0), .read_carrier (6'd0), .read_valid, .read_filter, .read_demap,
    .bist_en (top_bist_en), .bist_write (top_bist_write), .bist_read (top_bist_read),
    .bist_data (top_bist_data), .bist_addr (top_bist_addr), .bist_clear (top_bist_clear),
    .bist_fail (top_bist_fail)
  );

  // Lane collar models: three 256-word memories, a stuck bit can be planted
  // in any of them, read data is compared three cycles after the read.
  int stuck_memory = -1;
  int stuck_lane = -1;
  int errors = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_collar
    logic [127:0] memory [3][256];
    logic [2:0]   check_pipe;
    logic         expect_pipe [3];
    logic [127:0] read_word [3];
    logic [2:0]   flags;

    always @(posedge clk) begin
      check_pipe  <= {check_pipe[1:0], lane_bist_en[lane] & lane_bist_read[lane]};
      expect_pipe[0] <= lane_bist_data[lane];
      expect_pipe[1] <= expect_pipe[0];
      expect_pipe[2] <= expect_pipe[1];
      for (int m = 0; m < 3; m++) begin
        if (lane_bist_en[lane] && lane_bist_write[lane]) begin
          memory[m][lane_bist_addr[lane]] <= {128{lane_bist_data[lane]}};
          if (lane == stuck_lane && m == stuck_memory) memory[m][lane_bist_addr[lane]][77] <= 1'b1;
        end
        if (lane_bist_en[lane] && lane_bist_read[lane]) read_word[m] <= memory[m][lane_bist_addr[lane]];
      end
      if (!rst_n || lane_bist_clear[lane]) begin
        flags <= '0;
      end else if (check_pipe[1]) begin
        for (int m = 0; m < 3; m++) begin
          if (read_word[m] != {128{expect_pipe[1]}}) flags[m] <= 1'b1;
        end
      end
    end

    assign lane_bist_fail[lane] = flags;
  end

  task automatic run(logic [13:0] want, string name);
    int cycles;
    cycles = 0;
    run_request <= 1'b1;
    @(posedge clk);
    while (!busy) begin
      @(posedge clk);
      cycles++;
    end
    if (fail !== '0 || done) begin
      $display("ERROR %s: fail vector or done not cleared at start", name);
      errors++;
    end
    while (!done) begin
      @(posedge clk);
      cycles++;
    end
    $display("%s: done after %0d cycles, fail %h", name, cycles, fail);
    if (fail !== want) begin
      $display("ERROR %s: fail vector %h, want %h", name, fail, want);
      errors++;
    end
    if (cycles > 3000) begin
      $display("ERROR %s: run took %0d cycles", name, cycles);
      errors++;
    end
    run_request <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    run(14'h0000, "good SRAMs");

    stuck_lane   = 2;
    stuck_memory = 2;
    run(14'h0100, "lane 2 statistics SRAM");

    stuck_lane   = 0;
    stuck_memory = 1;
    run(14'h0002, "lane 0 bank 1");

    stuck_lane = -1;
    force u_loader.u_demap_sram.macro_rdata[200] = 1'b0;
    run(14'h2000, "demapper-set SRAM");
    release u_loader.u_demap_sram.macro_rdata[200];

    force u_loader.u_filter_sram.macro_rdata[3] = 1'b1;
    run(14'h1000, "filter-set SRAM");
    release u_loader.u_filter_sram.macro_rdata[3];

    // A request held high across a core reset does not start a run
    run_request <= 1'b1;
    repeat (5) @(posedge clk);
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (50) @(posedge clk);
    if (busy || done) begin
      $display("ERROR: run started by a request held across reset");
      errors++;
    end
    run_request <= 1'b0;
    repeat (5) @(posedge clk);
    run(14'h0000, "after core reset");

    if (errors == 0) $display("PASS tb_mbist");
    else $fatal(1, "FAIL tb_mbist: %0d errors", errors);
    $finish;
  end

endmodule
