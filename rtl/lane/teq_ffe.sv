// Feedforward filter over the half-symbol sample window.
// The window keeps the last three sample words, and each symbol picks its
// FF_TAPS samples by position within the middle word and Booth-recodes them.
// Each tap's complex product is reduced to two carry-save rows per output in
// the next stage, the taps are summed in carry-save in the one after, and a
// single add in the last stage resolves and saturates the result.

module teq_ffe
  import teq_lane_pkg::*;
#(
  parameter int FF_TAPS = 6,
  parameter int TAG_W   = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode = 1'b0,
  input  logic             word_valid,
  input  logic [127:0]     word,
  input  logic             sym_valid,
  input  logic [1:0]       sym_pos,
  input  logic             sym_token,
  input  logic [TAG_W-1:0] sym_tag,
  input  logic [255:0]     coef_filter,
  output logic             out_valid,
  output logic             out_token,
  output logic [TAG_W-1:0] out_tag,
  output logic [11:0]      out_yi,
  output logic [11:0]      out_yq
);

  localparam int DELAY = (FF_TAPS - 1) / 2;
  localparam int FIRST = 8 - DELAY;

  // Control pipeline
  logic [FFE_LATENCY-1:0] valid_pipe;
  logic [FFE_LATENCY-1:0] token_pipe;
  logic [TAG_W-1:0]       tag_pipe [FFE_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      token_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[FFE_LATENCY-2:0], sym_valid};
      token_pipe <= {token_pipe[FFE_LATENCY-2:0], sym_valid & sym_token};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= sym_tag;
    for (int s = 1; s < FFE_LATENCY; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
    end
  end

  assign out_valid = valid_pipe[FFE_LATENCY-1];
  assign out_token = token_pipe[FFE_LATENCY-1];
  assign out_tag   = tag_pipe[FFE_LATENCY-1];

  // Sample window, oldest word in the low bits
  logic [383:0] window;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      window <= {word, window[383:128]};
    end
  end

  // Tap registers
  logic tap_clk;

  teq_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (sym_valid & sym_token),
    .test_enable (test_mode),
    .gated_clk   (tap_clk)
  );

  logic signed [9:0] tap_i [FF_TAPS];
  logic signed [9:0] tap_q [FF_TAPS];

  always_ff @(posedge tap_clk) begin
    for (int t = 0; t < FF_TAPS; t++) begin
      tap_i[t] <= coef_filter[FILTER_TAP_LSB + FILTER_TAP_STRIDE * t +: 10];
      tap_q[t] <= coef_filter[FILTER_TAP_LSB + FILTER_TAP_STRIDE * t + 10 +: 10];
    end
  end

  // Tap check
  // The gate is open in test mode, so the check skips every edge in test mode
  // and the first edge after it.
`ifndef SYNTHESIS
  logic              test_mode_last;
  logic              tap_loaded;
  logic signed [9:0] tap_i_expected [FF_TAPS];
  logic signed [9:0] tap_q_expected [FF_TAPS];

  always_ff @(posedge clk) begin
    test_mode_last <= test_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_loaded <= 1'b0;
    else if (sym_valid && sym_token)
      tap_loaded <= 1'b1;
    for (int t = 0; t < FF_TAPS; t++) begin
      tap_i_expected[t] <= (sym_valid && sym_token)
                           ? coef_filter[FILTER_TAP_LSB + FILTER_TAP_STRIDE * t +: 10] : tap_i[t];
      tap_q_expected[t] <= (sym_valid && sym_token)
                           ? coef_filter[FILTER_TAP_LSB + FILTER_TAP_STRIDE * t + 10 +: 10] : tap_q[t];
      if (tap_loaded && !test_mode && !test_mode_last)
        taps_held: assert (tap_i[t] == tap_i_expected[t] && tap_q[t] == tap_q_expected[t]);
    end
  end
`endif

  // Window select and Booth recoding
  logic [11:0] digits_i [FF_TAPS];
  logic [11:0] digits_q [FF_TAPS];

  always_ff @(posedge clk) begin
    for (int t = 0; t < FF_TAPS; t++) begin
      logic [15:0] sample;
      logic [23:0] recoded_i;
      logic [23:0] recoded_q;

      sample = window[16 * (FIRST + t) + 32 * sym_pos +: 16];
      recoded_i = booth_recode({{8{sample[7]}}, sample[7:0]}, 8);
      recoded_q = booth_recode({{8{sample[15]}}, sample[15:8]}, 8);
      digits_i[t] <= recoded_i[11:0];
      digits_q[t] <= recoded_q[11:0];
    end
  end

  // Complex product of each tap, two carry-save rows per output
  logic [21:0] tap_rows_i [FF_TAPS][2];
  logic [21:0] tap_rows_q [FF_TAPS][2];

  always_ff @(posedge clk) begin
    for (int t = 0; t < FF_TAPS; t++) begin
      rows_t rows_i;
      rows_t rows_q;

      rows_i = product_pair_rows(24'(tap_i[t]), 24'(digits_i[t]), 1'b0,
                                 24'(tap_q[t]), 24'(digits_q[t]), 1'b1, 10, 4);
      rows_q = product_pair_rows(24'(tap_i[t]), 24'(digits_q[t]), 1'b0,
                                 24'(tap_q[t]), 24'(digits_i[t]), 1'b0, 10, 4);
      rows_i = compress(rows_i, 9, 4);
      rows_q = compress(rows_q, 9, 4);
      for (int n = 0; n < 2; n++) begin
        tap_rows_i[t][n] <= 22'(rows_i[n]);
        tap_rows_q[t][n] <= 22'(rows_q[n]);
      end
    end
  end

  // Sum over the taps, less the Booth row offsets
  localparam row_t OFFSET = -(FF_TAPS * product_pair_bias(10, 4));

  logic [21:0] sum_i [2];
  logic [21:0] sum_q [2];

  always_ff @(posedge clk) begin
    rows_t rows_i;
    rows_t rows_q;

    for (int j = 0; j < MAX_ROWS; j++) begin
      rows_i[j] = '0;
      rows_q[j] = '0;
    end
    for (int t = 0; t < FF_TAPS; t++) begin
      for (int n = 0; n < 2; n++) begin
        rows_i[2*t+n] = row_t'(tap_rows_i[t][n]);
        rows_q[2*t+n] = row_t'(tap_rows_q[t][n]);
      end
    end
    rows_i[2*FF_TAPS] = OFFSET;
    rows_q[2*FF_TAPS] = OFFSET;
    rows_i = compress(rows_i, 2 * FF_TAPS + 1, 6);
    rows_q = compress(rows_q, 2 * FF_TAPS + 1, 6);
    for (int n = 0; n < 2; n++) begin
      sum_i[n] <= 22'(rows_i[n]);
      sum_q[n] <= 22'(rows_q[n]);
    end
  end

  // Resolve, scale and saturate
  function automatic logic [11:0] saturate(input logic signed [21:0] value);
    logic signed [15:0] scaled;

    scaled = value >>> 6;
    if (scaled > 16'sd2047) begin
      return 12'h7FF;
    end else if (scaled < -16'sd2048) begin
      return 12'h800;
    end
    return scaled[11:0];
  endfunction

  always_ff @(posedge clk) begin
    out_yi <= saturate(sum_i[0] + sum_i[1]);
    out_yq <= saturate(sum_q[0] + sum_q[1]);
  end

endmodule
