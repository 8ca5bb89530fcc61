// Interference estimate from the means of the two symbols before and after.
// The five statistics entries around a symbol sit in a shift window that is
// the first pipeline stage, with their means Booth-recoded as they are pushed.
// Each tap's complex product is cut to three carry-save rows per output, the
// taps are summed to two rows, and the last stage resolves and saturates, so
// the latency matches teq_ffe.

module teq_canceller
  import teq_lane_pkg::*;
#(
  parameter int TAG_W = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode = 1'b0,
  input  logic         stat_push,
  input  logic [31:0]  stat,
  input  logic         sym_valid,
  input  logic         sym_token,
  input  logic [255:0] coef_filter,
  output logic         out_valid,
  output logic [11:0]  out_ei,
  output logic [11:0]  out_eq,
  output logic [11:0]  out_var
);

  // Control pipeline
  logic [CANCEL_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[CANCEL_LATENCY-2:0], sym_valid};
    end
  end

  assign out_valid = valid_pipe[CANCEL_LATENCY-1];

  // Statistics window, entry 0 oldest, means kept as Booth digits
  logic [14:0] window_i [5];
  logic [14:0] window_q [5];
  logic [11:0] window_var [5];

  always_ff @(posedge clk) begin
    if (stat_push) begin
      logic [23:0] recoded_i;
      logic [23:0] recoded_q;

      for (int n = 0; n < 4; n++) begin
        window_i[n] <= window_i[n+1];
        window_q[n] <= window_q[n+1];
        window_var[n] <= window_var[n+1];
      end
      recoded_i = booth_recode({{6{stat[STAT_MEAN_I_LSB + 9]}}, stat[STAT_MEAN_I_LSB +: 10]}, 10);
      recoded_q = booth_recode({{6{stat[STAT_MEAN_Q_LSB + 9]}}, stat[STAT_MEAN_Q_LSB +: 10]}, 10);
      window_i[4] <= recoded_i[14:0];
      window_q[4] <= recoded_q[14:0];
      window_var[4] <= stat[STAT_VAR_LSB +: 12];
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

  logic signed [9:0] tap_i [4];
  logic signed [9:0] tap_q [4];

  always_ff @(posedge tap_clk) begin
    for (int n = 0; n < 4; n++) begin
      tap_i[n] <= coef_filter[FILTER_CANCEL_LSB + FILTER_TAP_STRIDE * n +: 10];
      tap_q[n] <= coef_filter[FILTER_CANCEL_LSB + FILTER_TAP_STRIDE * n + 10 +: 10];
    end
  end

  // Tap check
  // The gate is open in test mode, so the check skips every edge in test mode
  // and the first edge after it.
`ifndef SYNTHESIS
  logic              test_mode_last;
  logic              tap_loaded;
  logic signed [9:0] tap_i_expected [4];
  logic signed [9:0] tap_q_expected [4];

  always_ff @(posedge clk) begin
    test_mode_last <= test_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_loaded <= 1'b0;
    else if (sym_valid && sym_token)
      tap_loaded <= 1'b1;
    for (int n = 0; n < 4; n++) begin
      tap_i_expected[n] <= (sym_valid && sym_token)
                           ? coef_filter[FILTER_CANCEL_LSB + FILTER_TAP_STRIDE * n +: 10] : tap_i[n];
      tap_q_expected[n] <= (sym_valid && sym_token)
                           ? coef_filter[FILTER_CANCEL_LSB + FILTER_TAP_STRIDE * n + 10 +: 10] : tap_q[n];
      if (tap_loaded && !test_mode && !test_mode_last)
        taps_held: assert (tap_i[n] == tap_i_expected[n] && tap_q[n] == tap_q_expected[n]);
    end
  end
`endif

  // Neighbours for taps h0 to h3
  logic [14:0] neighbour_i [4];
  logic [14:0] neighbour_q [4];

  assign neighbour_i[0] = window_i[0];
  assign neighbour_i[1] = window_i[1];
  assign neighbour_i[2] = window_i[3];
  assign neighbour_i[3] = window_i[4];
  assign neighbour_q[0] = window_q[0];
  assign neighbour_q[1] = window_q[1];
  assign neighbour_q[2] = window_q[3];
  assign neighbour_q[3] = window_q[4];

  // Complex product of each tap, three carry-save rows per output
  logic [22:0] tap_rows_i [4][3];
  logic [22:0] tap_rows_q [4][3];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      rows_t rows_i;
      rows_t rows_q;

      rows_i = product_pair_rows(24'(tap_i[n]), 24'(neighbour_i[n]), 1'b0,
                                 24'(tap_q[n]), 24'(neighbour_q[n]), 1'b1, 10, 5);
      rows_q = product_pair_rows(24'(tap_i[n]), 24'(neighbour_q[n]), 1'b0,
                                 24'(tap_q[n]), 24'(neighbour_i[n]), 1'b0, 10, 5);
      rows_i = compress(rows_i, 11, 4);
      rows_q = compress(rows_q, 11, 4);
      for (int r = 0; r < 3; r++) begin
        tap_rows_i[n][r] <= 23'(rows_i[r]);
        tap_rows_q[n][r] <= 23'(rows_q[r]);
      end
    end
  end

  // Sum over the taps, less the Booth row offsets
  localparam row_t OFFSET = -(4 * product_pair_bias(10, 5));

  logic [22:0] sum_i [2];
  logic [22:0] sum_q [2];

  always_ff @(posedge clk) begin
    rows_t rows_i;
    rows_t rows_q;

    for (int j = 0; j < MAX_ROWS; j++) begin
      rows_i[j] = '0;
      rows_q[j] = '0;
    end
    for (int n = 0; n < 4; n++) begin
      for (int r = 0; r < 3; r++) begin
        rows_i[3*n+r] = row_t'(tap_rows_i[n][r]);
        rows_q[3*n+r] = row_t'(tap_rows_q[n][r]);
      end
    end
    rows_i[12] = OFFSET;
    rows_q[12] = OFFSET;
    rows_i = compress(rows_i, 13, 5);
    rows_q = compress(rows_q, 13, 5);
    for (int r = 0; r < 2; r++) begin
      sum_i[r] <= 23'(rows_i[r]);
      sum_q[r] <= 23'(rows_q[r]);
    end
  end

  // Resolve, scale and saturate
  function automatic logic [11:0] saturate(input logic signed [22:0] value);
    logic signed [14:0] scaled;

    scaled = value >>> 8;
    if (scaled > 15'sd2047) begin
      return 12'h7FF;
    end else if (scaled < -15'sd2048) begin
      return 12'h800;
    end
    return scaled[11:0];
  endfunction

  always_ff @(posedge clk) begin
    out_ei <= saturate(sum_i[0] + sum_i[1]);
    out_eq <= saturate(sum_q[0] + sum_q[1]);
  end

  // Variance of the middle entry
  logic [11:0] var_pipe [CANCEL_LATENCY-1];

  always_ff @(posedge clk) begin
    var_pipe[0] <= window_var[2];
    for (int s = 1; s < CANCEL_LATENCY - 1; s++) begin
      var_pipe[s] <= var_pipe[s-1];
    end
  end

  assign out_var = var_pipe[CANCEL_LATENCY-2];

endmodule
