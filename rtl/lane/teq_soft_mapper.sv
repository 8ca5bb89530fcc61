// A-priori LLRs to a statistics entry (symbol mean and variance).
// The hard label and the smallest LLR magnitude m pick the soft magnitude
// LAM[m], which scales the radius of the label's ring and then the label's
// unit-circle point. Both products are summed in carry-save and resolved a
// stage later. The variance depends on m alone and is read from a table.

module teq_soft_mapper
  import teq_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode = 1'b0,
  input  logic         set_load,
  input  logic [255:0] set_demap,
  input  logic         in_valid,
  input  logic [29:0]  in_llr,
  output logic         out_valid,
  output logic [31:0]  out_stat
);

  // Control pipeline
  logic [SOFT_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SOFT_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[SOFT_LATENCY-1];

  // The stage registers are clocked only while a symbol is in flight, and a
  // stage is read only with its valid bit, so what they hold between symbols
  // is never used.
  logic pipe_enable;
  logic pipe_clk;

  assign pipe_enable = in_valid | (|valid_pipe[SOFT_LATENCY-2:0]);

  teq_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_mode),
    .gated_clk   (pipe_clk)
  );

  // Ring radii of the set whose a-priori data is arriving
  logic radius_clk;

  teq_clock_gate u_radius_gate (
    .clk         (clk),
    .enable      (set_load),
    .test_enable (test_mode),
    .gated_clk   (radius_clk)
  );

  logic [11:0] radius [3];

  always_ff @(posedge radius_clk) begin
    for (int k = 0; k < 3; k++) begin
      radius[k] <= set_demap[DEMAP_RADIUS_LSB + DEMAP_FIELD_W * k +: 12];
    end
  end

  // Radius check
  // Both gates are open in test mode, so this check and the pipeline's skip
  // every edge in test mode and the first edge after it.
`ifndef SYNTHESIS
  logic        radius_test_mode_last;
  logic        radius_loaded;
  logic [11:0] radius_set_expected [3];

  always_ff @(posedge clk) begin
    radius_test_mode_last <= test_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      radius_loaded <= 1'b0;
    else if (set_load)
      radius_loaded <= 1'b1;
    for (int k = 0; k < 3; k++) begin
      radius_set_expected[k] <= set_load
                                ? set_demap[DEMAP_RADIUS_LSB + DEMAP_FIELD_W * k +: 12] : radius[k];
      if (radius_loaded && !test_mode && !radius_test_mode_last)
        radius_held: assert (radius[k] == radius_set_expected[k]);
    end
  end
`endif

  // Label and magnitude index travel with the symbol
  logic [4:0] label [3];
  logic [4:0] level [5];

  always_ff @(posedge pipe_clk) begin
    for (int s = 1; s < 5; s++) begin
      level[s] <= level[s-1];
    end
    for (int s = 1; s < 3; s++) begin
      label[s] <= label[s-1];
    end
  end

  // Stage 1: hard label and the smallest magnitude, all pairs compared at once
  always_ff @(posedge pipe_clk) begin
    logic [5:0] magnitude [5];
    logic [4:0] smallest;

    for (int b = 0; b < 5; b++) begin
      magnitude[b] = in_llr[6*b + 5] ? 6'(-in_llr[6*b +: 6]) : in_llr[6*b +: 6];
      label[0][b] <= in_llr[6*b + 5];
    end
    smallest = 5'd31;
    for (int b = 0; b < 5; b++) begin
      logic lowest;

      lowest = magnitude[b] < 6'd31;
      for (int c = 0; c < 5; c++) begin
        if (c < b) begin
          lowest = lowest && (magnitude[b] < magnitude[c]);
        end else if (c > b) begin
          lowest = lowest && (magnitude[b] <= magnitude[c]);
        end
      end
      if (lowest) begin
        smallest = magnitude[b][4:0];
      end
    end
    level[0] <= smallest;
  end

  // Stage 2: soft magnitude and the radius of the label's ring
  logic [14:0] lam_digits;
  logic [11:0] ring_radius;

  always_ff @(posedge pipe_clk) begin
    logic [23:0] recoded;

    recoded = booth_recode({8'd0, soft_magnitude(level[0])}, 10);
    lam_digits <= recoded[14:0];
    ring_radius <= radius[label_ring(label[0]) - 2'd1];
  end

  // Stage 3: scaled radius q in carry-save
  localparam row_t RADIUS_OFFSET = -product_bias(13, 5);

  logic [19:0] radius_rows [2];

  always_ff @(posedge pipe_clk) begin
    rows_t rows;

    rows = product_rows(24'(ring_radius), 24'(lam_digits), 1'b0, 13, 5);
    rows[6] = RADIUS_OFFSET;
    rows = compress(rows, 7, 4);
    radius_rows[0] <= rows[0][19:0];
    radius_rows[1] <= rows[1][19:0];
  end

  // Stage 4: resolve q and recode it, and look up the label's point
  logic [20:0]        scaled_digits;
  logic signed [11:0] point_i;
  logic signed [11:0] point_q;

  always_ff @(posedge pipe_clk) begin
    logic [19:0] product;
    logic [23:0] recoded;

    product = radius_rows[0] + radius_rows[1];
    recoded = booth_recode({4'b0000, product[19:8]}, 14);
    scaled_digits <= recoded[20:0];
    point_i <= unit_point_i(label[2]);
    point_q <= unit_point_q(label[2]);
  end

  // Stage 5: point products in carry-save
  localparam row_t POINT_OFFSET = -product_bias(12, 7);

  logic [23:0] mean_rows_i [2];
  logic [23:0] mean_rows_q [2];

  always_ff @(posedge pipe_clk) begin
    rows_t rows_i;
    rows_t rows_q;

    rows_i = product_rows(24'(point_i), 24'(scaled_digits), 1'b0, 12, 7);
    rows_q = product_rows(24'(point_q), 24'(scaled_digits), 1'b0, 12, 7);
    rows_i[8] = POINT_OFFSET;
    rows_q[8] = POINT_OFFSET;
    rows_i = compress(rows_i, 9, 4);
    rows_q = compress(rows_q, 9, 4);
    for (int r = 0; r < 2; r++) begin
      mean_rows_i[r] <= 24'(rows_i[r]);
      mean_rows_q[r] <= 24'(rows_q[r]);
    end
  end

  // Stage 6: resolve, shift, saturate and pack
  function automatic logic [9:0] mean(input logic signed [23:0] full);
    logic signed [13:0] scaled;

    scaled = full >>> 10;
    if (scaled > 14'sd511) begin
      return 10'h1FF;
    end else if (scaled < -14'sd512) begin
      return 10'h200;
    end
    return scaled[9:0];
  endfunction

  always_ff @(posedge pipe_clk) begin
    out_stat[STAT_MEAN_I_LSB +: 10] <= mean(mean_rows_i[0] + mean_rows_i[1]);
    out_stat[STAT_MEAN_Q_LSB +: 10] <= mean(mean_rows_q[0] + mean_rows_q[1]);
    out_stat[STAT_VAR_LSB +: 12] <= soft_variance(level[4]);
  end

  // Pipeline hold check
  // The stage checks below cover what a stage takes. This one covers the
  // edges with the gate closed, at which every stage register keeps its value.
`ifndef SYNTHESIS
  logic         pipe_test_mode_last;
  logic         pipe_loaded;
  logic         pipe_closed;
  logic [279:0] pipe_state;
  logic [279:0] pipe_expected;

  assign pipe_state = {label[0], label[1], label[2],
                       level[0], level[1], level[2], level[3], level[4],
                       lam_digits, ring_radius, radius_rows[0], radius_rows[1],
                       scaled_digits, point_i, point_q,
                       mean_rows_i[0], mean_rows_i[1], mean_rows_q[0], mean_rows_q[1],
                       out_stat};

  always_ff @(posedge clk) begin
    pipe_test_mode_last <= test_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pipe_loaded <= 1'b0;
    else if (in_valid || valid_pipe[SOFT_LATENCY-2:0] != '0)
      pipe_loaded <= 1'b1;
    pipe_closed   <= !in_valid && valid_pipe[SOFT_LATENCY-2:0] == '0;
    pipe_expected <= pipe_state;
    if (pipe_loaded && pipe_closed && !test_mode && !pipe_test_mode_last)
      pipe_held: assert (pipe_state == pipe_expected);
  end
`endif

  // Checks
  // A stage that took a symbol at the last edge has its valid bit set, and
  // must hold what its inputs gave then. Carry-save rows are checked by their
  // sum against a plain product.
`ifndef SYNTHESIS
  logic [4:0]         label_expected [3];
  logic [4:0]         level_expected [1:4];
  logic [11:0]        ring_expected;
  logic [19:0]        radius_expected;
  logic [11:0]        scale_expected;
  logic signed [11:0] point_i_expected;
  logic signed [11:0] point_q_expected;
  logic signed [23:0] mean_i_expected;
  logic signed [23:0] mean_q_expected;
  logic [11:0]        variance_expected;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      label_expected[0][b] <= in_llr[6*b + 5];
    end
    for (int s = 1; s < 3; s++) begin
      label_expected[s] <= label[s-1];
    end
    for (int s = 1; s < 5; s++) begin
      level_expected[s] <= level[s-1];
    end
    ring_expected     <= radius[label_ring(label[0]) - 2'd1];
    radius_expected   <= 20'(ring_radius * soft_magnitude(level[1]));
    scale_expected    <= 12'((radius_rows[0] + radius_rows[1]) >> 8);
    point_i_expected  <= unit_point_i(label[2]);
    point_q_expected  <= unit_point_q(label[2]);
    mean_i_expected   <= point_i * $signed({1'b0, scale_expected});
    mean_q_expected   <= point_q * $signed({1'b0, scale_expected});
    variance_expected <= soft_variance(level[4]);

    if (rst_n) begin
      if (valid_pipe[0])
        stage_1_taken: assert (label[0] == label_expected[0]);
      if (valid_pipe[1])
        stage_2_taken: assert (ring_radius == ring_expected && label[1] == label_expected[1] &&
                               level[1] == level_expected[1]);
      if (valid_pipe[2])
        stage_3_taken: assert (radius_rows[0] + radius_rows[1] == radius_expected &&
                               label[2] == label_expected[2] && level[2] == level_expected[2]);
      if (valid_pipe[3])
        stage_4_taken: assert (point_i == point_i_expected && point_q == point_q_expected &&
                               level[3] == level_expected[3]);
      if (valid_pipe[4])
        stage_5_taken: assert (mean_rows_i[0] + mean_rows_i[1] == mean_i_expected &&
                               mean_rows_q[0] + mean_rows_q[1] == mean_q_expected &&
                               level[4] == level_expected[4]);
      if (valid_pipe[5])
        stage_6_taken: assert (out_stat[STAT_VAR_LSB +: 12] == variance_expected);
    end
  end
`endif

endmodule
