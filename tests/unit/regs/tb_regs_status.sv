// Register block: STATUS errors against clears and reads, unnamed addresses

module tb_regs_status;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [9:0] ADDR_SCRATCH  = 10'h001;
  localparam logic [9:0] ADDR_STATUS   = 10'h002;
  localparam logic [9:0] ADDR_REVISION = 10'h006;
  localparam int         RESET_CYCLES  = 16;
  localparam int         LEAD          = 4;
  localparam int         SWEEP         = 4;
  localparam int         NO_PULSE      = 1000;

  // 0x102 and 0x201 match STATUS and SCRATCH in their low bits, to catch a
  // decode that drops the upper address bits.
  localparam logic [9:0] UNNAMED [5] = '{10'h007, 10'h0FF, 10'h3FF, 10'h102, 10'h201};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        request = 1'b0;
  logic        request_write = 1'b0;
  logic [9:0]  request_addr = '0;
  logic [15:0] request_data = '0;
  logic        acknowledge;
  logic [15:0] acknowledge_data;
  logic        framing_error = 1'b0;
  logic        apr_framing_error = 1'b0;
  always #0.4445 clk = ~clk;

  teq_regs u_regs (
    .clk, .rst_n, .request, .request_write, .request_addr, .request_data,
    .acknowledge, .acknowledge_data, .frame_started (1'b0), .framing_error, .apr_framing_error,
    .passes_sent (3'd0),
    .bist_done (1'b0), .bist_busy (1'b0), .bist_fail (14'd0)
  );

  int checks = 0;
  int failures = 0;
  int latency = 0;
  int read_latency = 0;
  int cycle = 0;
  int request_cycle = 0;
  int strobe_cycle = 0;
  int read_cycle = 0;
  int error_cycle [2] = '{0, 0};
  int coincidences [2] = '{0, 0};
  int read_coincidences [2] = '{0, 0};
  logic request_before = 1'b0;

  // Edge log
  // The internal write strobe (write_now) only places error pulses against the clear.
  always @(posedge clk) begin
    cycle          <= cycle + 1;
    request_before <= request;
    if (request && !request_before) begin
      request_cycle <= cycle;
    end
    if (framing_error) begin
      error_cycle[0] <= cycle;
    end
    if (apr_framing_error) begin
      error_cycle[1] <= cycle;
    end
    if (u_regs.write_now && request_write && request_addr == ADDR_STATUS) begin
      strobe_cycle <= cycle;
      if (request_data[0] && framing_error) begin
        coincidences[0]++;
      end
      if (request_data[1] && apr_framing_error) begin
        coincidences[1]++;
      end
    end

    // The internal execute strobe only places error pulses against a read.
    if (u_regs.execute && !request_write && request_addr == ADDR_STATUS) begin
      read_cycle <= cycle;
      if (framing_error) begin
        read_coincidences[0]++;
      end
      if (apr_framing_error) begin
        read_coincidences[1]++;
      end
    end
  end

  initial begin
    repeat (200000) @(posedge clk);
    $fatal(1, "FAIL tb_regs_status: timeout after %0d checks", checks);
  end

  function automatic void check(string name, logic [15:0] got, logic [15:0] want);
    checks++;
    if (got !== want) begin
      $display("FAIL %s: read %h, want %h", name, got, want);
      failures++;
    end
  endfunction

  // Error pulse sampled at the delay-th edge from now
  task automatic error_pulse(int index, int delay);
    repeat (delay) @(posedge clk);
    if (index == 0) framing_error <= 1'b1;
    else apr_framing_error <= 1'b1;
    @(posedge clk);
    if (index == 0) framing_error <= 1'b0;
    else apr_framing_error <= 1'b0;
  endtask

  // Four-phase handshake
  // The request is held a few cycles past the acknowledge, and the read data
  // must not move until it falls.
  task automatic access(string name, logic write, logic [9:0] addr, logic [15:0] data,
                        output logic [15:0] value);
    request_write <= write;
    request_addr  <= addr;
    request_data  <= data;
    request       <= 1'b1;
    @(posedge clk iff acknowledge);
    value = acknowledge_data;
    repeat ($urandom_range(0, 3)) begin
      @(posedge clk);
      check({name, ", data held"}, acknowledge_data, value);
    end
    request <= 1'b0;
    @(posedge clk iff !acknowledge);
  endtask

  task automatic read_status(string name, logic [1:0] want);
    logic [15:0] value;
    access(name, 1'b0, ADDR_STATUS, 16'd0, value);
    check(name, value, {14'd0, want});
  endtask

  // Both bits cleared, then set by error pulses where wanted
  task automatic set_status(string name, logic [1:0] state);
    logic [15:0] value;
    access(name, 1'b1, ADDR_STATUS, 16'h0003, value);
    for (int index = 0; index < 2; index++) begin
      if (state[index]) error_pulse(index, 1);
    end
    repeat (2) @(posedge clk);
    read_status({name, ", start"}, state);
  endtask

  // One STATUS write with error pulses placed against its strobe. An offset
  // of NO_PULSE leaves that bit's error input quiet.
  task automatic trial(string name, logic [1:0] state, logic [15:0] data, int offset_0, int offset_1);
    int          offset [2];
    logic [1:0]  want;
    logic [15:0] value;

    offset = '{offset_0, offset_1};
    set_status(name, state);

    fork
      begin
        repeat (LEAD) @(posedge clk);
        access(name, 1'b1, ADDR_STATUS, data, value);
      end
      if (offset_0 != NO_PULSE) error_pulse(0, LEAD + latency + offset_0);
      if (offset_1 != NO_PULSE) error_pulse(1, LEAD + latency + offset_1);
    join
    repeat (2) @(posedge clk);

    // Set if the error's cycle is at or after the clear's, else cleared
    for (int index = 0; index < 2; index++) begin
      if (offset[index] == NO_PULSE) begin
        want[index] = data[index] ? 1'b0 : state[index];
      end else begin
        int measured;
        measured = error_cycle[index] - strobe_cycle;
        checks++;
        if (measured != offset[index]) begin
          $display("FAIL %s: bit %0d error %0d cycles from the clear, want %0d",
                   name, index, measured, offset[index]);
          failures++;
        end
        want[index] = data[index] ? measured >= 0 : 1'b1;
      end
    end
    read_status(name, want);
  endtask

  // One STATUS read from clear, with error pulses placed against its execute
  // edge. The read shows an error only from an earlier edge, the next read
  // shows it in every case.
  task automatic read_trial(string name, int offset_0, int offset_1);
    int          offset [2];
    logic [1:0]  want;
    logic [1:0]  pulsed;
    logic [15:0] value;

    offset = '{offset_0, offset_1};
    set_status(name, 2'b00);

    fork
      begin
        repeat (LEAD) @(posedge clk);
        access(name, 1'b0, ADDR_STATUS, 16'd0, value);
      end
      if (offset_0 != NO_PULSE) error_pulse(0, LEAD + read_latency + offset_0);
      if (offset_1 != NO_PULSE) error_pulse(1, LEAD + read_latency + offset_1);
    join
    repeat (2) @(posedge clk);

    for (int index = 0; index < 2; index++) begin
      pulsed[index] = offset[index] != NO_PULSE;
      want[index]   = 1'b0;
      if (pulsed[index]) begin
        int measured;
        measured = error_cycle[index] - read_cycle;
        checks++;
        if (measured != offset[index]) begin
          $display("FAIL %s: bit %0d error %0d cycles from the read, want %0d",
                   name, index, measured, offset[index]);
          failures++;
        end
        want[index] = measured < 0;
      end
    end
    check(name, value, {14'd0, want});
    read_status({name, ", next read"}, pulsed);
  endtask

  task automatic core_reset();
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  initial begin
    logic [15:0] value;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    access("revision", 1'b0, ADDR_REVISION, 16'd0, value);
    check("revision", value, 16'h0001);
    read_status("after the first reset", 2'b00);

    // Unnamed addresses
    // STATUS stays set throughout, so a read that leaks a STATUS bit shows.
    access("scratch", 1'b1, ADDR_SCRATCH, 16'h5A3C, value);
    access("scratch", 1'b0, ADDR_SCRATCH, 16'd0, value);
    check("scratch", value, 16'h5A3C);
    set_status("unnamed addresses", 2'b11);
    foreach (UNNAMED[index]) begin
      string name;
      name = $sformatf("address %h", UNNAMED[index]);
      access({name, ", read"}, 1'b0, UNNAMED[index], 16'd0, value);
      check({name, ", read"}, value, 16'h0000);
    end
    foreach (UNNAMED[index]) begin
      string name;
      name = $sformatf("address %h, write", UNNAMED[index]);
      access(name, 1'b1, UNNAMED[index], 16'hFFFF, value);
      access({name, ", read back"}, 1'b0, UNNAMED[index], 16'd0, value);
      check({name, ", read back"}, value, 16'h0000);
      access({name, ", scratch"}, 1'b0, ADDR_SCRATCH, 16'd0, value);
      check({name, ", scratch"}, value, 16'h5A3C);
      read_status({name, ", status"}, 2'b11);
    end

    // Strobe latency
    access("latency", 1'b1, ADDR_STATUS, 16'h0000, value);
    latency = strobe_cycle - request_cycle;
    $display("write strobe %0d edges after the request is first sampled", latency);
    checks++;
    if (latency < 1 || latency > 8) begin
      $display("FAIL latency: write strobe %0d edges after the request", latency);
      failures++;
    end

    access("read latency", 1'b0, ADDR_STATUS, 16'd0, value);
    read_latency = read_cycle - request_cycle;
    $display("read execute %0d edges after the request is first sampled", read_latency);
    checks++;
    if (read_latency < 1 || read_latency > 8) begin
      $display("FAIL read latency: execute %0d edges after the request", read_latency);
      failures++;
    end

    // Error and clear in one cycle
    trial("bit 0, error with its clear", 2'b11, 16'h0001, 0, NO_PULSE);
    trial("bit 0, error with its clear, from clear", 2'b00, 16'h0001, 0, NO_PULSE);
    trial("bit 1, error with its clear", 2'b11, 16'h0002, NO_PULSE, 0);
    trial("bit 1, error with its clear, from clear", 2'b00, 16'h0002, NO_PULSE, 0);
    trial("both, errors with their clear", 2'b11, 16'h0003, 0, 0);
    trial("both, errors with their clear, from clear", 2'b00, 16'h0003, 0, 0);

    // Error a cycle before and after the clear
    trial("bit 0, error a cycle before", 2'b11, 16'h0001, -1, NO_PULSE);
    trial("bit 0, error a cycle after", 2'b11, 16'h0001, 1, NO_PULSE);
    trial("bit 1, error a cycle before", 2'b11, 16'h0002, NO_PULSE, -1);
    trial("bit 1, error a cycle after", 2'b11, 16'h0002, NO_PULSE, 1);
    trial("both, errors a cycle before", 2'b11, 16'h0003, -1, -1);
    trial("both, errors a cycle after", 2'b11, 16'h0003, 1, 1);
    trial("both, bit 0 before and bit 1 after", 2'b11, 16'h0003, -1, 1);
    trial("both, bit 0 after and bit 1 before", 2'b11, 16'h0003, 1, -1);

    // Clear of the other bit
    trial("bit 0 error, clear of bit 1", 2'b10, 16'h0002, 0, NO_PULSE);
    trial("bit 0 set, clear of bit 1", 2'b11, 16'h0002, NO_PULSE, NO_PULSE);
    trial("bit 1 error, clear of bit 0", 2'b01, 16'h0001, NO_PULSE, 0);
    trial("bit 1 set, clear of bit 0", 2'b11, 16'h0001, NO_PULSE, NO_PULSE);

    // Writes of 0
    trial("write 0, both set", 2'b11, 16'h0000, NO_PULSE, NO_PULSE);
    trial("write 0, bit 0 set", 2'b01, 16'h0000, NO_PULSE, NO_PULSE);
    trial("write 0, bit 1 set", 2'b10, 16'h0000, NO_PULSE, NO_PULSE);
    trial("write 0 to both, ones above", 2'b11, 16'hFFFC, NO_PULSE, NO_PULSE);
    trial("write 0, errors with it", 2'b00, 16'h0000, 0, 0);
    trial("write all ones", 2'b11, 16'hFFFF, NO_PULSE, NO_PULSE);

    // Offset sweeps
    for (int offset = -SWEEP; offset <= SWEEP; offset++) begin
      for (int state = 0; state < 4; state++) begin
        trial($sformatf("sweep bit 0, offset %0d, start %b", offset, 2'(state)), 2'(state), 16'h0001,
              offset, NO_PULSE);
        trial($sformatf("sweep bit 1, offset %0d, start %b", offset, 2'(state)), 2'(state), 16'h0002,
              NO_PULSE, offset);
      end
    end
    for (int offset_0 = -SWEEP; offset_0 <= SWEEP; offset_0++) begin
      for (int offset_1 = -SWEEP; offset_1 <= SWEEP; offset_1++) begin
        trial($sformatf("sweep both, offsets %0d and %0d", offset_0, offset_1), 2'b11, 16'h0003,
              offset_0, offset_1);
      end
    end

    // Error at a read's edge
    read_trial("read, bit 0 error with it", 0, NO_PULSE);
    read_trial("read, bit 1 error with it", NO_PULSE, 0);
    read_trial("read, both errors with it", 0, 0);
    read_trial("read, bit 0 error a cycle before", -1, NO_PULSE);
    read_trial("read, bit 1 error a cycle before", NO_PULSE, -1);
    read_trial("read, both errors a cycle before", -1, -1);
    read_trial("read, bit 0 error a cycle after", 1, NO_PULSE);
    read_trial("read, bit 1 error a cycle after", NO_PULSE, 1);
    read_trial("read, both errors a cycle after", 1, 1);
    for (int offset_0 = -SWEEP; offset_0 <= SWEEP; offset_0++) begin
      for (int offset_1 = -SWEEP; offset_1 <= SWEEP; offset_1++) begin
        read_trial($sformatf("read sweep, offsets %0d and %0d", offset_0, offset_1), offset_0, offset_1);
      end
    end

    // Read data held against a new error
    set_status("read held", 2'b00);
    request_write <= 1'b0;
    request_addr  <= ADDR_STATUS;
    request       <= 1'b1;
    @(posedge clk iff acknowledge);
    value = acknowledge_data;
    framing_error     <= 1'b1;
    apr_framing_error <= 1'b1;
    @(posedge clk);
    framing_error     <= 1'b0;
    apr_framing_error <= 1'b0;
    repeat (3) begin
      @(posedge clk);
      check("read held, data held", acknowledge_data, value);
    end
    request <= 1'b0;
    @(posedge clk iff !acknowledge);
    check("read held", value, 16'h0000);
    read_status("read held, next read", 2'b11);

    // Core reset, with a read in the first cycle after it
    set_status("reset", 2'b11);
    core_reset();
    read_status("reset", 2'b00);

    // Errors throughout a reset are lost with it
    set_status("errors in reset", 2'b11);
    framing_error     <= 1'b1;
    apr_framing_error <= 1'b1;
    core_reset();
    framing_error     <= 1'b0;
    apr_framing_error <= 1'b0;
    repeat (4) @(posedge clk);
    read_status("errors in reset", 2'b00);

    // Errors at the first edge after a reset
    core_reset();
    framing_error     <= 1'b1;
    apr_framing_error <= 1'b1;
    @(posedge clk);
    framing_error     <= 1'b0;
    apr_framing_error <= 1'b0;
    repeat (2) @(posedge clk);
    read_status("errors after reset", 2'b11);

    // Reset inside a read handshake
    // The request stays high across the reset, so it is executed again
    // afterwards, on the cleared registers.
    set_status("reset in a read", 2'b11);
    request_write <= 1'b0;
    request_addr  <= ADDR_STATUS;
    request       <= 1'b1;
    @(posedge clk iff acknowledge);
    check("reset in a read, before", acknowledge_data, 16'h0003);
    core_reset();
    @(posedge clk iff acknowledge);
    check("reset in a read, after", acknowledge_data, 16'h0000);
    request <= 1'b0;
    @(posedge clk iff !acknowledge);

    // Same-cycle coverage
    $display("clears with an error in their cycle: bit 0 %0d, bit 1 %0d", coincidences[0], coincidences[1]);
    for (int index = 0; index < 2; index++) begin
      checks++;
      if (coincidences[index] == 0) begin
        $display("FAIL coverage: no clear of bit %0d met an error in its cycle", index);
        failures++;
      end
    end

    $display("reads with an error at their edge: bit 0 %0d, bit 1 %0d",
             read_coincidences[0], read_coincidences[1]);
    for (int index = 0; index < 2; index++) begin
      checks++;
      if (read_coincidences[index] == 0) begin
        $display("FAIL coverage: no read met a bit %0d error at its edge", index);
        failures++;
      end
    end

    if (failures == 0) $display("PASS tb_regs_status: %0d checks", checks);
    else $fatal(1, "FAIL tb_regs_status: %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
