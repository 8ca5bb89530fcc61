// LLR merger and a-priori splitter against lane and decoder models

module tb_llr_ports;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic [3:0]   lane_llr_valid = '0;
  logic [3:0]   lane_llr_ready;
  logic [29:0]  lane_llr_data [4];
  logic [3:0]   lane_llr_pass = '0;
  logic [3:0]   lane_llr_last = '0;
  logic [119:0] llr_data;
  logic         llr_valid;
  logic         llr_ready = 1'b0;
  logic [3:0]   llr_lane_valid;
  logic [3:0]   llr_pass;
  logic [3:0]   llr_last;
  logic         llr_restart;
  logic         restart_sent;
  logic [2:0]   passes_sent;

  logic [119:0] apr_data = '0;
  logic         apr_valid = 1'b0;
  logic         apr_ready;
  logic         apr_restart = 1'b0;
  logic [3:0]   lane_apr_valid;
  logic [29:0]  lane_apr_data [4];
  logic [3:0]   lane_apr_room = '0;

  always #1 clk = ~clk;

  teq_llr_merger u_merger (
    .clk, .rst_n, .test_mode (1'b0), .lane_rst_n ({4{rst_n}}), .lane_valid (lane_llr_valid), .lane_ready (lane_llr_ready),
    .lane_data (lane_llr_data), .lane_pass (lane_llr_pass), .lane_last (lane_llr_last),
    .llr_data, .llr_valid, .llr_ready, .llr_lane_valid, .llr_pass, .llr_last, .llr_restart,
    .restart_sent, .passes_sent
  );

  teq_apr_splitter u_splitter (
    .clk, .rst_n, .test_mode (1'b0), .lane_rst_n ({4{rst_n}}), .apr_data, .apr_valid, .apr_ready, .apr_restart, .restart_sent,
    .lane_valid (lane_apr_valid), .lane_data (lane_apr_data),
    .lane_room (lane_apr_room)
  );

  int errors = 0;
  int cycle = 0;
  int lane_percent = 100;
  int ready_percent = 100;
  int room_percent = 100;

  // Numbered LLR words, delivered in order per lane
  localparam int LATENCY = 3;
  localparam int HELD_MAX = 6;
  int  next_word [4];
  int  want_word [4];
  int  accepted_at [4][$];
  int  latency_min = 1000;
  int  latency_max = 0;
  int  held_max = 0;
  bit  rate_check = 1'b0;
  bit  rate_filled = 1'b0;
  int  fill_edges = 0;
  int  rate_beats = 0;
  int  beats = 0;
  int  restart_beats = 0;
  int  last_count = 0;
  int  passes_counted = 0;
  logic        held_valid = 1'b0;
  logic [133:0] held_beat;

  function automatic logic [29:0] word_of(int lane, int number);
    return 30'(lane * 1000003 + number * 7);
  endfunction

  // Watchdog for a merger that stops sending
  localparam int CYCLE_LIMIT = 100000;

  always @(posedge clk) begin
    cycle++;
    if (cycle == CYCLE_LIMIT) begin
      $fatal(1, "FAIL tb_llr_ports: still running at cycle %0d, %0d errors", cycle, errors);
    end
    if (!rst_n) begin
      held_valid = 1'b0;
      for (int lane = 0; lane < 4; lane++) accepted_at[lane].delete();
      if (llr_valid || apr_ready) begin
        $display("ERROR cycle %0d: llr_valid or apr_ready high in reset", cycle);
        errors++;
      end
    end else begin
      // Lane handshakes
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_llr_valid[lane] && lane_llr_ready[lane]) begin
          next_word[lane]++;
          accepted_at[lane].push_back(cycle);
        end
      end

      // Flags of every cycle
      if (llr_valid !== |llr_lane_valid || ((llr_pass | llr_last) & ~llr_lane_valid) !== 4'h0) begin
        $display("ERROR cycle %0d: llr_valid %b, lane valid %b, pass %b, last %b", cycle, llr_valid,
                 llr_lane_valid, llr_pass, llr_last);
        errors++;
      end

      // Throughput: once the first full beat has left, one every cycle
      if (rate_check) begin
        if (llr_valid && llr_ready && llr_lane_valid == 4'hF) begin
          rate_filled = 1'b1;
          rate_beats++;
        end else if (rate_filled) begin
          $display("ERROR cycle %0d: no full beat at full rate (valid %b, lane valid %b)", cycle, llr_valid,
                   llr_lane_valid);
          errors++;
        end else begin
          fill_edges++;
        end
      end

      // A waiting beat must not change
      if (held_valid && {llr_valid, llr_lane_valid, llr_pass, llr_last, llr_restart, llr_data} !== held_beat) begin
        $display("ERROR cycle %0d: beat changed while waiting for llr_ready %h %h", cycle, held_beat, {llr_valid, llr_lane_valid, llr_pass, llr_last, llr_restart, llr_data});
        errors++;
      end

      if (llr_valid && llr_ready) begin
        beats++;
        if (llr_restart) begin
          restart_beats++;
          if (beats != 1) begin
            $display("ERROR cycle %0d: llr_restart on beat %0d", cycle, beats);
            errors++;
          end
        end else if (beats == 1) begin
          $display("ERROR cycle %0d: first beat after reset without llr_restart", cycle);
          errors++;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (llr_lane_valid[lane]) begin
            if (llr_data[30*lane +: 30] !== word_of(lane, want_word[lane]) ||
                llr_pass[lane] !== 1'(want_word[lane] % 3 == 0) ||
                llr_last[lane] !== 1'(want_word[lane] % 810 == 809)) begin
              $display("ERROR cycle %0d lane %0d: word %0d wrong", cycle, lane, want_word[lane]);
              errors++;
            end
            want_word[lane]++;
            if (llr_last[lane]) last_count++;
            if (accepted_at[lane].size() == 0) begin
              $display("ERROR cycle %0d lane %0d: word %0d on the port was never accepted", cycle, lane,
                       want_word[lane] - 1);
              errors++;
            end else begin
              int latency;
              latency = cycle - accepted_at[lane].pop_front();
              if (latency < latency_min) latency_min = latency;
              if (latency > latency_max) latency_max = latency;
              if (rate_check && rate_filled && latency != LATENCY) begin
                $display("ERROR cycle %0d lane %0d: %0d edges from the lane to the port at full rate, want %0d",
                         cycle, lane, latency, LATENCY);
                errors++;
              end
            end
          end
        end
        held_valid = 1'b0;
      end else begin
        held_valid = llr_valid;
        held_beat  = {llr_valid, llr_lane_valid, llr_pass, llr_last, llr_restart, llr_data};
      end
      passes_counted += int'(passes_sent);

      // Words inside the merger: the port beat and one per credit
      for (int lane = 0; lane < 4; lane++) begin
        if (next_word[lane] - want_word[lane] > held_max) held_max = next_word[lane] - want_word[lane];
        if (next_word[lane] - want_word[lane] > HELD_MAX) begin
          $display("ERROR cycle %0d lane %0d: %0d words held", cycle, lane, next_word[lane] - want_word[lane]);
          errors++;
        end
      end
    end

    // Drive the lanes: a lane keeps its word until it is taken
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n || (lane_llr_valid[lane] && lane_llr_ready[lane]) || !lane_llr_valid[lane]) begin
        int number;
        number = rst_n ? next_word[lane] : 0;
        lane_llr_valid[lane] <= rst_n && (($urandom % 100) < lane_percent);
        lane_llr_data[lane]  <= word_of(lane, number);
        lane_llr_pass[lane]  <= 1'(number % 3 == 0);
        lane_llr_last[lane]  <= 1'(number % 810 == 809);
      end
    end
    llr_ready <= ($urandom % 100) < ready_percent;
  end

  // A-priori side: every lane must see beat j in order, only within its room
  int  apr_sent = 0;
  int  apr_want [4];
  int  apr_first_used = -1;
  int  restart_beat = -1;
  int  since_room [4];
  int  longest_loop = 0;

  function automatic logic [119:0] apr_beat(int number);
    return {30'(number * 13 + 3), 30'(number * 13 + 2), 30'(number * 13 + 1), 30'(number * 13)};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) apr_want[lane] = -1;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_apr_valid[lane]) begin
          if (since_room[lane] > longest_loop) longest_loop = since_room[lane];
          if (since_room[lane] > 8) begin
            $display("ERROR cycle %0d lane %0d: a-priori beat %0d cycles after apr_room", cycle, lane, since_room[lane]);
            errors++;
          end
          if (apr_want[lane] < 0) begin
            apr_want[lane] = restart_beat;
            if (lane == 0) apr_first_used = restart_beat;
          end
          if (lane_apr_data[lane] !== 30'(apr_want[lane] * 13 + lane)) begin
            $display("ERROR cycle %0d lane %0d: a-priori beat %0d wrong", cycle, lane, apr_want[lane]);
            errors++;
          end
          apr_want[lane]++;
        end
      end
      if (apr_valid && apr_ready) apr_sent++;
    end
    // Cycles since each lane last showed apr_room, counted at the lane's pins
    for (int lane = 0; lane < 4; lane++) begin
      since_room[lane] = lane_apr_room[lane] ? 1 : since_room[lane] + 1;
      lane_apr_room[lane] <= ($urandom % 100) < room_percent;
    end
  end

  // Decoder model: sends numbered beats and marks one with apr_restart. Inputs
  // change at the falling edge, and ready is judged just before the rising edge.
  task automatic send_apr(int count, int restart_at);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      apr_valid   = 1'b1;
      apr_data    = apr_beat(apr_sent);
      apr_restart = (i == restart_at);
      if (i == restart_at) restart_beat = apr_sent;
      while (!apr_ready) @(negedge clk);
      @(posedge clk);
    end
    @(negedge clk);
    apr_valid   = 1'b0;
    apr_restart = 1'b0;
  endtask

  task automatic core_reset();
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      next_word[lane] = 0;
      want_word[lane] = 0;
    end
    beats = 0;
    restart_beat = -1;
    apr_first_used = -1;
  endtask

  // Every word a lane gave is on the port once llr_ready has been high a while
  task automatic drain_check(string phase);
    lane_percent  = 0;
    ready_percent = 100;
    repeat (20) @(posedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      if (want_word[lane] != next_word[lane]) begin
        $display("ERROR %0s lane %0d: %0d words accepted, %0d on the port", phase, lane, next_word[lane],
                 want_word[lane]);
        errors++;
      end
    end
  endtask

  // Full rate from an empty merger: a full beat every cycle after the fill
  task automatic full_rate_check(string phase);
    lane_percent  = 100;
    ready_percent = 100;
    rate_filled   = 1'b0;
    fill_edges    = 0;
    rate_beats    = 0;
    rate_check    = 1'b1;
    repeat (2000) @(posedge clk);
    rate_check = 1'b0;
    $display("%0s: %0d full beats after a fill of %0d edges", phase, rate_beats, fill_edges);
    if (rate_beats < 1990) begin
      $display("ERROR %0s: merger below full rate", phase);
      errors++;
    end
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) since_room[lane] = 1000;
    core_reset();
    full_rate_check("full rate");

    // Random lanes and decoder
    lane_percent  = 60;
    ready_percent = 70;
    repeat (20000) @(posedge clk);
    drain_check("random");

    // Every lane pushing against a slow decoder, then a stop that fills
    // every queue and uses up every credit
    lane_percent  = 100;
    ready_percent = 25;
    repeat (5000) @(posedge clk);
    ready_percent = 0;
    repeat (40) @(posedge clk);
    $display("back-pressure: at most %0d words held in a lane's path", held_max);
    if (held_max != HELD_MAX) begin
      $display("ERROR: at most %0d words held under back-pressure, want %0d", held_max, HELD_MAX);
      errors++;
    end
    drain_check("back-pressure");

    // A core reset withdraws the waiting beat and refills the credits
    lane_percent  = 100;
    ready_percent = 0;
    repeat (40) @(posedge clk);
    if (llr_valid !== 1'b1) begin
      $display("ERROR: no beat waiting before the reset");
      errors++;
    end
    core_reset();
    full_rate_check("full rate after a reset");
    $display("lane to port: %0d to %0d edges", latency_min, latency_max);
    if (latency_min != LATENCY) begin
      $display("ERROR: shortest lane to port latency %0d edges, want %0d", latency_min, LATENCY);
      errors++;
    end

    // Beats before our own llr_restart left are dropped, even one marked restart
    lane_percent = 0;
    repeat (20) @(posedge clk);
    core_reset();
    send_apr(20, 5);
    if (apr_first_used != -1) begin
      $display("ERROR: a-priori beat used before llr_restart was sent");
      errors++;
    end
    lane_percent = 100;
    wait (restart_beats == 3);
    send_apr(30, 40);
    if (apr_first_used != -1) begin
      $display("ERROR: a-priori beat used without apr_restart");
      errors++;
    end

    // The echo starts the stream, under random room
    room_percent = 70;
    send_apr(3000, 10);
    repeat (20) @(posedge clk);
    if (apr_first_used != restart_beat) begin
      $display("ERROR: first used a-priori beat %0d, want %0d", apr_first_used, restart_beat);
      errors++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (apr_want[lane] != apr_sent) begin
        $display("ERROR lane %0d: %0d a-priori beats used, want %0d", lane, apr_want[lane] - restart_beat, apr_sent - restart_beat);
        errors++;
      end
    end

    lane_percent = 0;
    llr_ready <= 1'b1;
    repeat (50) @(posedge clk);
    if (passes_counted != last_count) begin
      $display("ERROR: %0d passes counted, %0d last words transferred", passes_counted, last_count);
      errors++;
    end
    $display("restart beats %0d, passes %0d, a-priori beats %0d, longest apr_room loop %0d cycles, %0d cycles in all",
             restart_beats, passes_counted, apr_sent, longest_loop, cycle);

    if (errors == 0) $display("PASS tb_llr_ports");
    else $fatal(1, "FAIL tb_llr_ports: %0d errors", errors);
    $finish;
  end

endmodule
