// Distributor, segment slices and coefficient loader against lane models

module tb_distributor;

  localparam int FRAME_BEATS = 1620;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] smp_tdata = '0;
  logic        smp_tvalid = 1'b0;
  logic        smp_tready;
  logic        smp_tlast = 1'b0;
  logic [6:0]  smp_tuser = '0;
  logic        coef_valid = 1'b0;
  logic        coef_ready;
  logic [8:0]  coef_addr = '0;
  logic [63:0] coef_data = '0;

  logic         read_request;
  logic [5:0]   read_carrier;
  logic         read_valid;
  logic [255:0] read_filter;
  logic [255:0] read_demap;
  logic [3:0]   spine_valid;
  logic [63:0]  spine_data [4];
  logic [3:0]   spine_header;
  logic [3:0]   spine_last;
  logic [3:0]   spine_room;
  logic [3:0]   spine_slot;
  logic [3:0]   seg_valid;
  logic [63:0]  seg_data [4];
  logic [3:0]   seg_header;
  logic [3:0]   seg_last;
  logic [3:0]   seg_room = '0;
  logic [3:0]   seg_slot = '0;
  logic         frame_started;
  logic         framing_error;
  logic [1:0]   bist_fail;

  always #1 clk = ~clk;

  teq_distributor u_distributor (
    .clk, .rst_n, .test_mode (1'b0), .smp_tdata, .smp_tvalid, .smp_tready, .smp_tlast, .smp_tuser,
    .read_request, .read_carrier, .read_valid, .read_filter, .read_demap,
    .seg_valid (spine_valid), .seg_data (spine_data), .seg_header (spine_header),
    .seg_last (spine_last), .seg_room (spine_room), .seg_slot (spine_slot),
    .frame_started, .framing_error
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    teq_seg_slice u_slice (
      .clk, .rst_n, .test_mode (1'b0),
      .bus_valid (spine_valid[lane]), .bus_data (spine_data[lane]), .bus_header (spine_header[lane]),
      .bus_last (spine_last[lane]), .bus_room (spine_room[lane]), .bus_slot (spine_slot[lane]),
      .seg_valid (seg_valid[lane]), .seg_data (seg_data[lane]), .seg_header (seg_header[lane]),
      .seg_last (seg_last[lane]), .seg_room (seg_room[lane]), .seg_slot (seg_slot[lane])
    );
  end

  teq_coef_loader u_loader (
    .clk, .rst_n, .test_mode (1'b0), .coef_valid, .coef_ready, .coef_addr, .coef_data,
    .read_request, .read_carrier, .read_valid, .read_filter, .read_demap,
    .bist_en (1'b0), .bist_write (1'b0), .bist_read (1'b0), .bist_data (1'b0),
    .bist_addr (8'd0), .bist_clear (1'b0), .bist_fail
  );

  // Coefficient sets of the carriers under test
  logic [255:0] filter_set [64];
  logic [255:0] demap_set [64];

  // Expected and seen lane streams, {header, last, data}
  logic [65:0] expected [4][$];
  int          seen_beats [4];
  int          errors = 0;
  int          cycle = 0;
  int          framing_errors = 0;
  int          frame_starts = 0;
  int          frame_start_cycle [$];

  // Lane models, with the cycles since each lane last showed seg_room and
  // seg_slot at its pins
  int         since_room [4];
  int         since_slot [4];
  int         longest_loop = 0;
  int         room_mode = 0;

  always @(posedge clk) begin
    cycle++;
    if (framing_error) framing_errors++;
    if (frame_started) begin
      frame_starts++;
      frame_start_cycle.push_back(cycle);
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (rst_n && seg_valid[lane]) begin
        logic [65:0] got;
        logic [65:0] want;
        got = {seg_header[lane], seg_last[lane], seg_data[lane]};
        if (since_room[lane] > longest_loop) longest_loop = since_room[lane];
        if (since_room[lane] > 8) begin
          $display("ERROR cycle %0d lane %0d: beat %0d cycles after seg_room", cycle, lane, since_room[lane]);
          errors++;
        end
        if (seg_header[lane] && expected[lane].size() > 0 && expected[lane][0][65] &&
            seen_beats[lane] == 0 && since_slot[lane] > 8) begin
          $display("ERROR cycle %0d lane %0d: first header beat without seg_slot", cycle, lane);
          errors++;
        end
        if (expected[lane].size() == 0) begin
          $display("ERROR cycle %0d lane %0d: unexpected beat %h", cycle, lane, got);
          errors++;
        end else begin
          want = expected[lane].pop_front();
          if (got !== want) begin
            $display("ERROR cycle %0d lane %0d: beat %0d got %h want %h", cycle, lane, seen_beats[lane], got, want);
            errors++;
          end
        end
        seen_beats[lane] = (seen_beats[lane] + 1) % 421;
      end
      since_room[lane] = seg_room[lane] ? 1 : since_room[lane] + 1;
      since_slot[lane] = seg_slot[lane] ? 1 : since_slot[lane] + 1;
    end

    // Room pattern: always, random, or long stalls
    for (int lane = 0; lane < 4; lane++) begin
      case (room_mode)
        0: seg_room[lane] <= 1'b1;
        1: seg_room[lane] <= ($urandom % 4) != 0;
        default: seg_room[lane] <= ($urandom % 64) < 40;
      endcase
      seg_slot[lane] <= (room_mode == 0) ? 1'b1 : (($urandom % 8) != 0);
    end
  end

  // Expected beats of one frame
  function automatic logic [63:0] sample_word(int frame, int beat);
    return {16'(frame), 16'(beat), 32'(frame * 7919 + beat * 31)};
  endfunction

  task automatic expect_frame(int frame, int carrier);
    for (int lane = 0; lane < 4; lane++) begin
      for (int q = 0; q < 4; q++) expected[lane].push_back({2'b10, filter_set[carrier][64*q +: 64]});
      for (int q = 0; q < 4; q++) expected[lane].push_back({2'b10, demap_set[carrier][64*q +: 64]});
      if (lane == 0) begin
        for (int p = 0; p < 4; p++) expected[lane].push_back({2'b00, 64'd0});
      end
      for (int beat = 405 * lane - 4; beat <= 405 * lane + 408; beat++) begin
        if (beat >= 0 && beat < FRAME_BEATS) begin
          expected[lane].push_back({1'b0, 1'(lane < 3 && beat == 405 * lane + 408), sample_word(frame, beat)});
        end
      end
      if (lane == 3) begin
        for (int p = 0; p < 4; p++) expected[lane].push_back({1'b0, 1'(p == 3), 64'd0});
      end
    end
  endtask

  // Sample source
  // Inputs change at the falling edge, away from the edge that samples them,
  // and ready is judged just before the rising edge it counts at.
  task automatic send_beat(logic [63:0] data, logic sof, logic [5:0] carrier, logic last, int gap_percent);
    @(negedge clk);
    while (($urandom % 100) < gap_percent) begin
      smp_tvalid = 1'b0;
      @(negedge clk);
    end
    smp_tvalid = 1'b1;
    smp_tdata  = data;
    smp_tuser  = {sof, carrier};
    smp_tlast  = last;
    while (!smp_tready) @(negedge clk);
    @(posedge clk);
  endtask

  task automatic stop_source();
    @(negedge clk);
    smp_tvalid = 1'b0;
  endtask

  task automatic send_frame(int frame, int carrier, int gap_percent, int bad_last_at, int drop_sof);
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      send_beat(sample_word(frame, beat), (beat == 0) && !drop_sof, 6'(carrier),
                (bad_last_at >= 0) ? (beat == bad_last_at) : (beat == FRAME_BEATS - 1), gap_percent);
    end
  endtask

  // Coefficient writes, quarters in a shuffled order
  task automatic load_set(int carrier);
    int order [8] = '{5, 0, 7, 2, 6, 1, 4, 3};
    for (int q = 0; q < 4; q++) begin
      filter_set[carrier][64*q +: 64] = {$urandom, $urandom};
      demap_set[carrier][64*q +: 64]  = {$urandom, $urandom};
    end
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      coef_valid = 1'b1;
      coef_addr  = {1'(order[i] / 4), 6'(carrier), 2'(order[i] % 4)};
      coef_data  = (order[i] < 4) ? filter_set[carrier][64*(order[i] % 4) +: 64]
                                  : demap_set[carrier][64*(order[i] % 4) +: 64];
      while (!coef_ready) @(negedge clk);
      @(posedge clk);
    end
    @(negedge clk);
    coef_valid = 1'b0;
  endtask

  task automatic wait_drained();
    int quiet = 0;
    stop_source();
    while (quiet < 40) begin
      @(posedge clk);
      quiet = (seg_valid == 0) ? quiet + 1 : 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (expected[lane].size() != 0) begin
        $display("ERROR lane %0d: %0d beats missing", lane, expected[lane].size());
        errors++;
        expected[lane].delete();
      end
    end
  endtask

  task automatic core_reset();
    rst_n <= 1'b0;
    repeat (16) begin
      @(posedge clk);
      if (smp_tready || coef_ready) begin
        $display("ERROR cycle %0d: a port is ready in reset", cycle);
        errors++;
      end
    end
    rst_n <= 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      expected[lane].delete();
      seen_beats[lane] = 0;
    end
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      seen_beats[lane] = 0;
      since_room[lane] = 1000;
      since_slot[lane] = 1000;
    end
    core_reset();
    load_set(5);
    load_set(9);

    // Beats ahead of the first start of frame are dropped
    for (int beat = 700; beat < 705; beat++) send_beat(sample_word(99, beat), 1'b0, 6'd9, 1'b0, 0);
    stop_source();

    // Full rate: frames back to back with room everywhere
    room_mode = 0;
    for (int frame = 0; frame < 3; frame++) begin
      expect_frame(frame, (frame == 1) ? 9 : 5);
    end
    for (int frame = 0; frame < 3; frame++) send_frame(frame, (frame == 1) ? 9 : 5, 0, -1, 0);
    wait_drained();
    for (int i = 1; i < frame_start_cycle.size(); i++) begin
      int period;
      period = frame_start_cycle[i] - frame_start_cycle[i - 1];
      $display("frame period on the bus: %0d cycles", period);
      if (period > 1638) begin
        $display("ERROR: bus period %0d exceeds 1,638 cycles", period);
        errors++;
      end
    end

    // Random source gaps and lane room
    room_mode = 1;
    expect_frame(3, 9);
    expect_frame(4, 5);
    send_frame(3, 9, 20, -1, 0);
    send_frame(4, 5, 5, -1, 0);
    wait_drained();

    // Long room stalls
    room_mode = 2;
    expect_frame(5, 5);
    send_frame(5, 5, 0, -1, 0);
    wait_drained();

    // Core reset in mid-frame: the rest of that frame is dropped
    room_mode = 1;
    expect_frame(6, 5);
    fork
      send_frame(6, 5, 0, -1, 0);
      begin
        repeat (900) @(posedge clk);
        core_reset();
      end
    join
    expect_frame(7, 9);
    send_frame(7, 9, 10, -1, 0);
    wait_drained();

    // Framing errors: a misplaced last, then a missing start of frame
    room_mode = 0;
    framing_errors = 0;
    expect_frame(8, 5);
    expect_frame(9, 9);
    send_frame(8, 5, 0, 100, 0);
    send_frame(9, 9, 0, -1, 1);
    wait_drained();
    if (framing_errors != 3) begin
      $display("ERROR: %0d framing errors flagged, want 3", framing_errors);
      errors++;
    end

    $display("longest seg_room loop at the lane pins: %0d cycles", longest_loop);

    if (frame_starts != 10) begin
      $display("ERROR: %0d frame starts, want 10", frame_starts);
      errors++;
    end

    if (errors == 0) $display("PASS tb_distributor");
    else $fatal(1, "FAIL tb_distributor: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL tb_distributor: timeout");
  end

endmodule
