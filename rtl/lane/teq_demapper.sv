// Polar max-log demapper over the two nearest points of each ring.
// We find each ring's pair from the phase and form the radius and arc errors,
// then the weighted arcs, their squares and the six squared distances, with
// every product summed in carry-save and resolved one stage later. All
// fifteen pairwise comparisons are made at once, so each bit's best 0 and
// best 1 are a single AND-OR select, and the difference is scaled last by the
// scale that came with the symbol.

module teq_demapper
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
  input  logic [11:0]      in_r,
  input  logic [9:0]       in_phi,
  input  logic [12:0]      in_scale,
  input  logic [255:0]     coef_demap,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [29:0]      out_llr
);

  // Stage that uses the phase weights
  localparam int WEIGHT_STAGE = 3;

  // Control pipeline
  logic [DEMAP_LATENCY-1:0] valid_pipe;
  logic [DEMAP_LATENCY-1:0] token_pipe;
  logic [TAG_W-1:0]         tag_pipe [DEMAP_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      token_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEMAP_LATENCY-2:0], in_valid};
      token_pipe <= {token_pipe[DEMAP_LATENCY-2:0], in_valid & in_token};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int s = 1; s < DEMAP_LATENCY; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
    end
  end

  assign out_valid = valid_pipe[DEMAP_LATENCY-1];
  assign out_tag   = tag_pipe[DEMAP_LATENCY-1];

  // Each coefficient is loaded as the token enters the stage before the one
  // that uses it, so the symbols ahead of the token keep the old value.
  logic radius_clk;
  logic weight_clk;

  teq_clock_gate u_radius_gate (
    .clk         (clk),
    .enable      (in_valid & in_token),
    .test_enable (test_mode),
    .gated_clk   (radius_clk)
  );

  teq_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (token_pipe[WEIGHT_STAGE-3]),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  logic [11:0] radius [3];
  logic [11:0] weight [3];

  always_ff @(posedge radius_clk) begin
    for (int k = 0; k < 3; k++) begin
      radius[k] <= coef_demap[DEMAP_RADIUS_LSB + DEMAP_FIELD_W * k +: 12];
    end
  end

  always_ff @(posedge weight_clk) begin
    for (int k = 0; k < 3; k++) begin
      weight[k] <= coef_demap[DEMAP_WEIGHT_LSB + DEMAP_FIELD_W * k +: 12];
    end
  end

  // Radius check
  // Both gates are open in test mode, so this check and the weight check skip
  // every edge in test mode and the first edge after it.
`ifndef SYNTHESIS
  logic        radius_test_mode_last;
  logic        radius_loaded;
  logic [11:0] radius_expected [3];

  always_ff @(posedge clk) begin
    radius_test_mode_last <= test_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      radius_loaded <= 1'b0;
    else if (in_valid && in_token)
      radius_loaded <= 1'b1;
    for (int k = 0; k < 3; k++) begin
      radius_expected[k] <= (in_valid && in_token)
                            ? coef_demap[DEMAP_RADIUS_LSB + DEMAP_FIELD_W * k +: 12] : radius[k];
      if (radius_loaded && !test_mode && !radius_test_mode_last)
        radius_held: assert (radius[k] == radius_expected[k]);
    end
  end
`endif

  // Weight check
`ifndef SYNTHESIS
  logic        weight_test_mode_last;
  logic        weight_loaded;
  logic [11:0] weight_expected [3];

  always_ff @(posedge clk) begin
    weight_test_mode_last <= test_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      weight_loaded <= 1'b0;
    else if (token_pipe[WEIGHT_STAGE-3])
      weight_loaded <= 1'b1;
    for (int k = 0; k < 3; k++) begin
      weight_expected[k] <= token_pipe[WEIGHT_STAGE-3]
                            ? coef_demap[DEMAP_WEIGHT_LSB + DEMAP_FIELD_W * k +: 12] : weight[k];
      if (weight_loaded && !test_mode && !weight_test_mode_last)
        weight_held: assert (weight[k] == weight_expected[k]);
    end
  end
`endif

  // Symbol scale, held until the differences are ready
  logic [12:0] scale_pipe [7];

  always_ff @(posedge clk) begin
    scale_pipe[0] <= in_scale;
    for (int s = 1; s < 7; s++) begin
      scale_pipe[s] <= scale_pipe[s-1];
    end
  end

  // Stage 1: phase offsets, ring 2 sector and radius errors
  logic [9:0]         phase_1;
  logic [9:0]         offset_1;
  logic [9:0]         offset_3;
  logic [3:0]         pair_2;
  logic signed [12:0] radius_error [3];

  always_ff @(posedge clk) begin
    logic [9:0]  offset;
    logic [11:0] sector;
    logic [11:0] radius_now;

    offset = in_phi - ring_theta(0);
    sector = {2'b00, offset} + {1'b0, offset, 1'b0};
    phase_1 <= in_phi;
    offset_1 <= offset;
    offset_3 <= in_phi - ring_theta(2);
    pair_2 <= sector[11:8];

    // The token symbol reads the new radii straight from the word, because
    // the register only takes them at the end of that cycle.
    for (int k = 0; k < 3; k++) begin
      radius_now = in_token ? coef_demap[DEMAP_RADIUS_LSB + DEMAP_FIELD_W * k +: 12] : radius[k];
      radius_error[k] <= {1'b0, in_r} - {1'b0, radius_now};
    end
  end

  // Stage 2: arcs and clamped radius errors, Booth-recoded
  logic [14:0] arc_digits [6];
  logic [7:0]  radial [3];
  logic [9:0]  pairs_2;

  always_ff @(posedge clk) begin
    logic [3:0]  next_2;
    logic [7:0]  arc [6];
    logic [12:0] magnitude;
    logic [23:0] recoded;

    next_2 = (pair_2 == 4'd11) ? 4'd0 : pair_2 + 4'd1;
    arc[0] = offset_1[7:0];
    arc[1] = (offset_1[7:0] == 8'd0) ? 8'd255 : 8'(-offset_1[7:0]);
    arc[2] = 8'(phase_1 - ring2_phase(pair_2));
    arc[3] = 8'(ring2_phase(next_2) - phase_1);
    arc[4] = {2'b00, offset_3[5:0]};
    arc[5] = 8'd64 - {2'b00, offset_3[5:0]};
    for (int j = 0; j < 6; j++) begin
      recoded = booth_recode({8'd0, arc[j]}, 10);
      arc_digits[j] <= recoded[14:0];
    end

    for (int k = 0; k < 3; k++) begin
      magnitude = radius_error[k][12] ? 13'(-radius_error[k]) : radius_error[k];
      radial[k] <= (magnitude > 13'd255) ? 8'd255 : magnitude[7:0];
    end

    pairs_2 <= {offset_1[9:8], pair_2, offset_3[9:6]};
  end

  // Stage 3: weighted arcs and squared radius errors in carry-save
  localparam row_t WEIGHT_OFFSET = -product_bias(13, 5);

  logic [19:0] weighted_rows [6][2];
  logic [16:0] radial_sq_rows [3][2];
  logic [9:0]  pairs_3;

  always_ff @(posedge clk) begin
    rows_t rows;

    for (int j = 0; j < 6; j++) begin
      rows = product_rows(24'(weight[j/2]), 24'(arc_digits[j]), 1'b0, 13, 5);
      rows[6] = WEIGHT_OFFSET;
      rows = compress(rows, 7, 4);
      weighted_rows[j][0] <= rows[0][19:0];
      weighted_rows[j][1] <= rows[1][19:0];
    end
    for (int k = 0; k < 3; k++) begin
      rows = square_rows(radial[k]);
      rows = compress(rows, 5, 3);
      radial_sq_rows[k][0] <= rows[0][16:0];
      radial_sq_rows[k][1] <= rows[1][16:0];
    end
    pairs_3 <= pairs_2;
  end

  // Stage 4: clamp the weighted arcs
  logic [7:0]  arc_error [6];
  logic [16:0] radial_sq_rows_4 [3][2];
  logic [9:0]  pairs_4;

  always_ff @(posedge clk) begin
    logic [19:0] product;

    for (int j = 0; j < 6; j++) begin
      product = weighted_rows[j][0] + weighted_rows[j][1];
      arc_error[j] <= (product[19:16] != 4'd0) ? 8'd255 : product[15:8];
    end
    for (int k = 0; k < 3; k++) begin
      radial_sq_rows_4[k][0] <= radial_sq_rows[k][0];
      radial_sq_rows_4[k][1] <= radial_sq_rows[k][1];
    end
    pairs_4 <= pairs_3;
  end

  // Stage 5: squared distances in carry-save
  logic [16:0] distance_rows [6][2];
  logic [9:0]  pairs_5;

  always_ff @(posedge clk) begin
    rows_t rows;

    for (int j = 0; j < 6; j++) begin
      rows = square_rows(arc_error[j]);
      rows[5] = row_t'(radial_sq_rows_4[j/2][0]);
      rows[6] = row_t'(radial_sq_rows_4[j/2][1]);
      rows = compress(rows, 7, 4);
      distance_rows[j][0] <= rows[0][16:0];
      distance_rows[j][1] <= rows[1][16:0];
    end
    pairs_5 <= pairs_4;
  end

  // Stage 6: resolve the distances
  logic [16:0] distance [6];
  logic [9:0]  pairs_6;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      distance[j] <= distance_rows[j][0] + distance_rows[j][1];
    end
    pairs_6 <= pairs_5;
  end

  // Stage 7: best distance for each bit value
  logic [4:0] label [6];
  logic [1:0] pair_ring1;
  logic [3:0] pair_ring2;
  logic [3:0] pair_ring3;

  assign pair_ring1 = pairs_6[9:8];
  assign pair_ring2 = pairs_6[7:4];
  assign pair_ring3 = pairs_6[3:0];

  assign label[0] = ring1_label(pair_ring1);
  assign label[1] = ring1_label(pair_ring1 + 2'd1);
  assign label[2] = ring2_label(pair_ring2);
  assign label[3] = ring2_label((pair_ring2 == 4'd11) ? 4'd0 : pair_ring2 + 4'd1);
  assign label[4] = ring3_label(pair_ring3);
  assign label[5] = ring3_label(pair_ring3 + 4'd1);

  // wins[j][i]: candidate j is nearer than i, ties going to the lower index
  logic [5:0] wins [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      wins[j][j] = 1'b1;
      for (int i = 0; i < 6; i++) begin
        if (i < j) begin
          wins[i][j] = distance[i] <= distance[j];
          wins[j][i] = !wins[i][j];
        end
      end
    end
  end

  logic [16:0] best [5][2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      for (int v = 0; v < 2; v++) begin
        logic [5:0]  member;
        logic [16:0] nearest;

        for (int j = 0; j < 6; j++) begin
          member[j] = label[j][b] == v[0];
        end
        nearest = (member == 6'd0) ? 17'h1FFFF : 17'd0;
        for (int j = 0; j < 6; j++) begin
          if (member[j] && ((~member | wins[j]) == 6'h3F)) begin
            nearest = nearest | distance[j];
          end
        end
        best[b][v] <= nearest;
      end
    end
  end

  // Stage 8: distance differences and the recoded scale
  logic signed [17:0] gap [5];
  logic [20:0]        scale_digits;

  always_ff @(posedge clk) begin
    logic [23:0] recoded;

    for (int b = 0; b < 5; b++) begin
      gap[b] <= {1'b0, best[b][1]} - {1'b0, best[b][0]};
    end
    recoded = booth_recode({3'b000, scale_pipe[6]}, 14);
    scale_digits <= recoded[20:0];
  end

  // Stage 9: scaled differences in carry-save
  localparam row_t SCALE_OFFSET = -product_bias(18, 7);

  logic [30:0] scaled_rows [5][2];

  always_ff @(posedge clk) begin
    rows_t rows;

    for (int b = 0; b < 5; b++) begin
      rows = product_rows(24'(gap[b]), 24'(scale_digits), 1'b0, 18, 7);
      rows[8] = SCALE_OFFSET;
      rows = compress(rows, 9, 4);
      scaled_rows[b][0] <= rows[0][30:0];
      scaled_rows[b][1] <= rows[1][30:0];
    end
  end

  // Stage 10: resolve, shift and clip to +-31
  function automatic logic [5:0] clip(input logic signed [30:0] full);
    logic signed [10:0] scaled;

    scaled = full >>> 20;
    if (scaled > 11'sd31) begin
      return 6'd31;
    end else if (scaled < -11'sd31) begin
      return 6'h21;
    end
    return scaled[5:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      out_llr[6*b +: 6] <= clip(scaled_rows[b][0] + scaled_rows[b][1]);
    end
  end

endmodule
