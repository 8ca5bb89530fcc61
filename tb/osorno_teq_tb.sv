// Self-checking top-level testbench of Osorno-TEQ

module osorno_teq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int FRAME_BEATS = 1620;
  localparam int CORE_SYMBOLS = 810;
  localparam int FRAME_WORDS = LANES * CORE_SYMBOLS;
  localparam int MAX_FRAMES = 16;
  localparam int RING_NODE = 5;
  localparam int GAIN_WRITES = 16;
  localparam int UNTOUCHED_AGE = 4;

  localparam int PACE_FULL = 0;
  localparam int PACE_EVEN = 1;
  localparam int PACE_RANDOM = 2;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [3:0] IR_MBIST_RESULT = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1E71_0001;
  localparam logic [15:0] ID_VALUE = 16'h7E51;

  // Metal revision of the design under test. From revision 1 a misframed
  // a-priori beat sets STATUS bit 1.
  localparam logic [7:0] REVISION = 8'd1;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic [63:0] smp_tdata = '0;
  logic smp_tvalid = 1'b0;
  logic smp_tready;
  logic smp_tlast = 1'b0;
  logic [6:0] smp_tuser = '0;

  logic [119:0] llr_data;
  logic llr_valid;
  logic llr_ready = 1'b1;
  logic [3:0] llr_lane_valid;
  logic [3:0] llr_pass;
  logic [3:0] llr_last;
  logic llr_restart;

  logic [119:0] apr_data = '0;
  logic apr_valid = 1'b0;
  logic apr_ready;
  logic apr_last = 1'b0;
  logic apr_restart = 1'b0;

  logic coef_valid = 1'b0;
  logic coef_ready;
  logic [8:0] coef_addr = '0;
  logic [63:0] coef_data = '0;

  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [71:0] scan_in = '0;
  logic [71:0] scan_out;

  osorno_teq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_tdata      (smp_tdata),
    .smp_tvalid     (smp_tvalid),
    .smp_tready     (smp_tready),
    .smp_tlast      (smp_tlast),
    .smp_tuser      (smp_tuser),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_lane_valid (llr_lane_valid),
    .llr_pass       (llr_pass),
    .llr_last       (llr_last),
    .llr_restart    (llr_restart),
    .apr_data       (apr_data),
    .apr_valid      (apr_valid),
    .apr_ready      (apr_ready),
    .apr_last       (apr_last),
    .apr_restart    (apr_restart),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run options
  string test_name = "workload";
  string fault_sram = "";
  int seed = 1;
  real period_ns = 0.889;
  int clk_high_ps = 444;
  int clk_low_ps = 445;
  bit tck_running = 1'b1;
  real watchdog_ns = 100000.0;

  // Test data
  logic [79:0] coef_words [0:8*64-1];
  logic [79:0] coef_new_words [0:7];
  logic [31:0] frame_carrier [0:MAX_FRAMES-1];
  logic [63:0] sample_words [0:MAX_FRAMES*FRAME_BEATS-1];
  logic [119:0] apr_words [0:MAX_FRAMES*CORE_SYMBOLS-1];
  logic [29:0] llr1_words [0:MAX_FRAMES*FRAME_WORDS-1];
  logic [29:0] llr2_words [0:MAX_FRAMES*FRAME_WORDS-1];
  logic [29:0] llr1_new_words [0:MAX_FRAMES*FRAME_WORDS-1];
  logic [29:0] llr2_new_words [0:MAX_FRAMES*FRAME_WORDS-1];
  logic [31:0] case_words [0:2];
  int data_frames = 0;
  int carrier_x = 0;
  int ff_taps = 0;
  int coef_count = 0;
  logic [63:0] x_old_quarters [0:7];
  logic [63:0] x_new_quarters [0:7];
  logic [79:0] gain_coef_words [0:GAIN_WRITES-1];
  logic [31:0] gain_case_words [0:1];
  int gain_first = 0;
  int gain_frames = 0;

  // Random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // Errors, and named tests within a run
  int error_count = 0;
  string test_label = "";
  int test_first_error = 0;
  int tests_failed = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40)
      $display("%0.3f ns  error: %0s%0s", $realtime, test_label == "" ? "" : {test_label, ": "}, text);
  endfunction

  task automatic test_begin(string name);
    test_label = name;
    test_first_error = error_count;
    $display("%0.3f ns  test %0s", $realtime, name);
  endtask

  task automatic test_end();
    if (error_count == test_first_error) begin
      $display("TEST %0s PASS", test_label);
    end else begin
      $display("TEST %0s FAIL %0d errors", test_label, error_count - test_first_error);
      tests_failed++;
    end
    test_label = "";
  endtask

  // Clocks
  initial begin
    #0.137;
    forever begin
      clk = 1'b1;
      clk_rise_ns = $realtime;
      #(clk_high_ps * 1.0e-3);
      clk = 1'b0;
      #(clk_low_ps * 1.0e-3);
    end
  end

  initial begin
    #1.313;
    forever begin
      ring_clk = 1'b1;
      ring_rise_ns = $realtime;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  initial begin
    #3.771;
    forever begin
      tck = tck_running;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // Core reset tracking
  //
  // Edges are counted from the first rising edge at which rst_n is low, and
  // again from the first at which it is high. The top's logic takes its
  // registered reset at edge 4 and the lanes at edge 5, so the readies and
  // llr_valid are low from edge 4 and the registered outputs show their reset
  // values from edge 5. Transfers at edges 1 to 3 are legal and lost with the
  // reset. After the rise the core is still in reset at edges 1 to 3, and a
  // port with room takes a transfer at edge 4.
  localparam int RESET_EDGE = 4;
  localparam int RELEASE_EDGE = 4;
  localparam int APR_RELEASE_EDGE = 8;

  longint cycle = 0;
  bit judging = 1'b0;
  int reset_low_edges = 0;
  int release_edges = 1000;
  int core_resets = 0;
  longint release_cycle = 0;
  logic [2:0] first_after_release = '0;
  int apr_first_edge = -1;
  bit report_release = 1'b0;
  real clk_rise_ns = 0.0;
  real ring_rise_ns = 0.0;

  function automatic bit port_closed();
    return reset_low_edges >= RESET_EDGE || release_edges < RELEASE_EDGE;
  endfunction

  function automatic bit outputs_in_reset();
    return reset_low_edges > RESET_EDGE || release_edges <= RELEASE_EDGE;
  endfunction

  function automatic string reset_edge_name();
    if (reset_low_edges > 0)
      return $sformatf("edge %0d after rst_n fell", reset_low_edges);
    return $sformatf("edge %0d after rst_n rose", release_edges);
  endfunction

  // Frames of the current epoch, in the order the distributor started them
  int frame_data [$];
  int frame_stream [$];
  longint frame_start [$];
  longint frame_read_latest [$];
  bit frame_bad_old [$];
  bit frame_bad_new [$];
  int frame_symbols [$];
  int frame_wrong_old [$];
  int frame_wrong_new [$];
  string frame_note_old [$];
  string frame_note_new [$];
  int frames_started = 0;

  // Carrier X set changes, in the order they were written
  longint x_commit_cycle [$];
  longint x_written_cycle [$];
  bit x_commit_lost [$];
  bit x_commit_new [$];

  // Sample source
  int source_mode = PACE_FULL;
  bit source_enable = 1'b0;
  int source_limit = 0;
  int stream_data [$];
  int source_frame = 0;
  int source_beat = 0;
  int source_available = 0;
  int source_credit = 0;
  int source_gap = 0;
  int source_gap_percent = 0;
  int source_tlast_extra = -1;
  int source_start_extra = -1;
  bit source_transfer = 1'b0;
  int source_epoch_frame = -1;
  bit source_restart_frame = 1'b0;

  // Coefficient writer and the loader's staged set
  logic [79:0] coef_queue [$];
  int coef_gap_percent = 0;
  int coef_gap = 0;
  bit coef_transfer = 1'b0;
  int stage_carrier = -1;
  logic [7:0] stage_valid = '0;
  logic [63:0] stage_quarters [0:7];
  longint set_complete_cycle = -10;
  bit set_next_taken = 1'b0;
  int sets_held_at_read = 0;

  // LLR checker
  int llr_stall_percent = 0;
  int llr_hold = 0;
  bit llr_waiting = 1'b0;
  logic [119:0] llr_held_data = '0;
  logic [12:0] llr_held_flags = '0;
  int received [LANES][2];
  bit expect_restart = 1'b1;
  int restarts_seen = 0;
  int pass2_undefined_from = -1;
  int pass2_unchecked = 0;
  int lane_passes_sent = 0;
  bit carriers_report = 1'b0;
  int power_frame = -1;
  int power_lanes_started = 0;
  real power_start_ns = -1.0;
  real power_end_ns = -1.0;
  longint power_start_cycle = 0;
  longint power_end_cycle = 0;

  // Decoder model
  int decoder_turnaround = 300;
  int decoder_gap_percent = 0;
  int decoder_gap = 0;
  int decoder_hold_from = -1;
  int decoder_handed = 0;
  int decoder_queue_data [$];
  int decoder_queue_index [$];
  longint decoder_queue_ready [$];
  bit decoder_active = 1'b0;
  bit decoder_abort = 1'b0;
  bit decoder_restart_pending = 1'b0;
  int decoder_data = 0;
  int decoder_beat = 0;
  int decoder_index = 0;
  int decoder_length = CORE_SYMBOLS;
  bit apr_transfer = 1'b0;
  bit stale_window = 1'b0;
  int stale_beats = 0;
  bit idle_junk = 1'b0;

  // One decoder frame sent with a wrong length on purpose, and a point of the
  // a-priori stream at which the decoder waits
  int misframe_epoch = -1;
  int misframe_frame = -1;
  int misframe_beats = CORE_SYMBOLS;
  int misframes_sent = 0;
  int hold_frame = -1;
  int hold_beat = -1;

  // Decoder protocol monitor
  int monitor_epoch = -1;
  int monitor_frame = 0;
  int monitor_beat = 0;
  int misframes_seen = 0;

  // Used a-priori beats, counted as the splitter counts them
  bit apr_paired = 1'b0;
  int apr_count = 0;
  bit apr_flag = 1'b0;

  // Test data loading
  task automatic load_data();
    for (int i = 0; i < 8 * 64; i++)
      coef_words[i] = '1;
    $readmemh("tests/cases/stream/case.hex", case_words);
    $readmemh("tests/cases/stream/coef.hex", coef_words);
    $readmemh("tests/cases/stream/coef_new.hex", coef_new_words);
    $readmemh("tests/cases/stream/frames.hex", frame_carrier);
    $readmemh("tests/cases/stream/samples.hex", sample_words);
    $readmemh("tests/cases/stream/apr.hex", apr_words);
    $readmemh("tests/cases/stream/llr1.hex", llr1_words);
    $readmemh("tests/cases/stream/llr2.hex", llr2_words);
    $readmemh("tests/cases/stream/llr1_new.hex", llr1_new_words);
    $readmemh("tests/cases/stream/llr2_new.hex", llr2_new_words);
    data_frames = int'(case_words[0]);
    carrier_x = int'(case_words[1]);
    ff_taps = int'(case_words[2]);
    while (coef_count < 8 * 64 && coef_words[coef_count][79:73] == 7'd0)
      coef_count++;
    if (data_frames < 1 || data_frames > MAX_FRAMES || coef_count == 0)
      report_error($sformatf("test data unreadable: %0d frames, %0d coefficient writes",
                             data_frames, coef_count));
    for (int i = 0; i < coef_count; i++) begin
      if (coef_words[i][71:66] == carrier_x[5:0])
        x_old_quarters[{coef_words[i][72], coef_words[i][65:64]}] = coef_words[i][63:0];
    end
    for (int i = 0; i < 8; i++)
      x_new_quarters[{coef_new_words[i][72], coef_new_words[i][65:64]}] = coef_new_words[i][63:0];

    // Gain case, placed after the stream's frames. Its carriers are not carrier X,
    // so its words go into the new-set tables unchanged.
    gain_first = data_frames;
    $readmemh("tests/cases/gain/case.hex", gain_case_words);
    $readmemh("tests/cases/gain/coef.hex", gain_coef_words);
    $readmemh("tests/cases/gain/frames.hex", frame_carrier, gain_first);
    $readmemh("tests/cases/gain/samples.hex", sample_words, gain_first * FRAME_BEATS);
    $readmemh("tests/cases/gain/apr.hex", apr_words, gain_first * CORE_SYMBOLS);
    $readmemh("tests/cases/gain/llr1.hex", llr1_words, gain_first * FRAME_WORDS);
    $readmemh("tests/cases/gain/llr2.hex", llr2_words, gain_first * FRAME_WORDS);
    $readmemh("tests/cases/gain/llr1.hex", llr1_new_words, gain_first * FRAME_WORDS);
    $readmemh("tests/cases/gain/llr2.hex", llr2_new_words, gain_first * FRAME_WORDS);
    gain_frames = int'(gain_case_words[0]);
    if (gain_frames < 1 || gain_first + gain_frames > MAX_FRAMES
        || int'(gain_case_words[1]) != ff_taps)
      report_error($sformatf("gain case unreadable: %0d frames for FF_TAPS %0d", gain_frames,
                             gain_case_words[1]));
  endtask

  // Epoch bookkeeping
  task automatic start_epoch();
    frame_data.delete();
    frame_stream.delete();
    frame_start.delete();
    frame_read_latest.delete();
    source_epoch_frame = -1;
    frame_bad_old.delete();
    frame_bad_new.delete();
    frame_symbols.delete();
    frame_wrong_old.delete();
    frame_wrong_new.delete();
    frame_note_old.delete();
    frame_note_new.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      received[lane][0] = 0;
      received[lane][1] = 0;
    end
    decoder_handed = 0;
    expect_restart = 1'b1;
    stage_carrier = -1;
    stage_valid = '0;
    set_complete_cycle = -10;
    power_lanes_started = 0;
    lane_passes_sent = 0;
    stale_window = 1'b1;
    core_resets++;
    pass2_undefined_from = -1;
    hold_frame = -1;
    apr_paired = 1'b0;
    apr_count = 0;
    apr_flag = 1'b0;

    // a set still waiting for its write may be lost with the reset
    for (int i = 0; i < x_written_cycle.size(); i++) begin
      if (x_written_cycle[i] < 0) begin
        x_written_cycle[i] = cycle;
        x_commit_lost[i] = 1'b1;
      end
    end
    ring_core_reset();
  endtask

  // Loader model
  task automatic stage_write(logic [8:0] address, logic [63:0] data);
    int carrier;
    int slot;
    bit all_new;
    bit all_old;
    carrier = int'(address[7:2]);
    slot = int'({address[8], address[1:0]});
    if (carrier != stage_carrier) begin
      stage_carrier = carrier;
      stage_valid = '0;
    end
    stage_valid[slot] = 1'b1;
    stage_quarters[slot] = data;
    if (&stage_valid) begin
      stage_valid = '0;
      set_complete_cycle = cycle;
      set_next_taken = 1'b0;
      if (carrier == carrier_x) begin
        all_new = 1'b1;
        all_old = 1'b1;
        for (int i = 0; i < 8; i++) begin
          if (stage_quarters[i] != x_new_quarters[i])
            all_new = 1'b0;
          if (stage_quarters[i] != x_old_quarters[i])
            all_old = 1'b0;
        end
        if (!all_new && !all_old)
          report_error("testbench wrote a mixed set for carrier X");
        x_commit_cycle.push_back(cycle);
        x_written_cycle.push_back(-1);
        x_commit_lost.push_back(1'b0);
        x_commit_new.push_back(all_new);
        if (carriers_report)
          $display("carrier X: %0s set complete at cycle %0d", all_new ? "new" : "old", cycle);
      end
    end
  endtask

  // A frame of carrier X gets the set that is in the SRAMs when its header is
  // read. That read comes after the frame's first beat is accepted and no
  // later than the frame's noted read bound. A set is written no earlier than
  // the edge after its eighth quarter is accepted, since the port register
  // passes that quarter on a cycle later, and from then coef_ready stays low
  // while the complete set waits, so the set is written by the first edge after
  // that at which coef_ready is high. A read in the cycle of the write comes
  // first. A set whose window overlaps the read's window may land either way,
  // and so may one that was still waiting when a core reset took effect.
  task automatic allowed_sets(int index, output bit may_old, output bit may_new);
    bit base_new;
    longint read_latest;
    longint written_latest;
    base_new = 1'b0;
    may_old = 1'b0;
    may_new = 1'b0;
    if (int'(frame_carrier[frame_data[index]]) != carrier_x) begin
      may_old = 1'b1;
      return;
    end
    read_latest = frame_read_latest[index] < 0 ? cycle : frame_read_latest[index];
    for (int i = 0; i < x_commit_cycle.size(); i++) begin
      written_latest = x_written_cycle[i] < 0 ? cycle : x_written_cycle[i];
      if (written_latest < frame_start[index] && !x_commit_lost[i])
        base_new = x_commit_new[i];
      else if (written_latest < frame_start[index]) begin
        if (x_commit_new[i])
          may_new = 1'b1;
        else
          may_old = 1'b1;
      end else if (x_commit_cycle[i] + 1 < read_latest) begin
        if (x_commit_new[i])
          may_new = 1'b1;
        else
          may_old = 1'b1;
      end
    end
    if (base_new)
      may_new = 1'b1;
    else
      may_old = 1'b1;
  endtask

  // The header read of a frame comes before its first LLR. Once the frame's
  // fourth beat has been accepted its first beat has left the input buffer,
  // because smp_tready was high with at most two beats held. The buffer keeps
  // that beat while the 8 header beats and 4 padding beats go out after the
  // read, so the read came at least 13 edges before the fourth beat's.
  localparam int READ_BEAT = 3;
  localparam int READ_LEAD = 13;

  task automatic note_read_latest(int index, longint latest);
    if (frame_read_latest[index] < 0 || latest < frame_read_latest[index])
      frame_read_latest[index] = latest;
  endtask

  // Symbol check
  task automatic check_symbol(int lane, int pass, bit last, logic [29:0] word);
    int count;
    int index;
    int symbol;
    int address;
    logic [29:0] expect_old;
    logic [29:0] expect_new;
    bit may_old;
    bit may_new;
    string where;

    count = received[lane][pass];
    index = count / CORE_SYMBOLS;
    symbol = count % CORE_SYMBOLS;
    received[lane][pass] = count + 1;
    if (index >= frame_data.size()) begin
      report_error($sformatf("lane %0d pass %0d: extra LLR word 0x%08h after %0d frames",
                             lane, pass + 1, word, frame_data.size()));
      return;
    end

    note_read_latest(index, cycle - 1);
    address = (frame_data[index] * LANES + lane) * CORE_SYMBOLS + symbol;
    expect_old = pass == 1 ? llr2_words[address] : llr1_words[address];
    expect_new = pass == 1 ? llr2_new_words[address] : llr1_new_words[address];
    where = $sformatf("lane %0d frame %0d (stream %0d, data %0d) pass %0d symbol %0d",
                      lane, index, frame_stream[index], frame_data[index], pass + 1, symbol);

    if (last != (symbol == CORE_SYMBOLS - 1))
      report_error($sformatf("%0s: llr_last is %0d", where, last));

    // Pass 2 is undefined from a misframed a-priori frame until the next core reset
    if (pass == 1 && pass2_undefined_from >= 0 && index >= pass2_undefined_from) begin
      pass2_unchecked++;
    end else begin
      allowed_sets(index, may_old, may_new);
      if (word !== expect_old)
        frame_wrong_old[index]++;
      if (word !== expect_new)
        frame_wrong_new[index]++;
      if (word !== expect_old && !frame_bad_old[index]) begin
        frame_bad_old[index] = 1'b1;
        frame_note_old[index] = $sformatf("%0s: got 0x%08h, expected 0x%08h", where, word, expect_old);
        if (!may_new)
          report_error(frame_note_old[index]);
      end
      if (word !== expect_new && !frame_bad_new[index]) begin
        frame_bad_new[index] = 1'b1;
        frame_note_new[index] = $sformatf("%0s: got 0x%08h, expected 0x%08h (new set)",
                                          where, word, expect_new);
        if (!may_old)
          report_error(frame_note_new[index]);
      end
    end

    frame_symbols[index]++;
    if (frame_symbols[index] == 2 * FRAME_WORDS)
      finish_frame(index);

    if (pass == 0 && symbol == CORE_SYMBOLS - 1)
      decoder_collect();

    if (pass == 1 && index == power_frame) begin
      if (symbol == 0) begin
        power_lanes_started++;
        if (power_lanes_started == LANES) begin
          power_start_ns = $realtime;
          power_start_cycle = cycle;
        end
      end
      if (symbol == CORE_SYMBOLS - 1 && power_end_ns < 0.0) begin
        power_end_ns = $realtime;
        power_end_cycle = cycle;
      end
    end
  endtask

  task automatic finish_frame(int index);
    bit may_old;
    bit may_new;
    allowed_sets(index, may_old, may_new);
    if (may_old && may_new) begin
      if (frame_bad_old[index] && frame_bad_new[index]) begin
        report_error($sformatf("frame %0d matches neither set whole", index));
        report_error(frame_note_old[index]);
        report_error(frame_note_new[index]);
      end
    end
    if (carriers_report && int'(frame_carrier[frame_data[index]]) == carrier_x)
      $display("carrier X frame %0d (stream %0d, started at cycle %0d) used the %0s set",
               index, frame_stream[index], frame_start[index],
               !frame_bad_new[index] && frame_bad_old[index] ? "new" :
               !frame_bad_old[index] && frame_bad_new[index] ? "old" :
               !frame_bad_old[index] ? "old (same as new)" : "wrong");
  endtask

  // Decoder model
  task automatic decoder_collect();
    int complete;
    complete = received[0][0];
    for (int lane = 1; lane < LANES; lane++)
      if (received[lane][0] < complete)
        complete = received[lane][0];
    complete = complete / CORE_SYMBOLS;
    while (decoder_handed < complete && decoder_handed < frame_data.size()) begin
      decoder_queue_data.push_back(frame_data[decoder_handed]);
      decoder_queue_index.push_back(decoder_handed);
      decoder_queue_ready.push_back(cycle + decoder_turnaround);
      decoder_handed++;
    end
  endtask

  task automatic decoder_restart();
    decoder_queue_data.delete();
    decoder_queue_index.delete();
    decoder_queue_ready.delete();
    if (decoder_active)
      decoder_abort = 1'b1;
    decoder_restart_pending = 1'b1;
    stale_window = 1'b0;
    restarts_seen++;
  endtask

  function automatic bit restart_seen();
    return restarts_seen == core_resets;
  endfunction

  function automatic bit decoder_held();
    return restart_seen() && decoder_index == hold_frame && decoder_beat == hold_beat;
  endfunction

  // Decoder protocol: apr_last on beat 809 of every frame. A frame ends at
  // apr_last and a beat with apr_restart opens one, so a frame cut short by a
  // core reset is no error. The one frame that a run misframes on purpose is
  // matched by its place in the epoch and its length.
  task automatic decoder_monitor();
    int length;
    if (apr_restart) begin
      monitor_epoch = restart_seen() ? core_resets : -1;
      monitor_frame = 0;
      monitor_beat = 0;
    end
    if (!apr_last && monitor_beat <= CORE_SYMBOLS) begin
      monitor_beat++;
      return;
    end

    length = monitor_beat + 1;
    if (length != CORE_SYMBOLS) begin
      if (apr_last && monitor_epoch == misframe_epoch && monitor_frame == misframe_frame
          && length == misframe_beats) begin
        misframes_seen++;
        $display("a-priori frame %0d of %0d beats, misframed on purpose", monitor_frame, length);
      end else if (apr_last) begin
        report_error($sformatf("decoder sent a-priori frame %0d with apr_last on beat %0d",
                               monitor_frame, monitor_beat));
      end else begin
        report_error($sformatf("decoder sent %0d beats of a-priori frame %0d without apr_last",
                               length, monitor_frame));
      end
    end
    monitor_frame++;
    monitor_beat = 0;
  endtask

  // The splitter counts the beats it uses from the restart pairing on,
  // whatever apr_last says, and a beat whose apr_last disagrees with that
  // count is an a-priori framing error.
  task automatic apr_count_beat();
    if (apr_restart && !apr_paired && restart_seen()) begin
      apr_paired = 1'b1;
      apr_count = 0;
    end
    if (!apr_paired)
      return;
    if (apr_last != (apr_count == CORE_SYMBOLS - 1))
      apr_flag = 1'b1;
    apr_count = apr_count == CORE_SYMBOLS - 1 ? 0 : apr_count + 1;
  endtask

  function automatic logic [15:0] status_expected();
    return {14'd0, REVISION >= 8'd1 && apr_flag, 1'b0};
  endfunction

  // Clock-domain monitor: transfers are taken at the rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (reset_low_edges >= RESET_EDGE)
        release_edges = 1;
      else if (release_edges < 1000)
        release_edges++;
      reset_low_edges = 0;
    end else begin
      reset_low_edges++;
    end
    if (reset_low_edges == RESET_EDGE)
      start_epoch();
    if (release_edges == 1 && judging) begin
      release_cycle = cycle;
      first_after_release = {apr_valid, coef_valid, smp_tvalid};
      apr_first_edge = -1;
    end

    // readies low and outputs in reset, and scan outputs held by scan_en
    if ((judging && port_closed()) || reset_low_edges >= 8) begin
      if (smp_tready !== 1'b0 || apr_ready !== 1'b0 || coef_ready !== 1'b0)
        report_error($sformatf("ready %b %b %b (samples, a-priori, coefficients) at %0s",
                               smp_tready, apr_ready, coef_ready, reset_edge_name()));
    end
    if ((judging && outputs_in_reset()) || reset_low_edges >= 8) begin
      if ({llr_lane_valid, llr_pass, llr_last, llr_restart} !== 13'd0)
        report_error($sformatf("LLR flags %b %b %b %b (lane valid, pass, last, restart) at %0s",
                               llr_lane_valid, llr_pass, llr_last, llr_restart, reset_edge_name()));
    end
    if (judging && release_edges == RELEASE_EDGE && (smp_tready !== 1'b1 || coef_ready !== 1'b1))
      report_error($sformatf("smp_tready %b and coef_ready %b at %0s, expected both high",
                             smp_tready, coef_ready, reset_edge_name()));
    if (judging && scan_out !== '0)
      report_error($sformatf("scan_out is %h with scan_en low", scan_out));

    // first transfers after the release, with valid held across it
    if (smp_tvalid && smp_tready && first_after_release[0]) begin
      first_after_release[0] = 1'b0;
      if (cycle - release_cycle + 1 != RELEASE_EDGE)
        report_error($sformatf("first sample beat after rst_n rose accepted at edge %0d, expected %0d",
                               cycle - release_cycle + 1, RELEASE_EDGE));
      else if (report_release)
        $display("first sample beat after rst_n rose accepted at edge %0d", cycle - release_cycle + 1);
    end
    if (coef_valid && coef_ready && first_after_release[1]) begin
      first_after_release[1] = 1'b0;
      if (cycle - release_cycle + 1 != RELEASE_EDGE)
        report_error($sformatf("first coefficient write after rst_n rose accepted at edge %0d, expected %0d",
                               cycle - release_cycle + 1, RELEASE_EDGE));
      else if (report_release)
        $display("first coefficient write after rst_n rose accepted at edge %0d", cycle - release_cycle + 1);
    end
    if (apr_valid && apr_ready && first_after_release[2]) begin
      first_after_release[2] = 1'b0;
      apr_first_edge = int'(cycle - release_cycle + 1);
      if (report_release)
        $display("first a-priori beat after rst_n rose accepted at edge %0d", cycle - release_cycle + 1);
    end

    // samples
    source_transfer = smp_tvalid && smp_tready;
    if (source_transfer) begin
      if (judging && port_closed())
        report_error($sformatf("sample beat accepted at %0s", reset_edge_name()));
      else if (source_beat == 0 && judging) begin
        frame_data.push_back(stream_data[source_frame]);
        frame_stream.push_back(source_frame);
        frame_start.push_back(cycle);
        frame_read_latest.push_back(-1);
        frame_bad_old.push_back(1'b0);
        frame_bad_new.push_back(1'b0);
        frame_symbols.push_back(0);
        frame_wrong_old.push_back(0);
        frame_wrong_new.push_back(0);
        frame_note_old.push_back("");
        frame_note_new.push_back("");
        frames_started++;
        source_epoch_frame = frame_data.size() - 1;
      end else if (source_beat == READ_BEAT && source_epoch_frame >= 0) begin
        note_read_latest(source_epoch_frame, cycle - READ_LEAD);
      end
      source_beat++;
      if (source_beat == FRAME_BEATS) begin
        source_beat = 0;
        source_frame++;
      end
      if (source_mode == PACE_EVEN)
        source_available--;
      if (source_mode == PACE_RANDOM && chance(source_gap_percent))
        source_gap = random_range(1, 6);
      if (source_mode == PACE_RANDOM && random_next() % 2000 == 0)
        source_gap = random_range(50, 200);
    end
    if (source_gap > 0 && !source_transfer)
      source_gap--;
    if (source_enable && source_mode == PACE_EVEN) begin
      source_credit += FRAME_BEATS;
      if (source_credit >= 1700) begin
        source_credit -= 1700;
        source_available++;
      end
    end

    // coefficients
    for (int i = x_written_cycle.size() - 1; i >= 0 && x_written_cycle[i] < 0; i--)
      if (cycle > x_commit_cycle[i] + 1 && coef_ready === 1'b1)
        x_written_cycle[i] = cycle;

    // A complete set holds coef_ready low at the second edge after its
    // eighth quarter, and at the third only when a header read took the
    // cycle of its write. A write taken at the first edge is then held.
    if (judging && !port_closed()) begin
      if (cycle == set_complete_cycle + 2 && coef_ready !== 1'b0)
        report_error($sformatf("coef_ready %b at the second edge after a set's eighth quarter",
                               coef_ready));
      if (cycle == set_complete_cycle + 3 && coef_ready === 1'b0 && set_next_taken)
        sets_held_at_read++;
      if (cycle == set_complete_cycle + 4 && coef_ready !== 1'b1)
        report_error($sformatf("coef_ready %b at the fourth edge after a set's eighth quarter",
                               coef_ready));
    end

    coef_transfer = coef_valid && coef_ready;
    if (coef_transfer) begin
      if (cycle == set_complete_cycle + 1)
        set_next_taken = 1'b1;
      if (judging && port_closed())
        report_error($sformatf("coefficient write accepted at %0s", reset_edge_name()));
      else
        stage_write(coef_addr, coef_data);
      void'(coef_queue.pop_front());
      if (chance(coef_gap_percent))
        coef_gap = random_range(1, 5);
    end else if (coef_gap > 0) begin
      coef_gap--;
    end

    // LLRs
    if ((judging || reset_low_edges >= 8) && llr_valid !== 1'b0 && port_closed())
      report_error($sformatf("llr_valid high at %0s", reset_edge_name()));
    else if (judging && llr_valid === 1'b1 && llr_ready) begin
      if (llr_lane_valid == 4'd0)
        report_error("LLR beat with no lane valid");
      if (llr_restart !== expect_restart)
        report_error($sformatf("llr_restart is %b on the %0s LLR beat after a core reset",
                               llr_restart, expect_restart ? "first" : "a later"));
      if (llr_restart === 1'b1)
        decoder_restart();
      expect_restart = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (llr_lane_valid[lane]) begin
          check_symbol(lane, int'(llr_pass[lane]), llr_last[lane], llr_data[30*lane +: 30]);
          if (llr_last[lane])
            lane_passes_sent++;
        end
      end
    end

    // LLR flags in every cycle, and a waiting beat held unchanged
    if (judging && !port_closed()) begin
      if (llr_valid !== |llr_lane_valid)
        report_error($sformatf("llr_valid %b with lane valid %b", llr_valid, llr_lane_valid));
      if (((llr_pass | llr_last) & ~llr_lane_valid) !== 4'd0)
        report_error($sformatf("llr_pass %b and llr_last %b in fields with lane valid %b", llr_pass,
                               llr_last, llr_lane_valid));
      if (llr_waiting) begin
        for (int lane = 0; lane < LANES; lane++)
          if (llr_lane_valid[lane] && llr_data[30*lane +: 30] !== llr_held_data[30*lane +: 30])
            report_error($sformatf("lane %0d LLR field changed while waiting for llr_ready", lane));
        if ({llr_lane_valid, llr_pass, llr_last, llr_restart} !== llr_held_flags)
          report_error($sformatf("LLR flags changed from %b to %b while waiting for llr_ready",
                                 llr_held_flags, {llr_lane_valid, llr_pass, llr_last, llr_restart}));
      end
    end
    llr_waiting = judging && !port_closed() && llr_valid === 1'b1 && !llr_ready;
    llr_held_data = llr_data;
    llr_held_flags = {llr_lane_valid, llr_pass, llr_last, llr_restart};

    // a-priori LLRs
    apr_transfer = apr_valid && apr_ready;
    if (apr_transfer) begin
      if (judging && port_closed())
        report_error($sformatf("a-priori beat accepted at %0s", reset_edge_name()));
      if (apr_restart)
        decoder_restart_pending = 1'b0;
      if (stale_window && judging)
        stale_beats++;
      decoder_monitor();
      apr_count_beat();
      decoder_beat++;
      if (decoder_beat == decoder_length || decoder_abort) begin
        decoder_active = 1'b0;
        decoder_abort = 1'b0;
      end
      if (chance(decoder_gap_percent))
        decoder_gap = random_range(1, 8);
    end else if (decoder_gap > 0) begin
      decoder_gap--;
    end

    cycle++;
  end

  // Clock-domain drivers: inputs change at the falling edge
  always @(negedge clk) begin
    int index;
    bit offer;

    // samples
    if (source_restart_frame) begin
      source_restart_frame = 1'b0;
      smp_tvalid = 1'b0;
      if (source_beat != 0) begin
        source_beat = 0;
        source_frame++;
      end
    end else if (!(smp_tvalid && !source_transfer)) begin
      offer = source_enable && source_frame < source_limit && source_frame < stream_data.size();
      if (source_mode == PACE_EVEN)
        offer = offer && source_available > 0;
      if (source_mode == PACE_RANDOM)
        offer = offer && source_gap == 0;
      if (offer) begin
        index = stream_data[source_frame] * FRAME_BEATS + source_beat;
        smp_tdata = sample_words[index];
        smp_tlast = source_beat == FRAME_BEATS - 1
                    || (source_frame == source_tlast_extra && source_beat == 1000);
        smp_tuser = source_beat == 0 ? {1'b1, frame_carrier[stream_data[source_frame]][5:0]} : 7'd0;
        if (idle_junk && source_beat != 0)
          smp_tuser[5:0] = 6'(random_next());
        if (source_frame == source_start_extra && source_beat == 700)
          smp_tuser = {1'b1, frame_carrier[stream_data[source_frame]][5:0]};
        smp_tvalid = 1'b1;
      end else begin
        smp_tvalid = 1'b0;
        if (idle_junk) begin
          smp_tdata = {random_next(), random_next()};
          smp_tuser = 7'(random_next());
          smp_tlast = random_next() % 2 == 1;
        end
      end
    end

    // coefficients
    if (!(coef_valid && !coef_transfer)) begin
      if (coef_queue.size() > 0 && coef_gap == 0) begin
        coef_addr = coef_queue[0][72:64];
        coef_data = coef_queue[0][63:0];
        coef_valid = 1'b1;
      end else begin
        coef_valid = 1'b0;
        if (idle_junk) begin
          coef_addr = 9'(random_next());
          coef_data = {random_next(), random_next()};
        end
      end
    end

    // LLR ready, with an occasional long stall that fills the lanes' LLR FIFOs
    if (llr_hold > 0)
      llr_hold--;
    else if (llr_stall_percent > 0 && random_next() % 3000 == 0)
      llr_hold = random_range(100, 300);
    llr_ready = llr_hold == 0 && !chance(llr_stall_percent);

    // a-priori LLRs
    if (!(apr_valid && !apr_transfer)) begin
      if (decoder_abort) begin
        decoder_active = 1'b0;
        decoder_abort = 1'b0;
      end
      if (!decoder_active && decoder_queue_data.size() > 0 && decoder_queue_ready[0] <= cycle
          && (decoder_hold_from < 0 || decoder_queue_index[0] < decoder_hold_from)) begin
        decoder_data = decoder_queue_data.pop_front();
        decoder_index = decoder_queue_index.pop_front();
        void'(decoder_queue_ready.pop_front());
        decoder_active = 1'b1;
        decoder_beat = 0;
        decoder_length = CORE_SYMBOLS;
        if (restart_seen() && core_resets == misframe_epoch && decoder_index == misframe_frame) begin
          decoder_length = misframe_beats;
          misframes_sent++;
        end
      end
      if (decoder_active && decoder_gap == 0 && !decoder_held()) begin
        // the extra beat of a long frame repeats beat 809
        index = decoder_beat < CORE_SYMBOLS ? decoder_beat : CORE_SYMBOLS - 1;
        apr_data = apr_words[decoder_data * CORE_SYMBOLS + index];
        apr_last = decoder_beat == decoder_length - 1;
        apr_restart = decoder_beat == 0 && decoder_restart_pending;
        apr_valid = 1'b1;
      end else begin
        apr_valid = 1'b0;
        if (idle_junk) begin
          apr_data = {random_next(), random_next(), random_next(), random_next()};
          apr_last = random_next() % 2 == 1;
          apr_restart = random_next() % 2 == 1;
        end
      end
    end
  end

  // Register ring
  //
  // The checker matches ring_out against what was sent. A request to this
  // node that has not come back within UNTOUCHED_AGE cycles was taken, and its
  // effect goes into the register model in the order the node executes them.
  typedef struct packed {
    logic [15:0] header;
    logic [15:0] data;
    longint sent;
  } ring_packet_t;

  logic [16:0] ring_tx [$];
  ring_packet_t ring_log [$];
  logic [9:0] reply_address [$];
  logic [15:0] reply_data [$];
  bit reply_checked [$];
  longint ring_cycle = 0;
  bit ring_judging = 1'b0;
  bit ring_in_half = 1'b0;
  logic [15:0] ring_in_header = '0;
  longint ring_in_header_cycle = 0;
  bit ring_out_half = 1'b0;
  logic [15:0] ring_out_header = '0;
  longint ring_out_header_cycle = 0;
  longint ring_last_reply_cycle = -100;
  longint ring_last_request_cycle = -100;
  bit ring_strict_latency = 1'b0;
  int ring_reset_edges = 0;
  int ring_low_edges = 0;
  int ring_replies = 0;
  int ring_bounced = 0;
  int ring_taken = 0;
  logic [15:0] ring_bounce_data [$];
  logic [15:0] ring_bounce_header [$];
  int ring_release_edges = 0;
  real ring_reply_ns = 0.0;
  bit ring_tx_data_next = 1'b0;
  logic [9:0] ring_last_reply_address = '0;
  logic [15:0] ring_last_reply_data = '0;
  logic [15:0] scratch_model = '0;
  bit scratch_known = 1'b1;

  function automatic logic [15:0] ring_header(int node, bit write, bit reply, logic [9:0] address);
    return {node[3:0], write, reply, address};
  endfunction

  function automatic bit own_request(logic [15:0] header);
    return header[15:12] == RING_NODE[3:0] && !header[10];
  endfunction

  // A read already taken runs after the reset and sees the cleared register
  task automatic ring_core_reset();
    scratch_model = '0;
    if (ring_cycle - ring_last_request_cycle < 40)
      scratch_known = 1'b0;
    for (int i = 0; i < reply_checked.size(); i++)
      if (reply_address[i] != 10'h000)
        reply_checked[i] = 1'b0;
  endtask

  task automatic ring_take(ring_packet_t packet);
    logic [9:0] address;
    address = packet.header[9:0];
    ring_taken++;
    if (packet.header[11]) begin
      if (address == 10'h001)
        scratch_model = packet.data;
    end else begin
      reply_address.push_back(address);
      case (address)
        10'h000: begin
          reply_data.push_back(ID_VALUE);
          reply_checked.push_back(1'b1);
        end
        10'h001: begin
          reply_data.push_back(scratch_model);
          reply_checked.push_back(scratch_known);
        end
        10'h002, 10'h003, 10'h004, 10'h005: begin
          reply_data.push_back('0);
          reply_checked.push_back(1'b0);
        end
        10'h006: begin
          reply_data.push_back({8'd0, REVISION});
          reply_checked.push_back(1'b1);
        end
        default: begin
          reply_data.push_back('0);
          reply_checked.push_back(1'b1);
        end
      endcase
    end
  endtask

  task automatic ring_resolve();
    while (ring_log.size() > 0 && own_request(ring_log[0].header)
           && ring_cycle - ring_log[0].sent > UNTOUCHED_AGE)
      ring_take(ring_log.pop_front());
  endtask

  task automatic ring_output_packet(logic [15:0] header, logic [15:0] data, longint header_cycle);
    ring_packet_t head;
    longint latency;
    if (header[10] && header[15:12] == RING_NODE[3:0]) begin
      ring_resolve();
      while (reply_address.size() == 0 && ring_log.size() > 0 && own_request(ring_log[0].header))
        ring_take(ring_log.pop_front());
      ring_last_reply_cycle = ring_cycle;
      ring_reply_ns = $realtime;
      if (reply_address.size() == 0) begin
        report_error($sformatf("ring reply 0x%04h 0x%04h with no read taken", header, data));
        return;
      end
      if (header != {RING_NODE[3:0], 2'b01, reply_address[0]})
        report_error($sformatf("ring reply header 0x%04h, expected a reply for address 0x%03h",
                               header, reply_address[0]));
      else if (reply_checked[0] && data != reply_data[0])
        report_error($sformatf("ring read of 0x%03h returned 0x%04h, expected 0x%04h",
                               reply_address[0], data, reply_data[0]));
      ring_last_reply_address = reply_address.pop_front();
      ring_last_reply_data = data;
      void'(reply_data.pop_front());
      void'(reply_checked.pop_front());
      ring_replies++;
      return;
    end

    while (ring_log.size() > 0) begin
      head = ring_log[0];
      if (head.header == header && head.data == data) begin
        void'(ring_log.pop_front());
        latency = header_cycle - head.sent;
        if (ring_strict_latency ? latency != 1 : (latency < 1 || latency > 3))
          report_error($sformatf("ring packet 0x%04h 0x%04h forwarded after %0d cycles",
                                 header, data, latency));
        if (own_request(header)) begin
          ring_bounced++;
          ring_bounce_data.push_back(data);
          ring_bounce_header.push_back(header);
        end
        return;
      end
      if (!own_request(head.header))
        break;
      ring_take(ring_log.pop_front());
    end
    if (ring_log.size() > 0) begin
      report_error($sformatf("ring packet 0x%04h 0x%04h out where 0x%04h 0x%04h was next",
                             header, data, ring_log[0].header, ring_log[0].data));
      void'(ring_log.pop_front());
    end else begin
      report_error($sformatf("ring packet 0x%04h 0x%04h out that was never sent", header, data));
    end
  endtask

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      if ((ring_judging && ring_low_edges >= 4 || ring_low_edges >= 8)
          && {ring_out_valid, ring_out_data} !== 17'd0)
        report_error($sformatf("ring output %b 0x%04h at edge %0d of a ring reset", ring_out_valid,
                               ring_out_data, ring_low_edges));
    end else begin
      ring_low_edges = 0;
    end

    // the node forwards again from the third edge after the release
    if (!ring_rst_n)
      ring_release_edges = 0;
    else if (ring_release_edges < 1000)
      ring_release_edges++;
    if (ring_judging && ring_rst_n && ring_release_edges <= 3 && {ring_out_valid, ring_out_data} !== 17'd0)
      report_error($sformatf("ring output %b 0x%04h at edge %0d after ring_rst_n rose", ring_out_valid,
                             ring_out_data, ring_release_edges));

    if (!ring_rst_n)
      ring_reset_edges = 3;
    else if (ring_reset_edges > 0)
      ring_reset_edges--;
    if (ring_reset_edges > 0) begin
      ring_log.delete();
      reply_address.delete();
      reply_data.delete();
      reply_checked.delete();
      ring_in_half = 1'b0;
      ring_out_half = 1'b0;
      if (ring_cycle - ring_last_request_cycle < 40)
        scratch_known = 1'b0;
    end else if (ring_judging) begin
      if (ring_in_valid) begin
        if (!ring_in_half) begin
          ring_in_header = ring_in_data;
          ring_in_header_cycle = ring_cycle;
          ring_in_half = 1'b1;
          if (own_request(ring_in_data))
            ring_last_request_cycle = ring_cycle;
        end else begin
          ring_log.push_back('{ring_in_header, ring_in_data, ring_in_header_cycle});
          ring_in_half = 1'b0;
        end
      end

      if (ring_out_valid === 1'b1) begin
        if (!ring_out_half) begin
          ring_out_header = ring_out_data;
          ring_out_header_cycle = ring_cycle;
          ring_out_half = 1'b1;
        end else begin
          ring_output_packet(ring_out_header, ring_out_data, ring_out_header_cycle);
          ring_out_half = 1'b0;
        end
      end else begin
        if (ring_out_valid !== 1'b0)
          report_error("ring_out_valid unknown");
        if (ring_out_half)
          report_error($sformatf("ring packet cut after header 0x%04h", ring_out_header));
        ring_out_half = 1'b0;
      end

      ring_resolve();
    end
  end

  always @(negedge ring_clk) begin
    logic [16:0] beat;
    if (ring_tx.size() > 0) begin
      beat = ring_tx.pop_front();
      ring_in_valid = beat[16];
      ring_in_data = beat[15:0];
    end else begin
      ring_in_valid = 1'b0;
    end
    if (ring_in_valid)
      ring_tx_data_next = !ring_tx_data_next;
  end

  task automatic ring_send(int node, bit write, bit reply, logic [9:0] address, logic [15:0] data);
    ring_tx.push_back({1'b1, ring_header(node, write, reply, address)});
    ring_tx.push_back({1'b1, data});
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles)
      ring_tx.push_back(17'd0);
  endtask

  task automatic ring_wait_sent();
    while (ring_tx.size() > 0)
      @(posedge ring_clk);
  endtask

  task automatic ring_quiet(int cycles);
    ring_wait_sent();
    repeat (cycles)
      @(posedge ring_clk);
  endtask

  // Read a register, sending the request again if it comes back untouched
  task automatic ring_read(logic [9:0] address, output logic [15:0] data, input bit check_value,
                           input logic [15:0] expected);
    int replies;
    int bounced;
    bit done;
    done = 1'b0;
    for (int attempt = 0; attempt < 8 && !done; attempt++) begin
      replies = ring_replies;
      bounced = ring_bounced;
      ring_send(RING_NODE, 1'b0, 1'b0, address, 16'h0000);
      ring_idle(2);
      for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
        @(posedge ring_clk);
        if (ring_replies != replies || ring_bounced != bounced)
          break;
      end
      if (ring_replies != replies)
        done = 1'b1;
    end
    data = ring_last_reply_data;
    if (!done)
      report_error($sformatf("ring read of 0x%03h got no reply", address));
    else if (ring_last_reply_address != address)
      report_error($sformatf("ring read of 0x%03h answered for 0x%03h", address,
                             ring_last_reply_address));
    else if (check_value && data != expected)
      report_error($sformatf("ring read of 0x%03h returned 0x%04h, expected 0x%04h", address,
                             data, expected));
  endtask

  task automatic ring_write(logic [9:0] address, logic [15:0] data);
    int bounced;
    bit done;
    done = 1'b0;
    for (int attempt = 0; attempt < 8 && !done; attempt++) begin
      bounced = ring_bounced;
      ring_send(RING_NODE, 1'b1, 1'b0, address, data);
      ring_quiet(12);
      done = ring_bounced == bounced;
    end
    if (!done)
      report_error($sformatf("ring write of 0x%03h came back untouched eight times", address));
  endtask

  // Packets for other nodes, which pass this node unchanged
  task automatic ring_other_burst(int packets);
    int node;
    for (int i = 0; i < packets; i++) begin
      node = random_range(0, 14);
      if (node >= RING_NODE)
        node++;
      ring_send(node, random_next() % 2 == 1, random_next() % 2 == 1, 10'(random_next()),
                16'(random_next()));
    end
  endtask

  // ring_rst_n is kept 50 ps clear of every rising ring_clk edge
  task automatic set_ring_reset(logic value);
    real phase;
    phase = $realtime - ring_rise_ns;
    if (phase < 0.05 || phase > 4.95)
      #0.1;
    ring_rst_n = value;
  endtask

  // Drop the queued beats, finishing a packet whose header has gone out
  task automatic ring_tx_drop();
    logic [16:0] beat;
    if (ring_tx_data_next && ring_tx.size() > 0) begin
      beat = ring_tx[0];
      ring_tx.delete();
      ring_tx.push_back(beat);
    end else begin
      ring_tx.delete();
    end
  endtask

  // TAP state model: tdo_en must follow the shift states at every edge
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  bit tap_shifting = 1'b0;
  bit tap_judging = 1'b0;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tap_judging && tdo_en !== tap_shifting)
        report_error($sformatf("tdo_en is %b in TAP state %0s", tdo_en, tap_state.name()));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tap_shifting <= 1'b0;
    else
      tap_shifting <= tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR;
  end

  // TAP
  task automatic tap_clock(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(bit tms_value);
    bit unused;
    tap_clock(tms_value, 1'b0, unused);
  endtask

  task automatic tap_shift(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (tdo_en !== 1'b1)
        report_error($sformatf("tdo_en is %b in a shift state", tdo_en));
    end
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_instruction(logic [3:0] instruction);
    logic [63:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4, {60'd0, instruction}, captured);
    if (captured[3:0] !== 4'b0001)
      report_error($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
    tap_move(1'b1);
    tap_move(1'b0);
    if (tdo_en !== 1'b0)
      report_error("tdo_en high in Run-Test/Idle");
  endtask

  longint tap_capture_cycle = 0;

  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_capture_cycle = cycle;
    tap_shift(length, data_in, data_out);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Five edges with tms high, then Run-Test/Idle
  task automatic tap_idle_from_reset();
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_check_idcode(string when);
    logic [63:0] value;
    tap_data(32, 64'h0, value);
    if (value[31:0] !== IDCODE)
      report_error($sformatf("IDCODE %0s read 0x%08h", when, value[31:0]));
  endtask

  // IDCODE reads back to back on the TAP while other domains are reset
  bit tap_reading = 1'b0;
  bit tap_loop_busy = 1'b0;
  int tap_reads = 0;

  task automatic tap_read_loop(string when);
    while (tap_reading) begin
      tap_check_idcode(when);
      tap_reads++;
    end
    tap_loop_busy = 1'b0;
  endtask

  task automatic tap_reads_start(string when);
    tap_reading = 1'b1;
    tap_loop_busy = 1'b1;
    tap_reads = 0;
    fork
      tap_read_loop(when);
    join_none
  endtask

  task automatic tap_reads_stop(int minimum);
    tap_reading = 1'b0;
    wait (!tap_loop_busy);
    if (tap_reads < minimum)
      report_error($sformatf("only %0d IDCODE reads ran alongside, expected at least %0d", tap_reads,
                             minimum));
  endtask

  // A ring reset of four cycles released 1 ns after an edge, so that
  // beat i of ring_release_beats arrives at edge i + 1 after the release
  logic [16:0] ring_release_beats [$];

  task automatic ring_release_packet(bit valid, int node, bit write, logic [9:0] address,
                                     logic [15:0] data);
    logic [16:0] beat;
    beat = {valid, ring_header(node, write, 1'b0, address)};
    ring_release_beats.push_back(beat);
    beat = {valid, data};
    ring_release_beats.push_back(beat);
  endtask

  task automatic ring_reset_then();
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    #20.0;
    ring_rst_n = 1'b1;
    ring_tx = ring_release_beats;
    ring_release_beats.delete();
    ring_tx_data_next = 1'b0;
  endtask

  // The node leaves reset at the second ring edge after the pin rises
  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    #20.0;
    ring_rst_n = 1'b1;
    ring_tx.delete();
    ring_tx_data_next = 1'b0;
    repeat (2)
      @(posedge ring_clk);
  endtask

  task automatic tap_reset_pulse();
    tms = 1'b1;
    trst_n = 1'b0;
    #10.0;
    if (tdo_en !== 1'b0 || tdo !== 1'b0)
      report_error($sformatf("tdo_en %b and tdo %b while trst_n is low", tdo_en, tdo));
    trst_n = 1'b1;
  endtask

  // Waiting and stream control
  task automatic clk_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic plain_stream(int frames);
    stream_data.delete();
    for (int i = 0; i < frames; i++)
      stream_data.push_back(i % data_frames);
  endtask

  task automatic start_source(int frames, int mode);
    source_mode = mode;
    source_limit = frames;
    source_available = 1;
    source_credit = 0;
    source_enable = 1'b1;
  endtask

  task automatic load_coefficients();
    for (int i = 0; i < coef_count; i++)
      coef_queue.push_back(coef_words[i]);
    for (int i = 0; i < GAIN_WRITES; i++)
      coef_queue.push_back(gain_coef_words[i]);
    while (coef_queue.size() > 0)
      @(posedge clk);
    clk_cycles(4);
  endtask

  // A carrier's loaded set, written again unchanged
  task automatic push_carrier(int carrier);
    for (int i = 0; i < coef_count; i++)
      if (int'(coef_words[i][71:66]) == carrier)
        coef_queue.push_back(coef_words[i]);
  endtask

  function automatic int other_carrier();
    return int'(coef_words[0][71:66]) == carrier_x ? int'(coef_words[coef_count - 1][71:66])
                                                   : int'(coef_words[0][71:66]);
  endfunction

  task automatic push_quarters(logic [79:0] words [0:7], int first, int count);
    for (int i = first; i < first + count; i++)
      coef_queue.push_back(words[i]);
  endtask

  function automatic bit all_checked();
    if (source_frame < source_limit)
      return 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      for (int pass = 0; pass < 2; pass++)
        if (received[lane][pass] < CORE_SYMBOLS * frame_data.size())
          return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_all_checked(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (!all_checked() && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (!all_checked()) begin
      report_error($sformatf("%0s: LLRs missing after %0d cycles (source at frame %0d beat %0d of %0d)",
                             what, limit_cycles, source_frame, source_beat, source_limit));
      for (int lane = 0; lane < LANES; lane++)
        for (int pass = 0; pass < 2; pass++)
          if (received[lane][pass] < CORE_SYMBOLS * frame_data.size())
            report_error($sformatf("lane %0d pass %0d: %0d of %0d words", lane, pass + 1,
                                   received[lane][pass], CORE_SYMBOLS * frame_data.size()));
    end
  endtask

  task automatic finish_run();
    logic [15:0] value;
    logic [15:0] expected;
    clk_cycles(400);
    if (misframes_seen != misframes_sent)
      report_error($sformatf("%0d a-priori frames misframed on purpose, %0d seen at the port",
                             misframes_sent, misframes_seen));

    // STATUS bit 1 after the whole run, against the bench's own count
    expected = status_expected();
    ring_read(10'h002, value, 1'b0, 16'h0000);
    if (value[1] !== expected[1])
      report_error($sformatf("STATUS 0x%04h at the end of the run, expected bit 1 %b", value,
                             expected[1]));

    for (int index = 0; index < frame_data.size(); index++) begin
      if (frame_symbols[index] != 2 * FRAME_WORDS)
        report_error($sformatf("frame %0d (stream %0d): %0d of %0d LLR words", index,
                               frame_stream[index], frame_symbols[index], 2 * FRAME_WORDS));
      if (frame_wrong_old[index] != 0 && frame_wrong_new[index] != 0)
        $display("frame %0d (stream %0d): %0d words differ from the old set, %0d from the new",
                 index, frame_stream[index], frame_wrong_old[index], frame_wrong_new[index]);
    end
    $display("%0d frames started, %0d core resets, %0d restarts, %0d ring packets taken, %0d bounced",
             frames_started, core_resets, restarts_seen, ring_taken, ring_bounced);
    if (pass2_unchecked > 0)
      $display("%0d pass-2 words left unchecked after misframed a-priori frames", pass2_unchecked);
    if (tests_failed > 0)
      $display("%0d named tests failed", tests_failed);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // Power-on reset: every domain at once, held longer than any minimum
  // The design's own checks stay off until reset has acted, since a gate or
  // random start gives its registers any value before that.
  task automatic power_on();
    $assertoff;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    clk_cycles(40);
    $asserton;
    trst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    judging = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(4);
    ring_judging = 1'b1;
    tap_judging = 1'b1;
    repeat (3)
      @(posedge ring_clk);
  endtask

  // Runs
  // The host rewrites an odd carrier's set, unchanged, back to back while
  // the frames stream. A set's write then meets a header read in some frame,
  // and the first quarter of the next set is held across both.
  task automatic run_workload();
    real per_frame;
    int first;
    int last;
    int rewrite;
    rewrite = -1;
    for (int i = 0; i < coef_count && rewrite < 0; i++)
      if (coef_words[i][66] && int'(coef_words[i][71:66]) != carrier_x)
        rewrite = int'(coef_words[i][71:66]);
    if (rewrite < 0)
      report_error("workload: no odd carrier besides carrier X to rewrite");
    plain_stream(data_frames);
    load_coefficients();
    decoder_turnaround = 300;
    start_source(data_frames, PACE_EVEN);
    while (source_frame < data_frames && rewrite >= 0) begin
      if (coef_queue.size() < 8)
        for (int i = 0; i < coef_count; i++)
          if (int'(coef_words[i][71:66]) == rewrite)
            coef_queue.push_back(coef_words[i]);
      @(posedge clk);
    end
    wait_all_checked(12000 + 2200 * data_frames, "workload");
    $display("%0d rewrites of carrier %0d held a write across a header read", sets_held_at_read,
             rewrite);
    if (sets_held_at_read == 0)
      report_error("workload: no set write met a header read with the next quarter taken");
    first = 3;
    last = data_frames - 1;
    if (frame_start.size() == data_frames && last > first) begin
      per_frame = real'(frame_start[last] - frame_start[first]) / real'(last - first);
      $display("FIGURE frame_cycles %0d", int'($ceil(per_frame)));
      if (per_frame > 1700.0)
        report_error($sformatf("steady-state frame period %0.1f cycles, limit 1700", per_frame));
    end else begin
      report_error($sformatf("only %0d frames started", frame_start.size()));
    end
  endtask

  task automatic run_power();
    int frames;
    bit ready;
    frames = 4;
    plain_stream(frames);
    load_coefficients();
    decoder_hold_from = frames - 1;
    power_frame = frames - 1;
    start_source(frames, PACE_FULL);

    // last frame's a-priori stream held until the lanes are idle
    ready = 1'b0;
    for (int waited = 0; waited < 20000 && !ready; waited++) begin
      @(posedge clk);
      ready = source_frame >= frames;
      for (int lane = 0; lane < LANES; lane++)
        if (received[lane][0] < CORE_SYMBOLS * frames || received[lane][1] < CORE_SYMBOLS * (frames - 1))
          ready = 1'b0;
    end
    if (!ready)
      report_error("power: lanes never reached the held frame");
    clk_cycles(100);
    decoder_hold_from = -1;

    wait_all_checked(6000, "power");
    if (power_start_ns < 0.0 || power_end_ns < 0.0) begin
      report_error("power: pass 2 of the last frame not seen on every lane");
    end else begin
      $display("FIGURE pass2_start_ns %0d", int'($ceil(power_start_ns)));
      $display("FIGURE pass2_end_ns %0d", int'($floor(power_end_ns)));
      if (power_end_cycle - power_start_cycle < CORE_SYMBOLS - 60)
        report_error($sformatf("power: all four lanes ran pass 2 together for only %0d cycles",
                               power_end_cycle - power_start_cycle));
    end
  endtask

  task automatic run_backpressure();
    int frames;
    frames = 6;
    plain_stream(frames);
    coef_gap_percent = 40;
    load_coefficients();
    source_gap_percent = 25;
    llr_stall_percent = 35;
    decoder_gap_percent = 20;
    decoder_turnaround = 3000;
    idle_junk = 1'b1;
    start_source(frames, PACE_RANDOM);
    wait_all_checked(8000 * frames, "backpressure");
  endtask

  // Carrier X is rewritten while its frames stream. A partial set broken up
  // by a write to another carrier comes first and must not take effect.
  task automatic run_carriers();
    int x_frames [$];
    int other;
    carriers_report = 1'b1;
    plain_stream(data_frames);
    for (int i = 0; i < data_frames; i++)
      if (int'(frame_carrier[i]) == carrier_x)
        x_frames.push_back(i);
    other = int'(coef_words[0][71:66]) == carrier_x ? int'(coef_words[coef_count - 1][71:66])
                                                     : int'(coef_words[0][71:66]);
    if (x_frames.size() < 3)
      report_error($sformatf("carriers: carrier X is in only %0d frames", x_frames.size()));
    load_coefficients();
    start_source(data_frames, PACE_FULL);

    // partial set, broken by another carrier
    while (source_frame <= x_frames[0])
      @(posedge clk);
    coef_queue.push_back({7'd0, 1'b0, other[5:0], 2'd0, 64'hDEAD_BEEF_0000_0001});
    push_quarters(coef_new_words, 0, 4);
    coef_queue.push_back({7'd0, 1'b0, other[5:0], 2'd1, 64'hDEAD_BEEF_0000_0002});
    push_quarters(coef_new_words, 4, 4);
    coef_queue.push_back({7'd0, 1'b0, other[5:0], 2'd2, 64'hDEAD_BEEF_0000_0003});

    // Whole set, ending close to the start of an X frame. The other carrier's
    // loaded set is written again just ahead of it, so the first X quarter is
    // offered in the cycle after that set's eighth write and must be held.
    // Carrier X is odd, so the held write's carrier bit 0 decides which set
    // it joins.
    while (!(source_frame == x_frames[2] - 1 && source_beat >= FRAME_BEATS - 17 - seed % 8))
      @(posedge clk);
    for (int i = 0; i < coef_count; i++)
      if (int'(coef_words[i][71:66]) == other)
        coef_queue.push_back(coef_words[i]);
    push_quarters(coef_new_words, 0, 8);
    while (coef_queue.size() > 8)
      @(negedge clk);
    @(negedge clk);
    if (coef_queue.size() != 7 || coef_ready !== 1'b0)
      report_error("carriers: the first X quarter was not taken in the cycle after the eighth");
    wait_all_checked(12000 + 2000 * data_frames, "carriers");
    if (x_commit_cycle.size() == 0 || !x_commit_new[x_commit_cycle.size() - 1])
      report_error("carriers: the new set of carrier X was never committed");
    if (carrier_x % 2 == 0)
      report_error("carriers: carrier X is even, so the held write leaves carrier bit 0 untested");
  endtask

  // The stream stops after four frames. The last frame before the pause must
  // finish both passes with no later header to push it. The gain case's frames
  // follow the pause, and their estimates saturate at both ends.
  task automatic run_pause();
    plain_stream(4);
    for (int i = 0; i < gain_frames; i++)
      stream_data.push_back(gain_first + i);
    load_coefficients();
    start_source(4, PACE_FULL);
    wait_all_checked(14000, "pause");
    clk_cycles(300);
    start_source(4 + gain_frames, PACE_FULL);
    wait_all_checked(6000 * gain_frames, "after the pause");
  endtask

  // rst_n is kept 50 ps clear of every rising clk edge, so that the bench and
  // the design count the same edges
  task automatic set_core_reset(logic value);
    real phase;
    phase = $realtime - clk_rise_ns;
    if (phase < 0.05 || phase > period_ns - 0.05)
      #0.1;
    rst_n = value;
  endtask

  task automatic core_reset_pulse(int cycles_low);
    real offset;
    offset = real'(random_range(20, clk_high_ps + clk_low_ps - 20)) * 1.0e-3;
    @(posedge clk);
    #(offset);
    set_core_reset(1'b0);
    #(cycles_low * period_ns);
    set_core_reset(1'b1);
  endtask

  // Hold the a-priori stream before the given beat of the epoch's frame once
  // every earlier beat has been transferred. The wait ends on the port's own
  // count, so a frame that has ended is seen without the next one queued.
  task automatic apr_hold(int frame, int beat);
    int waited;
    hold_frame = frame;
    hold_beat = beat;
    waited = 0;
    while (!(monitor_epoch == core_resets && monitor_frame == frame && monitor_beat == beat)
           && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 8000)
      report_error($sformatf("a-priori stream never reached frame %0d beat %0d", frame, beat));
    clk_cycles(4);
  endtask

  // STATUS against the bench's count of used beats, and that count against
  // the worked example of the interface description
  task automatic check_apr_status(bit example, string where);
    logic [15:0] value;
    logic [15:0] expected;
    if (apr_flag != example)
      report_error($sformatf("testbench count gives a-priori framing error %b %0s, the example %b",
                             apr_flag, where, example));
    expected = status_expected();
    ring_read(10'h002, value, 1'b0, 16'h0000);
    if (value !== expected)
      report_error($sformatf("STATUS 0x%04h %0s, expected 0x%04h", value, where, expected));
  endtask

  function automatic bit pass2_sent(int words);
    for (int lane = 0; lane < LANES; lane++)
      if (received[lane][1] < words)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic status_write(logic [15:0] data);
    ring_write(10'h002, data);
    if (data[1])
      apr_flag = 1'b0;
  endtask

  // Frame 1 of the epoch goes out with 809 or 811 a-priori beats and the
  // frames after it with 810. STATUS is read with the stream held on either
  // side of each beat that the worked examples name, and cleared after each
  // setting so that the next one shows. Pass 1 stays checked, and pass 2 is
  // not compared from frame 1 until the next core reset. The lanes must then
  // keep their pace.
  task automatic misframed_epoch(int beats);
    int waited;
    int period;
    int limit;
    while (!restart_seen())
      @(posedge clk);
    misframe_epoch = core_resets;
    misframe_frame = 1;
    misframe_beats = beats;
    pass2_undefined_from = 1;
    $display("misframed epoch: frame 1 of %0d a-priori beats", beats);

    if (beats < CORE_SYMBOLS) begin
      apr_hold(1, 808);
      check_apr_status(1'b0, "before frame 1 beat 808");
      apr_hold(2, 0);
      check_apr_status(1'b1, "after apr_last on frame 1 beat 808");
      status_write(16'h0000);
      check_apr_status(1'b1, "after writing 0");
      status_write(16'h0001);
      check_apr_status(1'b1, "after clearing bit 0");
      status_write(16'h0002);
      check_apr_status(1'b0, "after clearing bit 1");
      apr_hold(2, 1);
      check_apr_status(1'b1, "after frame 2 beat 0 at count 809");
      status_write(16'h0002);
      apr_hold(2, 809);
      check_apr_status(1'b0, "before frame 2 beat 809");
      apr_hold(3, 0);
      check_apr_status(1'b1, "after apr_last on frame 2 beat 809 at count 808");
    end else begin
      apr_hold(1, 809);
      check_apr_status(1'b0, "before frame 1 beat 809");
      apr_hold(1, 810);
      check_apr_status(1'b1, "after frame 1 beat 809 at count 809");
      status_write(16'h0002);
      check_apr_status(1'b0, "after clearing bit 1");
      apr_hold(2, 0);
      check_apr_status(1'b1, "after apr_last on frame 1 beat 810 at count 0");
      status_write(16'h0002);
      apr_hold(2, 808);
      check_apr_status(1'b0, "before frame 2 beat 808");
      apr_hold(2, 809);
      check_apr_status(1'b1, "after frame 2 beat 808 at count 809");
      status_write(16'h0002);
      check_apr_status(1'b0, "after clearing bit 1");
      apr_hold(3, 0);
      check_apr_status(1'b1, "after apr_last on frame 2 beat 809 at count 0");
    end
    hold_frame = -1;

    // After a long frame the lanes keep the normal pace. After a short one,
    // pass 2 of every frame waits for the first beat of the decoder's next
    // frame, which follows that frame's pass 1 on all four lanes, so the
    // sample port slows and only a hang is looked for.
    limit = beats > CORE_SYMBOLS ? 1700 : 2 * 1700;
    for (waited = 0; waited < 12000 && frame_data.size() < 5; waited++)
      @(posedge clk);
    if (frame_data.size() < 5) begin
      report_error($sformatf("misframed epoch: only %0d frames started", frame_data.size()));
      return;
    end
    for (int index = 2; index < 5; index++) begin
      period = int'(frame_start[index] - frame_start[index - 1]);
      $display("  frame %0d started %0d cycles after frame %0d", index, period, index - 1);
      if (period > limit)
        report_error($sformatf("misframed epoch: frame %0d started %0d cycles after frame %0d, limit %0d",
                               index, period, index - 1, limit));
    end
  endtask

  // Core resets at several points of a frame while the source and the
  // decoder run on. Only frames started after the last reset are checked
  // whole, and every LLR word in between is checked as it arrives. IDCODE
  // reads run on the TAP throughout, and other nodes' ring packets pass the
  // node during each reset. The second and third epochs each carry a
  // misframed a-priori frame, which only the next core reset clears.
  task automatic run_core_reset();
    logic [15:0] value;
    int frames;
    int reset_frames [4];
    int points [4];
    int stale_before;
    int words;
    bit found;
    frames = 23;
    reset_frames = '{2, 7, 12, 18};
    plain_stream(frames);
    load_coefficients();
    start_source(frames, PACE_FULL);
    points[0] = random_range(250, 450);
    points[1] = random_range(950, 1150);
    points[2] = random_range(1600, 1660);
    points[3] = random_range(0, 600);
    tap_move(1'b0);
    tap_reads_start("across a core reset");
    test_begin("core_alone");
    for (int i = 0; i < 4; i++) begin
      if (i == 1)
        misframed_epoch(CORE_SYMBOLS - 1);
      if (i == 2)
        misframed_epoch(CORE_SYMBOLS + 1);

      // pass 2 is compared again after the reset that ends a misframed epoch
      if (i == 2 || i == 3) begin
        for (int waited = 0; waited < 8000 && !pass2_sent(CORE_SYMBOLS); waited++)
          @(posedge clk);
        if (!pass2_sent(CORE_SYMBOLS))
          report_error($sformatf("pass 2 of the first frame after core reset %0d unfinished on a lane",
                                 i));
      end
      while (source_frame < reset_frames[i])
        @(posedge clk);
      ring_write(10'h001, 16'hC0DE + 16'(i));
      clk_cycles(points[i] > 60 ? points[i] - 60 : 0);
      ring_strict_latency = 1'b1;
      ring_other_burst(8);
      clk_cycles(60);

      words = 0;
      for (int lane = 0; lane < LANES; lane++)
        words += received[lane][0] + received[lane][1];
      if (i > 0 && words < FRAME_WORDS)
        report_error($sformatf("only %0d LLR words checked between core resets %0d and %0d", words, i,
                               i + 1));
      if ((i == 1 || i == 2) && !pass2_sent(2 * CORE_SYMBOLS))
        report_error($sformatf("pass 2 of the misframed frame unfinished on a lane at core reset %0d",
                               i + 1));

      // The last reset releases with a frame's first beat, carrier X's new
      // set and an a-priori beat all waiting, so each is offered in the
      // first cycle after the reset.
      if (i == 3) begin
        test_end();
        test_begin("core_first_access");
        for (int waited = 0; waited < 4000 && !(apr_valid === 1'b1 && decoder_beat < 700); waited++)
          @(posedge clk);
        if (apr_valid !== 1'b1)
          report_error("no a-priori beat waiting at the reset");
      end
      $display("core reset %0d at stream frame %0d + %0d cycles", i + 1, source_frame, points[i]);
      stale_before = stale_beats;
      if (i < 3) begin
        core_reset_pulse(16);
      end else begin
        @(posedge clk);
        #(real'(random_range(20, clk_high_ps + clk_low_ps - 20)) * 1.0e-3);
        fork
          begin
            set_core_reset(1'b0);
            #(16 * period_ns);
            set_core_reset(1'b1);
          end
          begin
            clk_cycles(RESET_EDGE + 2);
            source_restart_frame = 1'b1;
            push_quarters(coef_new_words, 0, 8);
          end
        join
      end
      ring_quiet(4);
      ring_strict_latency = 1'b0;
      ring_read(10'h001, value, 1'b1, 16'h0000);
      if (i == 1 || i == 2)
        check_apr_status(1'b0, "after the core reset");
      for (int waited = 0; waited < 4000 && stale_window; waited++)
        @(posedge clk);
      $display("  %0d a-priori beats of old frames were sent before the restart",
               stale_beats - stale_before);
    end
    wait_all_checked(16000, "core_reset");
    tap_reads_stop(8);
    if (frame_data.size() < 2)
      report_error($sformatf("core_reset: only %0d frames after the last reset", frame_data.size()));
    if (restarts_seen != core_resets)
      report_error($sformatf("core_reset: %0d restart beats for %0d core resets", restarts_seen,
                             core_resets));
    if (stale_beats == 0)
      report_error("core_reset: no reset met a-priori beats of an old frame");
    ring_read(10'h003, value, 1'b1, 16'(frame_data.size()));
    ring_read(10'h004, value, 1'b1, 16'(lane_passes_sent));

    // the first beat taken after the reset started the epoch's first frame
    if (frame_start.size() == 0 || frame_start[0] != release_cycle + RELEASE_EDGE - 1)
      report_error($sformatf("first frame after the reset started at edge %0d, expected %0d",
                             frame_start.size() == 0 ? -1 : frame_start[0] - release_cycle + 1,
                             RELEASE_EDGE));
    if (apr_first_edge != APR_RELEASE_EDGE)
      report_error($sformatf("waiting a-priori beat taken at edge %0d after the release, expected %0d",
                             apr_first_edge, APR_RELEASE_EDGE));
    else
      $display("waiting a-priori beat taken at edge %0d after the release", apr_first_edge);

    // the set written from the first cycle is used by the next carrier X frame
    found = 1'b0;
    if (x_commit_cycle.size() == 0 || !x_commit_new[x_commit_cycle.size() - 1]) begin
      report_error("carrier X's new set was not completed after the reset");
    end else begin
      for (int index = 0; index < frame_data.size(); index++) begin
        if (int'(frame_carrier[frame_data[index]]) == carrier_x
            && frame_start[index] > x_written_cycle[x_commit_cycle.size() - 1]) begin
          found = 1'b1;
          if (frame_bad_new[index] || frame_symbols[index] != 2 * FRAME_WORDS)
            report_error($sformatf("carrier X frame %0d after the reset did not use the new set whole",
                                   index));
        end
      end
      if (!found)
        report_error("no carrier X frame started after the new set was written");
    end
    test_end();
  endtask

  task automatic run_ring();
    logic [15:0] value;
    int frames;
    int bounced;
    int taken;
    int delay;
    frames = 4;
    plain_stream(frames);
    load_coefficients();
    source_tlast_extra = 1;
    source_start_extra = 2;
    start_source(frames, PACE_FULL);

    // registers
    ring_read(10'h000, value, 1'b1, ID_VALUE);
    ring_read(10'h001, value, 1'b1, 16'h0000);
    ring_write(10'h001, 16'hA5C3);
    ring_read(10'h001, value, 1'b1, 16'hA5C3);
    ring_write(10'h000, 16'h1234);
    ring_read(10'h000, value, 1'b1, ID_VALUE);
    ring_read(10'h006, value, 1'b1, {8'd0, REVISION});
    ring_write(10'h006, 16'hFFFF);
    ring_read(10'h006, value, 1'b1, {8'd0, REVISION});
    ring_read(10'h3FF, value, 1'b1, 16'h0000);

    // other nodes' packets pass one cycle later
    ring_strict_latency = 1'b1;
    for (int i = 0; i < 12; i++) begin
      ring_send((RING_NODE + 1 + i % 15) % 16, i[0], i[1] & i[2], random_range(0, 1023),
                16'(random_next()));
      if (i % 4 == 3)
        ring_idle(1);
    end
    ring_quiet(12);
    ring_strict_latency = 1'b0;

    // back to back: a burst of four is taken whole
    bounced = ring_bounced;
    ring_bounce_data.delete();
    for (int i = 0; i < 4; i++)
      ring_send(RING_NODE, 1'b1, 1'b0, 10'h001, 16'h1000 + 16'(i));
    ring_quiet(40);
    if (ring_bounced != bounced)
      report_error("ring: a burst of four writes into an empty FIFO came back");
    ring_read(10'h001, value, 1'b1, 16'h1003);

    // below the spacing: some come back, the rest run in order
    bounced = ring_bounced;
    ring_bounce_data.delete();
    for (int i = 0; i < 10; i++)
      ring_send(RING_NODE, 1'b1, 1'b0, 10'h001, 16'h2000 + 16'(i));
    ring_quiet(60);
    $display("ring: 10 writes back to back, %0d came back untouched", ring_bounced - bounced);
    if (ring_bounced == bounced)
      report_error("ring: ten writes back to back were all taken by a 4-entry FIFO");
    for (int i = 0; i < ring_bounce_data.size(); i++)
      if (ring_bounce_data[i] < 16'h2004)
        report_error($sformatf("ring: write 0x%04h of the first four came back", ring_bounce_data[i]));
    ring_read(10'h001, value, 1'b0, 16'h0000);

    // at the spacing nothing comes back
    bounced = ring_bounced;
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 2)
        ring_send(RING_NODE, 1'b0, 1'b0, 10'h001, 16'h0000);
      else
        ring_send(RING_NODE, 1'b1, 1'b0, 10'h001, 16'h3000 + 16'(i));
      ring_idle(4);
    end
    ring_quiet(40);
    if (ring_bounced != bounced)
      report_error($sformatf("ring: %0d requests at 6 cycles a packet came back", ring_bounced - bounced));

    // a reply meets a continuous stream for other nodes
    taken = ring_replies;
    ring_send(RING_NODE, 1'b0, 1'b0, 10'h001, 16'h0000);
    for (int i = 0; i < 20; i++)
      ring_send((RING_NODE + 3 + i) % 16 == RING_NODE ? 2 : (RING_NODE + 3 + i) % 16, 1'b1,
                1'b0, i, 16'(random_next()));
    ring_idle(1);
    ring_send(RING_NODE, 1'b0, 1'b0, 10'h000, 16'h0000);
    for (int i = 0; i < 10; i++)
      ring_send(3, 1'b0, 1'b1, i, 16'(random_next()));
    ring_quiet(40);
    if (ring_replies != taken + 2)
      report_error($sformatf("ring: %0d replies among other traffic, expected 2", ring_replies - taken));

    // framing errors: an early tlast in stream frame 1, a second start in frame 2
    while (source_frame < 2)
      @(posedge clk);
    ring_read(10'h002, value, 1'b1, 16'h0001);
    ring_write(10'h002, 16'h0001);
    ring_read(10'h002, value, 1'b1, 16'h0000);
    while (source_frame < 3)
      @(posedge clk);
    ring_read(10'h002, value, 1'b1, 16'h0001);
    ring_write(10'h002, 16'h0001);
    ring_read(10'h002, value, 1'b1, 16'h0000);

    // ring reset alone while frames stream and IDCODE reads run on the TAP
    test_begin("ring_alone");
    tap_move(1'b0);
    tap_reads_start("across a ring reset");
    repeat (40)
      @(posedge ring_clk);
    for (int i = 0; i < 6; i++)
      ring_send(2, 1'b1, 1'b0, i, 16'(i));
    @(posedge ring_clk);
    #(1.7);
    ring_reset_pulse();
    ring_read(10'h001, value, 1'b1, 16'h300A);
    ring_read(10'h000, value, 1'b1, ID_VALUE);
    ring_quiet(4);
    ring_strict_latency = 1'b1;
    ring_other_burst(8);
    ring_quiet(8);
    ring_strict_latency = 1'b0;
    tap_reads_stop(1);
    test_end();

    // Beats at edges 1 and 2 after the release are lost, requests at edges 3
    // and 4 pass untouched, and one at edge 5 is taken.
    test_begin("ring_first_access");
    ring_quiet(4);
    ring_strict_latency = 1'b1;
    bounced = ring_bounced;
    taken = ring_taken;
    ring_bounce_data.delete();
    ring_release_packet(1'b1, 9, 1'b1, 10'h021, 16'h1111);
    ring_release_packet(1'b1, RING_NODE, 1'b1, 10'h001, 16'h5A03);
    ring_release_packet(1'b1, RING_NODE, 1'b1, 10'h001, 16'h5A05);
    ring_reset_then();
    ring_quiet(12);
    if (ring_bounced != bounced + 1 || ring_bounce_data.size() != 1 || ring_bounce_data[0] != 16'h5A03)
      report_error($sformatf("%0d requests came back after a release, expected the one at edge 3",
                             ring_bounced - bounced));
    if (ring_taken != taken + 1)
      report_error($sformatf("%0d requests taken after a release, expected the one at edge 5",
                             ring_taken - taken));
    ring_read(10'h001, value, 1'b1, 16'h5A05);
    bounced = ring_bounced;
    taken = ring_replies;
    ring_bounce_data.delete();
    ring_release_packet(1'b0, 0, 1'b0, 10'h000, 16'h0000);
    ring_release_beats.push_back(17'd0);
    ring_release_packet(1'b1, RING_NODE, 1'b1, 10'h001, 16'h5A14);
    ring_release_packet(1'b1, RING_NODE, 1'b0, 10'h001, 16'h0000);
    ring_reset_then();
    ring_quiet(30);
    if (ring_bounced != bounced + 1 || ring_bounce_data.size() != 1 || ring_bounce_data[0] != 16'h5A14)
      report_error($sformatf("%0d requests came back after a release, expected the one at edge 4",
                             ring_bounced - bounced));
    if (ring_replies != taken + 1 || ring_last_reply_data != 16'h5A05)
      report_error($sformatf("%0d replies to a read at edge 6 after a release, last 0x%04h, expected one of 0x5A05",
                             ring_replies - taken, ring_last_reply_data));
    ring_strict_latency = 1'b0;
    scratch_model = 16'h5A05;
    scratch_known = 1'b1;
    test_end();

    // A ring reset of exactly four cycles while the FIFO holds a burst of
    // writes. The burst's first request rises two edges after its header and
    // each takes six cycles, and the node enters reset at the third edge after
    // the pin falls. With the pin falling 7 to 10 edges after the first
    // header, the first two writes run and the last two are lost.
    test_begin("ring_minimum");
    ring_write(10'h001, 16'h5B00);
    delay = random_range(7, 10);
    @(posedge ring_clk);
    for (int i = 0; i < 4; i++)
      ring_send(RING_NODE, 1'b1, 1'b0, 10'h001, 16'h5B10 + 16'(i));
    repeat (delay + 1)
      @(posedge ring_clk);
    #(real'(random_range(1, 39)) * 0.1);
    $display("ring reset of 20 ns, %0d edges after the burst's first header", delay);
    ring_rst_n = 1'b0;
    #20.0;
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    ring_read(10'h001, value, 1'b1, 16'h5B11);
    ring_quiet(40);
    ring_read(10'h001, value, 1'b1, 16'h5B11);
    scratch_model = value;
    scratch_known = 1'b1;
    test_end();

    wait_all_checked(12000, "ring");
    ring_read(10'h003, value, 1'b1, 16'(frames));
    ring_read(10'h004, value, 1'b1, 16'(lane_passes_sent));

    // requests during a long core reset come back untouched
    set_core_reset(1'b0);
    ring_quiet(4);
    bounced = ring_bounced;
    taken = ring_taken;
    ring_send(RING_NODE, 1'b1, 1'b0, 10'h001, 16'h7777);
    ring_idle(4);
    ring_send(RING_NODE, 1'b0, 1'b0, 10'h000, 16'h0000);
    ring_quiet(12);
    if (ring_bounced != bounced + 2 || ring_taken != taken)
      report_error("ring: a request was taken while the core was in reset");
    set_core_reset(1'b1);
    ring_quiet(4);
    ring_read(10'h001, value, 1'b1, 16'h0000);
  endtask

  // MBIST through the TAP, polling MBIST_RESULT until done. The ring polls
  // the BIST register meanwhile, and its first done bounds the run from above.
  // March C- is 10 operations a word over 256 addresses, so a single-port
  // sweep can't finish in fewer than 2,560 cycles.
  task automatic run_bist(logic [13:0] expected_fail);
    logic [63:0] value;
    logic [15:0] ring_value;
    longint started;
    longint ring_done_cycle;
    int polls;
    bit done;
    tap_instruction(IR_MBIST_RUN);
    tap_data(1, 64'd0, value);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(1, 64'd1, value);
    tap_move(1'b1);
    started = cycle;
    tap_move(1'b0);
    ring_done_cycle = -1;
    fork
      for (int reads = 0; reads < 400 && ring_done_cycle < 0; reads++) begin
        ring_read(10'h005, ring_value, 1'b0, 16'h0000);
        if (ring_value[15] === 1'b1)
          ring_done_cycle = cycle;
      end
      begin
        tap_instruction(IR_MBIST_RESULT);
        done = 1'b0;
        polls = 0;
        while (!done && polls < 80) begin
          repeat (8)
            tap_move(1'b0);
          tap_data(16, 64'd0, value);
          polls++;
          if (value[15] === 1'b1) begin
            done = 1'b1;
            $display("FIGURE bist_cycles %0d", tap_capture_cycle - started);
            if (tap_capture_cycle - started > 20000)
              report_error($sformatf("BIST took %0d cycles", tap_capture_cycle - started));
            if (value[14] !== 1'b0)
              report_error("BIST busy and done together");
            if (value[13:0] !== expected_fail)
              report_error($sformatf("BIST fail vector %014b, expected %014b", value[13:0],
                                     expected_fail));
          end else if (value[14] !== 1'b1) begin
            report_error($sformatf("BIST result 0x%04h: neither busy nor done", value[15:0]));
          end
        end
        if (!done)
          report_error("BIST never reported done");
      end
    join
    if (ring_done_cycle < 0)
      report_error("BIST register never read done over the ring");
    else if (ring_done_cycle - started < 2560)
      report_error($sformatf("BIST done within %0d cycles of its start", ring_done_cycle - started));
  endtask

  // An entry names every path that holds its dot-separated parts in order
  function automatic bit path_matches(string path, string entry);
    int position;
    int start;
    int found;
    string part;
    position = 0;
    start = 0;
    for (int i = 0; i <= entry.len(); i++) begin
      if (i == entry.len() || entry[i] == ".") begin
        part = entry.substr(start, i - 1);
        start = i + 1;
        found = -1;
        for (int j = position; j + part.len() <= path.len() && found < 0; j++)
          if (path.substr(j, j + part.len() - 1) == part)
            found = j;
        if (found < 0)
          return 1'b0;
        position = found + part.len();
      end
    end
    return 1'b1;
  endfunction

  // SRAMs in fail-vector order
  function automatic string sram_name(int bit_index);
    if (bit_index == 12)
      return "u_coef_loader.u_filter_sram";
    if (bit_index == 13)
      return "u_coef_loader.u_demap_sram";
    case (bit_index % 3)
      0:       return $sformatf("u_lane%0d.u_sample_buffer.u_bank0", bit_index / 3);
      1:       return $sformatf("u_lane%0d.u_sample_buffer.u_bank1", bit_index / 3);
      default: return $sformatf("u_lane%0d.u_stats_fifo", bit_index / 3);
    endcase
  endfunction

  // Every SRAM that one of the comma-separated +fault_sram entries names
  function automatic logic [13:0] faulty_srams();
    logic [13:0] named;
    logic [13:0] all;
    int start;
    string entry;
    all = '0;
    start = 0;
    for (int i = 0; i <= fault_sram.len(); i++) begin
      if (i == fault_sram.len() || fault_sram[i] == ",") begin
        entry = fault_sram.substr(start, i - 1);
        start = i + 1;
        named = '0;
        for (int bit_index = 0; bit_index < 14; bit_index++)
          if (entry.len() > 0 && path_matches(sram_name(bit_index), entry))
            named[bit_index] = 1'b1;
        if (named == '0)
          report_error($sformatf("bist_fault: +fault_sram entry '%0s' names no SRAM", entry));
        all |= named;
      end
    end
    return all;
  endfunction

  task automatic run_tap_bist(bit with_fault);
    logic [63:0] value;
    longint started;
    real released_ns;
    logic [13:0] expected_fail;
    logic [15:0] ring_value;

    tap_idle_from_reset();
    if (!with_fault)
      tap_checks();

    // March C-, with the coefficient SRAMs holding sets. Each faulty SRAM
    // named by +fault_sram must fail and no other. Coupling faults need the
    // element order as well: a rise of the aggressor that sets a victim below
    // it is found only by the descending (r0,w1), and one that sets a victim
    // above it only by the ascending one.
    //
    // Word 0 of each SRAM holds data before the first run, because a (w0)
    // that skipped it would leave that data for the (r0,w1) to read. Carrier
    // 0's set fills the coefficient SRAMs' word 0, and one frame through the
    // lanes fills it in their banks and statistics SRAMs.
    expected_fail = '0;
    for (int quarter = 0; quarter < 8; quarter++)
      coef_queue.push_back({7'd0, quarter[2], 6'd0, quarter[1:0], {4{16'hA5C3 ^ 16'(quarter)}}});
    load_coefficients();
    if (with_fault) begin
      expected_fail = faulty_srams();
    end else begin
      plain_stream(4);
      start_source(1, PACE_FULL);
      wait_all_checked(9000, "before BIST");
      clk_cycles(100);
    end
    run_bist(expected_fail);
    ring_read(10'h005, ring_value, 1'b1, {2'b10, expected_fail});

    // a second run straight after, from the state the first one left
    run_bist(expected_fail);
    ring_read(10'h005, ring_value, 1'b1, {2'b10, expected_fail});
    if (with_fault)
      return;

    // the coefficient SRAMs lost their sets
    load_coefficients();
    start_source(3, PACE_FULL);
    wait_all_checked(9000, "after BIST");

    // A core reset clears the result and must not start a run from the
    // request level that is still high. The sets survive it.
    core_reset_pulse(16);
    clk_cycles(200);
    ring_read(10'h005, ring_value, 1'b1, 16'h0000);
    // TAP reset in Shift-DR while frames stream and the ring runs
    test_begin("tap_alone");
    start_source(4, PACE_FULL);
    fork
      wait_all_checked(7000, "after a core reset");
      tap_reset_in_traffic();
    join

    // A TAP reset in mid-run leaves the run going. The run is polled until
    // done, which must come within the 20,000-cycle limit of its start.
    tap_instruction(IR_MBIST_RUN);
    tap_data(1, 64'd0, value);
    tap_data(1, 64'd1, value);
    started = cycle;
    clk_cycles(600);
    tap_reset_pulse();
    tap_move(1'b0);
    tap_instruction(IR_MBIST_RESULT);
    value = '0;
    while (value[15] !== 1'b1 && cycle - started < 20000) begin
      repeat (8)
        tap_move(1'b0);
      tap_data(16, 64'd0, value);
    end
    if (value[15:0] !== 16'h8000)
      report_error($sformatf("BIST result 0x%04h %0d cycles after a run with a TAP reset in mid-run",
                             value[15:0], cycle - started));
    test_end();

    // IDCODE from the first tck edge after trst_n, with BYPASS loaded before
    test_begin("tap_first_access");
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    #0.3;
    tms = 1'b1;
    trst_n = 1'b0;
    #10.0;
    if (tdo_en !== 1'b0 || tdo !== 1'b0)
      report_error($sformatf("tdo_en %b and tdo %b while trst_n is low", tdo_en, tdo));
    trst_n = 1'b1;
    released_ns = $realtime;
    tap_move(1'b0);
    if ($realtime - released_ns > 20.0)
      report_error("testbench missed the first tck edge after trst_n");
    tap_check_idcode("from the first tck edge after trst_n");
    test_end();

    // A request level that rose while the core was in reset starts no run.
    // trst_n at its minimum, at a random phase of tck, clears that level and
    // selects IDCODE.
    test_begin("tap_minimum");
    tap_instruction(IR_MBIST_RUN);
    tap_data(1, 64'd0, value);
    set_core_reset(1'b0);
    tap_data(1, 64'd1, value);
    clk_cycles(4);
    set_core_reset(1'b1);
    clk_cycles(100);
    ring_read(10'h005, ring_value, 1'b1, 16'h0000);
    #(real'(random_range(0, 199)) * 0.1);
    tap_reset_pulse();
    tap_move(1'b0);
    tap_check_idcode("after trst_n of 10 ns");
    tap_instruction(IR_MBIST_RUN);
    tap_data(1, 64'd0, value);
    if (value[0] !== 1'b0)
      report_error($sformatf("MBIST_RUN captured request level %b after trst_n", value[0]));
    clk_cycles(40);
    ring_read(10'h005, ring_value, 1'b1, 16'h0000);
    test_end();

    tap_core_sweep();
  endtask

  // BYPASS in Shift-DR when trst_n comes at a random phase of tck, while
  // other nodes' ring packets pass and SCRATCH keeps its value
  task automatic tap_reset_in_traffic();
    logic [15:0] value;
    logic [63:0] pattern;
    logic [63:0] shifted;
    bit out;
    int length;
    clk_cycles(random_range(300, 2000));
    ring_write(10'h001, 16'h7A11);
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    pattern = {random_next(), random_next()};
    shifted = '0;
    length = random_range(8, 40);
    for (int i = 0; i < length; i++) begin
      tap_clock(1'b0, pattern[i], out);
      shifted[i] = out;
    end
    for (int i = 0; i < length; i++)
      if (shifted[i] !== (i == 0 ? 1'b0 : pattern[i - 1]))
        report_error($sformatf("BYPASS bit %0d shifted out %b", i, shifted[i]));
    ring_strict_latency = 1'b1;
    ring_other_burst(6);
    #(real'(random_range(0, 199)) * 0.1);
    tap_reset_pulse();
    ring_quiet(8);
    ring_strict_latency = 1'b0;
    tap_move(1'b0);
    tap_check_idcode("after trst_n in Shift-DR");
    ring_read(10'h001, value, 1'b1, 16'h7A11);
  endtask

  // The MBIST_RUN request level crosses from tck to clk. A core reset, then
  // a TAP reset, is started in each clk cycle around the tck edge that raises
  // the level. A level that rose before or during a core reset starts no run,
  // and one that rose after it starts a whole run. A TAP reset before the edge
  // leaves the level low, and one that comes two clk cycles or more after it
  // leaves the run going. In between either outcome is allowed.
  task automatic tap_core_sweep();
    logic [63:0] value;
    logic [15:0] ring_value;
    real level_ns;
    real offset;
    real rise_ns;
    bit may_run;
    bit must_run;
    int runs;
    int points;
    string outcomes [2];
    test_begin("tap_core_sweep");
    core_reset_pulse(16);
    clk_cycles(40);
    ring_read(10'h005, ring_value, 1'b1, 16'h0000);
    tap_instruction(IR_MBIST_RUN);
    runs = 0;
    points = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = kind == 0 ? -26 : -5; step <= (kind == 0 ? 4 : 6); step++) begin
        tap_data(1, 64'd0, value);

        // the level rises at the sixth rising tck edge from here
        level_ns = $realtime + 120.0;
        offset = step * period_ns + real'(random_range(5, clk_high_ps + clk_low_ps - 5)) * 1.0e-3;
        rise_ns = 0.0;
        fork
          begin
            tap_data(1, 64'd1, value);
            if ($realtime - level_ns > 0.01 || level_ns - $realtime > 0.01)
              report_error($sformatf("testbench expected the level edge at %0.3f ns", level_ns));
          end
          begin
            #(level_ns + offset - $realtime);
            if (kind == 0) begin
              set_core_reset(1'b0);
              #(16 * period_ns);
              set_core_reset(1'b1);
              rise_ns = $realtime;
            end else begin
              tms = 1'b1;
              trst_n = 1'b0;
              #10.0;
              trst_n = 1'b1;
            end
          end
        join
        points++;
        if (kind == 1) begin
          tap_move(1'b0);
          tap_instruction(IR_MBIST_RUN);
        end
        clk_cycles(30);
        ring_read(10'h005, ring_value, 1'b0, 16'h0000);

        if (kind == 0) begin
          may_run = level_ns > rise_ns + 2.0 * period_ns;
          must_run = level_ns > rise_ns + 6.0 * period_ns;
        end else begin
          may_run = offset > 0.0;
          must_run = offset >= 2.0 * period_ns;
        end
        if ((ring_value != 16'h0000 && ring_value != 16'h4000) || (ring_value == 16'h4000 && !may_run)
            || (ring_value == 16'h0000 && must_run))
          report_error($sformatf("BIST 0x%04h after a %0s reset %0.3f ns from the request edge",
                                 ring_value, kind == 0 ? "core" : "TAP", offset));
        outcomes[kind] = {outcomes[kind], ring_value == 16'h4000 ? "R" : "-"};
        if (ring_value == 16'h4000) begin
          runs++;
          if (kind == 1 && step == 6) begin
            clk_cycles(2650);
            ring_read(10'h005, ring_value, 1'b1, 16'h8000);
          end else begin
            core_reset_pulse(16);
            clk_cycles(40);
            ring_read(10'h005, ring_value, 1'b1, 16'h0000);
          end
        end
      end
    end
    $display("tap_core_sweep: %0d points, %0d runs started (R) by step", points, runs);
    $display("  rst_n from -26 clk cycles: %0s", outcomes[0]);
    $display("  trst_n from -5 clk cycles: %0s", outcomes[1]);

    // the SRAMs serve the function again
    load_coefficients();
    plain_stream(6);
    start_source(5, PACE_FULL);
    wait_all_checked(9000, "after the sweep");
    test_end();
  endtask

  // TAP reset with tck stopped, IDCODE, BYPASS and the pause states
  task automatic tap_checks();
    logic [63:0] value;
    logic [63:0] captured;

    tap_check_idcode("after power-on");
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    @(negedge tck);
    #1.0;
    if (tdo_en !== 1'b1)
      report_error("tdo_en low in Shift-DR");
    tck_running = 1'b0;
    #30.0;
    tap_reset_pulse();
    #1.0;
    if (tdo_en !== 1'b0)
      report_error("tdo_en still high after trst_n with tck stopped");
    #30.0;
    tck_running = 1'b1;
    tap_move(1'b0);
    tap_check_idcode("after trst_n with tck stopped");

    // bypass, and an unused code as bypass
    tap_instruction(IR_BYPASS);
    tap_data(9, 64'h0A5, value);
    if (value[8:0] !== 9'h14A)
      report_error($sformatf("BYPASS shifted out %b", value[8:0]));
    tap_instruction(4'b0101);
    tap_data(9, 64'h133, value);
    if (value[8:0] !== 9'h066)
      report_error($sformatf("code 0101 shifted out %b", value[8:0]));
    tap_instruction(IR_IDCODE);
    tap_check_idcode("selected by instruction");

    // IDCODE in two halves across Pause-DR, then BYPASS loaded across Pause-IR
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(16, 64'h0, value);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_shift(16, 64'h0, captured);
    tap_move(1'b1);
    tap_move(1'b0);
    if ({captured[15:0], value[15:0]} !== IDCODE)
      report_error($sformatf("IDCODE across Pause-DR read 0x%08h", {captured[15:0], value[15:0]}));
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(2, 64'h3, value);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_shift(2, 64'h3, value);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_data(9, 64'h0A5, value);
    if (value[8:0] !== 9'h14A)
      report_error($sformatf("BYPASS loaded across Pause-IR shifted out %b", value[8:0]));
    tap_idle_from_reset();
    tap_check_idcode("after five edges with tms high");
  endtask

  // A write and a read of SCRATCH cross from ring_clk to clk while a core
  // reset, then a ring reset, starts in each cycle from before the write's
  // header to after the read's reply.
  task automatic ring_core_sweep();
    logic [15:0] value;
    logic [15:0] previous;
    logic [15:0] written;
    logic [15:0] reply;
    real header_ns;
    real offset;
    real fall_ns;
    real rise_ns;
    real first_edge_ns;
    real reply_ns;
    int replies;
    int lead;
    int points;
    bit write_back;
    bit read_back;
    bit replied;
    bit reset_started;
    string outcomes [2];
    test_begin("ring_core_sweep");
    ring_write(10'h001, 16'h0100);
    previous = 16'h0100;
    points = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = kind == 0 ? -40 : -4; step <= (kind == 0 ? 88 : 16); step++) begin
        written = 16'h4000 + 16'(points);
        points++;
        if (kind == 0)
          offset = step * period_ns + real'(random_range(5, clk_high_ps + clk_low_ps - 5)) * 1.0e-3;
        else
          offset = step * 5.0 + real'(random_range(1, 49)) * 0.1;

        // The header reaches the node at header_ns. A reset that starts
        // before it needs the packets sent that much later.
        lead = (offset < 0.0 ? int'($ceil(-offset / 5.0)) : 0) + 1;
        ring_bounce_header.delete();
        replies = ring_replies;
        reset_started = 1'b0;
        @(posedge ring_clk);
        header_ns = $realtime + 5.0 * (lead + 1);
        fork
          begin
            repeat (lead)
              @(posedge ring_clk);

            // A master whose ring is in reset sends nothing
            if (kind == 0 || !reset_started) begin
              ring_send(RING_NODE, 1'b1, 1'b0, 10'h001, written);
              ring_send(RING_NODE, 1'b0, 1'b0, 10'h001, 16'h0000);
            end
          end
          begin
            #(header_ns + offset - $realtime);
            reset_started = 1'b1;
            if (kind == 0) begin
              set_core_reset(1'b0);
              fall_ns = $realtime;
              #(16 * period_ns);
              set_core_reset(1'b1);
            end else begin
              set_ring_reset(1'b0);
              fall_ns = $realtime;
              first_edge_ns = ring_rise_ns + 5.0;
              ring_tx_drop();
              #20.0;
              set_ring_reset(1'b1);
            end
            rise_ns = $realtime;
          end
        join
        for (int waited = 0; waited < 40 && ring_replies == replies; waited++) begin
          @(posedge ring_clk);
          foreach (ring_bounce_header[i])
            if (!ring_bounce_header[i][11])
              waited = 40;
        end
        ring_quiet(4);
        replied = ring_replies != replies;
        reply = ring_last_reply_data;
        reply_ns = ring_reply_ns;
        write_back = 1'b0;
        read_back = 1'b0;
        foreach (ring_bounce_header[i]) begin
          if (ring_bounce_header[i][11])
            write_back = 1'b1;
          else
            read_back = 1'b1;
        end
        if (ring_replies > replies + 1)
          report_error($sformatf("%0d replies to one read", ring_replies - replies));
        ring_read(10'h001, value, 1'b0, 16'h0000);

        if (kind == 0) begin
          // Taken requests run after the reset, in order, so a read that
          // returns 0 leaves 0, and one that was answered before the reset
          // fell has its write cleared by it.
          if (value != 16'h0000 && value != written)
            report_error($sformatf("SCRATCH 0x%04h, expected 0 or 0x%04h", value, written));
          if (write_back && value != 16'h0000)
            report_error($sformatf("SCRATCH 0x%04h after the write came back untouched", value));
          if (read_back == replied)
            report_error($sformatf("the read %0s", replied ? "came back and was answered" : "was lost"));
          if (replied && reply != 16'h0000 && reply != written)
            report_error($sformatf("read returned 0x%04h, expected 0 or 0x%04h", reply, written));
          if (replied && (write_back || reply == 16'h0000) && (reply != 16'h0000 || value != 16'h0000))
            report_error($sformatf("read returned 0x%04h and left 0x%04h", reply, value));
          if (rise_ns + 4.0 * period_ns + 15.0 < header_ns
              && (write_back || read_back || reply != written || value != written))
            report_error($sformatf("a core reset well before the write left reply 0x%04h, SCRATCH 0x%04h",
                                   reply, value));
          if (replied && reply_ns < fall_ns && (reply != written || value != 16'h0000))
            report_error($sformatf("a core reset after the reply left reply 0x%04h, SCRATCH 0x%04h",
                                   reply, value));
        end else begin
          // The write runs once if its request rose before the node entered
          // reset, which is two edges after its header and two after the
          // first edge of the reset.
          if (value != previous && value != written)
            report_error($sformatf("SCRATCH 0x%04h, expected 0x%04h or 0x%04h", value, previous, written));
          if (write_back || read_back)
            report_error("a request came back untouched around a ring reset");
          if (header_ns <= first_edge_ns - 10.0 && value != written)
            report_error($sformatf("the write's request rose before the node's reset, SCRATCH 0x%04h", value));
          if (header_ns >= first_edge_ns && value != previous)
            report_error($sformatf("the write arrived after the reset began, SCRATCH 0x%04h", value));
          if (replied && (reply != written || value != written))
            report_error($sformatf("read returned 0x%04h and left 0x%04h", reply, value));
          if (!replied && header_ns + 80.0 < first_edge_ns)
            report_error("the reply was lost although the reset came after it");
        end
        previous = value;
        scratch_model = value;
        scratch_known = 1'b1;
        outcomes[kind] = {outcomes[kind], write_back ? "b" : value == written ? "W" : "-"};
      end
    end
    $display("ring_core_sweep: %0d points; write bounced (b), ran (W) or not (-) by step", points);
    $display("  rst_n from -40 clk cycles: %0s", outcomes[0]);
    $display("  ring_rst_n from -4 ring cycles: %0s", outcomes[1]);
    test_end();
  endtask

  // Every register, the staged coefficient set and the LLR FIFOs hold state
  // when a core reset of 16 cycles comes. The staged half set must be lost,
  // so its second half completes nothing and carrier X keeps its old set.
  task automatic core_minimum();
    logic [15:0] value;
    int started;
    bit found;
    test_begin("core_minimum");
    ring_write(10'h001, 16'h6D6D);
    source_tlast_extra = source_beat < 900 ? source_frame : source_frame + 1;
    while (source_frame <= source_tlast_extra)
      @(posedge clk);
    source_tlast_extra = -1;
    ring_read(10'h002, value, 1'b1, 16'h0001);
    while (source_beat < 100 || source_beat > 600)
      @(posedge clk);
    push_quarters(coef_new_words, 0, 4);
    llr_hold = 300;
    clk_cycles(250);
    if (llr_valid !== 1'b1)
      report_error("no LLR beat waiting when the reset came");
    core_reset_pulse(16);
    push_quarters(coef_new_words, 4, 4);
    ring_read(10'h001, value, 1'b1, 16'h0000);
    ring_read(10'h002, value, 1'b1, 16'h0000);
    ring_read(10'h004, value, 1'b1, 16'(lane_passes_sent));
    ring_read(10'h005, value, 1'b1, 16'h0000);
    started = frame_data.size();
    ring_read(10'h003, value, 1'b0, 16'h0000);
    if (value < started || value > frame_data.size())
      report_error($sformatf("FRAMES_IN 0x%04h with %0d frames started after the reset", value,
                             frame_data.size()));
    found = 1'b0;
    for (int waited = 0; waited < 14000 && !found; waited++) begin
      @(posedge clk);
      for (int index = 0; index < frame_data.size(); index++)
        if (int'(frame_carrier[frame_data[index]]) == carrier_x && frame_symbols[index] == 2 * FRAME_WORDS)
          found = 1'b1;
    end
    if (!found)
      report_error("no carrier X frame completed after the reset");
    test_end();
  endtask

  // All three resets start together at their minimum length, with valid high
  // on every clk port, the TAP in Shift-DR and ring packets in flight. Each
  // domain is then used from the first cycle the interface allows: a sample
  // and a coefficient write at edge 4, a ring read whose header arrives at
  // edge 5, and IDCODE from the first tck edge the tester can drive.
  task automatic all_minimum();
    logic [15:0] value;
    logic [2:0] valid_at_reset;
    int bounced;
    int replies;
    test_begin("all_minimum");
    report_release = 1'b1;
    tap_idle_from_reset();
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int waited = 0; waited < 4000 && !(apr_valid === 1'b1 && decoder_beat < 700); waited++)
      @(posedge clk);
    push_quarters(coef_new_words, 0, 8);
    clk_cycles(random_range(2, 5));
    ring_send(RING_NODE, 1'b0, 1'b0, 10'h000, 16'h0000);
    ring_send(9, 1'b1, 1'b0, 10'h012, 16'h0F0F);
    #(real'(random_range(20, clk_high_ps + clk_low_ps - 20)) * 1.0e-3);
    valid_at_reset = {smp_tvalid, apr_valid, coef_valid};
    if (valid_at_reset != 3'b111)
      report_error($sformatf("valid on samples, a-priori and coefficients was %b", valid_at_reset));
    $display("all three resets at %0.3f ns", $realtime);
    fork
      begin
        set_core_reset(1'b0);
        #(16 * period_ns);
        set_core_reset(1'b1);
      end
      begin
        set_ring_reset(1'b0);
        ring_tx_drop();
        #20.0;
        set_ring_reset(1'b1);
        repeat (4)
          @(posedge ring_clk);
        bounced = ring_bounced;
        replies = ring_replies;
        ring_send(RING_NODE, 1'b0, 1'b0, 10'h000, 16'h0000);
        ring_quiet(20);
        if (ring_bounced != bounced || ring_replies != replies + 1 || ring_last_reply_data != ID_VALUE)
          report_error($sformatf("read of ID at edge 5 after ring_rst_n rose: %0d back, %0d replies",
                                 ring_bounced - bounced, ring_replies - replies));
      end
      begin
        tap_reset_pulse();
        tap_move(1'b0);
        tap_check_idcode("in the first cycle after trst_n");
      end
    join
    ring_read(10'h001, value, 1'b1, 16'h0000);
    scratch_model = 16'h0000;
    scratch_known = 1'b1;
    report_release = 1'b0;
    test_end();
  endtask

  // Random traffic on every port, a random TAP walk and random ring requests
  // leave the design in some state. A random set of the resets then starts
  // within 20 ns, each held for its minimum, and every domain is checked.
  task automatic tap_walk(int edges);
    bit out;
    for (int i = 0; i < edges; i++)
      tap_clock(random_next() % 3 == 0, 1'b0, out);
  endtask

  task automatic random_start();
    logic [15:0] value;
    int mask;
    int cycles;
    int count;
    test_begin("random_start");
    for (int trial = 0; trial < 3; trial++) begin
      source_mode = PACE_RANDOM;
      source_gap_percent = random_range(0, 40);
      llr_stall_percent = random_range(0, 40);
      decoder_gap_percent = random_range(0, 30);
      coef_gap_percent = random_range(0, 50);
      idle_junk = 1'b1;

      // Another carrier's unchanged set discards whatever part of an X set
      // a reset left staged, so that the next X set is never mixed.
      push_carrier(other_carrier());
      case (random_range(0, 2))
        0:       push_quarters(coef_new_words, 0, random_range(1, 7));
        1:       push_quarters(coef_new_words, 0, 8);
        default: push_carrier(carrier_x);
      endcase
      cycles = random_range(300, 2500);
      fork
        clk_cycles(cycles);
        tap_walk(int'(real'(cycles) * period_ns / 20.0) - 2);
        begin
          clk_cycles(cycles - random_range(0, 250));
          count = random_range(4, 16);
          for (int i = 0; i < count; i++) begin
            case (random_range(0, 3))
              0:       ring_send(RING_NODE, 1'b0, 1'b0, 10'(random_range(0, 5)), 16'h0000);
              1:       ring_send(RING_NODE, 1'b1, 1'b0, 10'h001, 16'(random_next()));
              default: ring_other_burst(1);
            endcase
            ring_idle(random_range(0, 6));
          end
        end
      join

      mask = random_range(1, 7);
      $display("random_start %0d: %0s%0s%0s after %0d cycles", trial, mask[0] ? "rst_n " : "",
               mask[1] ? "ring_rst_n " : "", mask[2] ? "trst_n" : "", cycles);
      fork
        if (mask[0]) begin
          #(real'(random_range(0, 200)) * 0.1);
          set_core_reset(1'b0);
          #(16 * period_ns);
          set_core_reset(1'b1);
        end
        if (mask[1]) begin
          #(real'(random_range(0, 200)) * 0.1);
          set_ring_reset(1'b0);
          ring_tx_drop();
          #20.0;
          set_ring_reset(1'b1);
        end
        if (mask[2]) begin
          #(real'(random_range(0, 200)) * 0.1);
          tap_reset_pulse();
        end
      join

      source_mode = PACE_FULL;
      llr_stall_percent = 0;
      decoder_gap_percent = 0;
      coef_gap_percent = 0;
      idle_junk = 1'b0;
      ring_quiet(40);
      if (mask[2])
        tap_move(1'b0);
      else
        tap_idle_from_reset();
      tap_check_idcode("after resets from a random state");
      ring_read(10'h000, value, 1'b1, ID_VALUE);
      if (mask[0])
        ring_read(10'h005, value, 1'b1, 16'h0000);
      ring_write(10'h001, 16'h3C00 + 16'(trial));
      ring_read(10'h001, value, 1'b1, 16'h3C00 + 16'(trial));
      scratch_model = value;
      scratch_known = 1'b1;
      ring_quiet(4);
      ring_strict_latency = 1'b1;
      ring_other_burst(6);
      ring_quiet(8);
      ring_strict_latency = 1'b0;
    end
    test_end();
  endtask

  task automatic run_resets();
    int frames;
    frames = 40;
    plain_stream(frames);
    load_coefficients();
    start_source(frames, PACE_FULL);
    clk_cycles(random_range(100, 1200));
    ring_core_sweep();
    core_minimum();
    all_minimum();
    random_start();
    source_limit = source_frame + 3;
    wait_all_checked(20000, "resets");
    if (frame_data.size() < 2)
      report_error($sformatf("resets: only %0d frames after the last core reset", frame_data.size()));
  endtask

  // Watchdog
  initial begin
    #1.0;
    while ($realtime < watchdog_ns && error_count < 200)
      #1000.0;
    if (error_count >= 200)
      $display("too many errors, stopping");
    else
      $display("watchdog: run did not finish in %0.0f ns", watchdog_ns);
    $display("BENCH FAIL %0d errors", error_count + 1);
    $finish;
  end

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fault_sram=%s", fault_sram));
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = clk_low_ps / 2;
    clk_low_ps = clk_low_ps - clk_high_ps;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    for (int i = 0; i < 16; i++)
      void'(random_next());
    load_data();
    $display("test %0s, seed %0d, clk %0d ps, %0d frames, carrier X %0d, FF_TAPS %0d", test_name,
             seed, clk_high_ps + clk_low_ps, data_frames, carrier_x, ff_taps);

    // watchdogs leave room for every BIST run at the 20,000-cycle limit
    case (test_name)
      "workload":     watchdog_ns = 40000.0;
      "backpressure": watchdog_ns = 90000.0;
      "core_reset":   watchdog_ns = 60000.0;
      "resets":       watchdog_ns = 80000.0;
      "tap_bist":     watchdog_ns = 100000.0;
      "bist_fault":   watchdog_ns = 60000.0;
      default:        watchdog_ns = 40000.0;
    endcase

    power_on();
    case (test_name)
      "workload":     run_workload();
      "power":        run_power();
      "backpressure": run_backpressure();
      "carriers":     run_carriers();
      "pause":        run_pause();
      "core_reset":   run_core_reset();
      "ring":         run_ring();
      "tap_bist":     run_tap_bist(1'b0);
      "bist_fault":   run_tap_bist(1'b1);
      "resets":       run_resets();
      default:        report_error($sformatf("unknown test %0s", test_name));
    endcase
    finish_run();
  end

endmodule
