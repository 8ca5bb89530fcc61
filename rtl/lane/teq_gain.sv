// Combiner and per-symbol LLR scale.
// The first stage forms u = y - e and looks up the gain factor from the
// symbol variance plus the noise variance. The second multiplies u by the
// linear gain and the factor by the LLR scale, both against Booth digits kept
// from the token, in carry-save. The third resolves z and the symbol's scale,
// which travels with z to the demapper.

module teq_gain
  import teq_lane_pkg::*;
#(
  parameter int TAG_W = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode = 1'b0,
  input  logic             in_valid,
  input  logic             in_token,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [11:0]      in_yi,
  input  logic [11:0]      in_yq,
  input  logic [11:0]      in_ei,
  input  logic [11:0]      in_eq,
  input  logic [11:0]      in_var,
  input  logic [255:0]     coef_filter,
  input  logic [255:0]     coef_demap,
  output logic             out_valid,
  output logic             out_token,
  output logic [TAG_W-1:0] out_tag,
  output logic [11:0]      out_zi,
  output logic [11:0]      out_zq,
  output logic [12:0]      out_scale
);

  // Control pipeline
  logic [GAIN_LATENCY-1:0] valid_pipe;
  logic [GAIN_LATENCY-1:0] token_pipe;
  logic [TAG_W-1:0]        tag_pipe [GAIN_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      token_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[GAIN_LATENCY-2:0], in_valid};
      token_pipe <= {token_pipe[GAIN_LATENCY-2:0], in_valid & in_token};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int s = 1; s < GAIN_LATENCY; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
    end
  end

  assign out_valid = valid_pipe[GAIN_LATENCY-1];
  assign out_token = token_pipe[GAIN_LATENCY-1];
  assign out_tag   = tag_pipe[GAIN_LATENCY-1];

  // Coefficients of the pass. The lane presents a pass's words from the cycle
  // its token enters the filter, FFE_LATENCY cycles before it gets here, so we
  // copy the noise variance every cycle and switch to the copy as the token
  // arrives. This keeps the coefficient word off the index adder.
  logic [11:0] nvar_next;

  always_ff @(posedge clk) begin
    nvar_next <= coef_demap[DEMAP_NVAR_LSB +: 12];
  end

  logic coef_clk;

  teq_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (in_valid & in_token),
    .test_enable (test_mode),
    .gated_clk   (coef_clk)
  );

  logic [11:0] nvar;
  logic [20:0] g_lin_digits;
  logic [20:0] llr_scale_digits;

  always_ff @(posedge coef_clk) begin
    logic [23:0] recoded;

    nvar <= nvar_next;
    recoded = booth_recode({4'b0000, coef_filter[FILTER_GAIN_LSB +: 12]}, 14);
    g_lin_digits <= recoded[20:0];
    recoded = booth_recode({4'b0000, coef_demap[DEMAP_SCALE_LSB +: 12]}, 14);
    llr_scale_digits <= recoded[20:0];
  end

  // Coefficient check
  // The gate is open in test mode, so the check skips every edge in test mode
  // and the first edge after it.
`ifndef SYNTHESIS
  logic        test_mode_last;
  logic        coef_loaded;
  logic [11:0] nvar_expected;
  logic [20:0] g_lin_expected;
  logic [20:0] llr_scale_expected;

  always_ff @(posedge clk) begin
    test_mode_last <= test_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      coef_loaded <= 1'b0;
    else if (in_valid && in_token)
      coef_loaded <= 1'b1;
    if (in_valid && in_token) begin
      nvar_expected      <= nvar_next;
      g_lin_expected     <= 21'(booth_recode({4'b0000, coef_filter[FILTER_GAIN_LSB +: 12]}, 14));
      llr_scale_expected <= 21'(booth_recode({4'b0000, coef_demap[DEMAP_SCALE_LSB +: 12]}, 14));
    end else begin
      nvar_expected      <= nvar;
      g_lin_expected     <= g_lin_digits;
      llr_scale_expected <= llr_scale_digits;
    end
    if (coef_loaded && !test_mode && !test_mode_last)
      coef_held: assert (nvar == nvar_expected && g_lin_digits == g_lin_expected &&
                         llr_scale_digits == llr_scale_expected);
  end
`endif

  logic [11:0] nvar_now;

  assign nvar_now = in_token ? nvar_next : nvar;

  // Combine and look up the gain factor
  function automatic logic [11:0] difference(input logic signed [11:0] y, input logic signed [11:0] e);
    logic signed [12:0] full;

    full = y - e;
    if (full > 13'sd2047) begin
      return 12'h7FF;
    end else if (full < -13'sd2048) begin
      return 12'h800;
    end
    return full[11:0];
  endfunction

  logic signed [11:0] u_i;
  logic signed [11:0] u_q;
  logic [7:0]         factor;

  always_ff @(posedge clk) begin
    logic [12:0] total;
    logic [6:0]  index;

    u_i <= difference(in_yi, in_ei);
    u_q <= difference(in_yq, in_eq);

    total = in_var + nvar_now;
    index = total[12:6];
    factor <= (index > 7'd63) ? gain_factor(6'd63) : gain_factor(index[5:0]);
  end

  // Linear gain on u, factor on the LLR scale
  localparam row_t GAIN_OFFSET  = -product_bias(12, 7);
  localparam row_t SCALE_OFFSET = -product_bias(9, 7);

  logic [24:0] z_rows_i [2];
  logic [24:0] z_rows_q [2];
  logic [19:0] scale_rows [2];

  always_ff @(posedge clk) begin
    rows_t rows_i;
    rows_t rows_q;
    rows_t rows_scale;

    rows_i = product_rows(24'(u_i), 24'(g_lin_digits), 1'b0, 12, 7);
    rows_q = product_rows(24'(u_q), 24'(g_lin_digits), 1'b0, 12, 7);
    rows_i[8] = GAIN_OFFSET;
    rows_q[8] = GAIN_OFFSET;
    rows_i = compress(rows_i, 9, 4);
    rows_q = compress(rows_q, 9, 4);
    for (int r = 0; r < 2; r++) begin
      z_rows_i[r] <= 25'(rows_i[r]);
      z_rows_q[r] <= 25'(rows_q[r]);
    end

    rows_scale = product_rows(24'(factor), 24'(llr_scale_digits), 1'b0, 9, 7);
    rows_scale[8] = SCALE_OFFSET;
    rows_scale = compress(rows_scale, 9, 4);
    scale_rows[0] <= rows_scale[0][19:0];
    scale_rows[1] <= rows_scale[1][19:0];
  end

  // Resolve, scale and saturate
  function automatic logic [11:0] saturate(input logic signed [24:0] full);
    logic signed [16:0] scaled;

    scaled = full >>> 8;
    if (scaled > 17'sd2047) begin
      return 12'h7FF;
    end else if (scaled < -17'sd2048) begin
      return 12'h800;
    end
    return scaled[11:0];
  endfunction

  always_ff @(posedge clk) begin
    logic [19:0] product;

    out_zi <= saturate(z_rows_i[0] + z_rows_i[1]);
    out_zq <= saturate(z_rows_q[0] + z_rows_q[1]);
    product = scale_rows[0] + scale_rows[1];
    out_scale <= product[19:7];
  end

endmodule
