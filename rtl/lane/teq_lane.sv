// Equalizer lane. Segment beats are stored in a two-bank sample buffer, the
// lane controller runs pass 1 and pass 2 of each frame through the datapath
// (feedforward filter and canceller, gain, CORDIC, demapper), and core-symbol
// LLRs leave through a skid FIFO. Returned a-priori LLRs go through the soft
// mapper into the statistics FIFO, where pass 2 picks them up.

module teq_lane
  import teq_lane_pkg::*;
#(
  parameter int FF_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seg_valid,
  input  logic [63:0] seg_data,
  input  logic        seg_header,
  input  logic        seg_last,
  output logic        seg_room,
  output logic        seg_slot,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [29:0] llr_data,
  output logic        llr_pass,
  output logic        llr_last,

  input  logic        apr_valid,
  input  logic [29:0] apr_data,
  input  logic        apr_last,    // not read, the lane counts its beats
  output logic        apr_room,

  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  input  logic [7:0]  bist_addr,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int TAG_W = 3;

  // Spare cell groups for metal-only changes, one for each point of the
  // flow's spare grid
  localparam int SPARE_GROUPS = 26;
  localparam logic [31:0] NEUTRAL_STAT = {12'd2048, 10'd0, 10'd0};

  // The CORDIC carries each symbol's LLR scale beside its tag
  localparam int CORDIC_TAG_W = TAG_W + 13;

  // From issue to the LLR FIFO write, plus three cycles for the FIFO's own
  // write, output load and credit return
  localparam int LLR_DEPTH = 2 + FFE_LATENCY + GAIN_LATENCY + CORDIC_LATENCY + DEMAP_LATENCY + 3;

  // The core reset has a late arrival budget, so the lane runs on a copy
  // registered here, one cycle behind rst_n. Only the port registers take
  // rst_n itself, so a beat in the first cycle after reset is kept.
  logic         lane_rst_n;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_header;
  logic         beat_last;
  logic         apr_in_valid;
  logic [29:0]  apr_in_llr;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      apr_in_valid <= 1'b0;
    end else begin
      beat_valid   <= seg_valid;
      apr_in_valid <= apr_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data   <= seg_data;
    beat_header <= seg_header;
    beat_last   <= seg_last;
    apr_in_llr  <= apr_data;
  end

  // Records and sample buffer
  logic         frame_start;
  logic [8:0]   frame_base;
  logic [1:0]   frame_record;
  logic         word_written;
  logic [1:0]   word_record;
  logic         word_last;
  logic         release_valid;
  logic [7:0]   release_words;
  logic [1:0]   bank_read;
  logic [7:0]   bank0_row;
  logic [7:0]   bank1_row;
  logic [127:0] bank0_rdata;
  logic [127:0] bank1_rdata;

  // Statistics
  logic         stats_word_ready;
  logic         stats_frame_done;
  logic         stats_read;
  logic [127:0] stats_rdata;

  // Commands
  logic         sym_valid;
  logic [1:0]   sym_pos;
  logic         sym_token;
  logic [TAG_W-1:0] sym_tag;
  logic         word_push;
  logic         word_zero;
  logic         word_bank;
  logic         stat_push;
  logic         stat_neutral;
  logic [1:0]   stat_slot;
  logic         filter_load;
  logic         demap_load;
  logic         header_bank;
  logic         stage_load;
  logic         stage_bank;
  logic         apr_first;
  logic         apr_final;

  // BIST
  logic         sram_bist_en;
  logic         sram_bist_write;
  logic         sram_bist_read;
  logic [7:0]   sram_bist_addr;
  logic         sram_bist_data;

  // Datapath
  logic [127:0] word;
  logic [31:0]  stat;
  logic [255:0] coef_filter;
  logic [255:0] coef_demap;
  logic [255:0] header_pair;
  logic [35:0]  next_radii;
  logic [35:0]  staged_radii;
  logic         radii_enable;
  logic         radii_clk;
  logic         filter_clk;
  logic         demap_clk;

  logic             ffe_valid;
  logic             ffe_token;
  logic [TAG_W-1:0] ffe_tag;
  logic [11:0]      ffe_yi;
  logic [11:0]      ffe_yq;
  logic             cancel_valid;
  logic [11:0]      cancel_ei;
  logic [11:0]      cancel_eq;
  logic [11:0]      cancel_var;
  logic             gain_valid;
  logic             gain_token;
  logic [TAG_W-1:0] gain_tag;
  logic [11:0]      gain_zi;
  logic [11:0]      gain_zq;
  logic [12:0]      gain_scale;
  logic             cordic_valid;
  logic             cordic_token;
  logic [TAG_W-1:0] cordic_tag;
  logic [12:0]      cordic_scale;
  logic [11:0]      cordic_r;
  logic [9:0]       cordic_phi;
  logic             demap_valid;
  logic [TAG_W-1:0] demap_tag;
  logic [29:0]      demap_llr;

  logic         soft_valid;
  logic [31:0]  soft_stat;
  logic         llr_pop;

  teq_mbist_collar u_mbist_collar (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .bist_en         (bist_en),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .sram_bist_en    (sram_bist_en),
    .sram_bist_write (sram_bist_write),
    .sram_bist_read  (sram_bist_read),
    .sram_bist_addr  (sram_bist_addr),
    .sram_bist_data  (sram_bist_data),
    .bank0_rdata     (bank0_rdata),
    .bank1_rdata     (bank1_rdata),
    .stats_rdata     (stats_rdata)
  );

  teq_sample_buffer u_sample_buffer (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .test_mode       (test_mode),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_header     (beat_header),
    .beat_last       (beat_last),
    .seg_room        (seg_room),
    .frame_start     (frame_start),
    .frame_base      (frame_base),
    .frame_record    (frame_record),
    .word_written    (word_written),
    .word_record     (word_record),
    .word_last       (word_last),
    .release_valid   (release_valid),
    .release_words   (release_words),
    .bank_read       (bank_read),
    .bank0_row       (bank0_row),
    .bank1_row       (bank1_row),
    .bank0_rdata     (bank0_rdata),
    .bank1_rdata     (bank1_rdata),
    .sram_bist_en    (sram_bist_en),
    .sram_bist_write (sram_bist_write),
    .sram_bist_read  (sram_bist_read),
    .sram_bist_addr  (sram_bist_addr),
    .sram_bist_data  (sram_bist_data)
  );

  teq_lane_ctrl #(
    .LLR_CREDITS (LLR_DEPTH)
  ) u_lane_ctrl (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .test_mode        (test_mode),
    .frame_start      (frame_start),
    .frame_base       (frame_base),
    .frame_record     (frame_record),
    .word_written     (word_written),
    .word_record      (word_record),
    .word_last        (word_last),
    .release_valid    (release_valid),
    .release_words    (release_words),
    .seg_slot         (seg_slot),
    .bank_read        (bank_read),
    .bank0_row        (bank0_row),
    .bank1_row        (bank1_row),
    .stats_word_ready (stats_word_ready),
    .stats_frame_done (stats_frame_done),
    .stats_read       (stats_read),
    .apr_valid        (apr_in_valid),
    .apr_first        (apr_first),
    .apr_final        (apr_final),
    .llr_pop          (llr_pop),
    .sym_valid        (sym_valid),
    .sym_pos          (sym_pos),
    .sym_token        (sym_token),
    .sym_tag          (sym_tag),
    .word_push        (word_push),
    .word_zero        (word_zero),
    .word_bank        (word_bank),
    .stat_push        (stat_push),
    .stat_neutral     (stat_neutral),
    .stat_slot        (stat_slot),
    .filter_load      (filter_load),
    .demap_load       (demap_load),
    .header_bank      (header_bank),
    .stage_load       (stage_load),
    .stage_bank       (stage_bank)
  );

  // Sample word and statistics entry for the datapath
  assign word = word_zero ? 128'd0 : (word_bank ? bank1_rdata : bank0_rdata);
  assign stat = stat_neutral ? NEUTRAL_STAT : stats_rdata[32*stat_slot +: 32];

  // Next-set registers. They change only in a pass preamble, long after the
  // previous pass's token has left the demapper.
  assign header_pair = header_bank ? {bank0_rdata, bank1_rdata} : {bank1_rdata, bank0_rdata};

  teq_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_load),
    .test_enable (test_mode),
    .gated_clk   (filter_clk)
  );

  teq_clock_gate u_demap_gate (
    .clk         (clk),
    .enable      (demap_load),
    .test_enable (test_mode),
    .gated_clk   (demap_clk)
  );

  always_ff @(posedge filter_clk) begin
    coef_filter <= header_pair;
  end

  always_ff @(posedge demap_clk) begin
    coef_demap <= header_pair;
  end

  // Filter set check
  // Both gates are open in test mode, so this check and the demapper set's
  // skip every edge in test mode and the first edge after it.
`ifndef SYNTHESIS
  logic         filter_test_mode_last;
  logic         filter_loaded;
  logic [255:0] filter_expected;

  always_ff @(posedge clk) begin
    filter_test_mode_last <= test_mode;
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n)
      filter_loaded <= 1'b0;
    else if (filter_load)
      filter_loaded <= 1'b1;
    filter_expected <= filter_load ? header_pair : coef_filter;
    if (filter_loaded && !test_mode && !filter_test_mode_last)
      filter_held: assert (coef_filter == filter_expected);
  end
`endif

  // Demapper set check
`ifndef SYNTHESIS
  logic         demap_test_mode_last;
  logic         demap_loaded;
  logic [255:0] demap_expected;

  always_ff @(posedge clk) begin
    demap_test_mode_last <= test_mode;
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n)
      demap_loaded <= 1'b0;
    else if (demap_load)
      demap_loaded <= 1'b1;
    demap_expected <= demap_load ? header_pair : coef_demap;
    if (demap_loaded && !test_mode && !demap_test_mode_last)
      demap_held: assert (coef_demap == demap_expected);
  end
`endif

  // Datapath
  teq_ffe #(
    .FF_TAPS (FF_TAPS),
    .TAG_W   (TAG_W)
  ) u_ffe (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_mode   (test_mode),
    .word_valid  (word_push),
    .word        (word),
    .sym_valid   (sym_valid),
    .sym_pos     (sym_pos),
    .sym_token   (sym_token),
    .sym_tag     (sym_tag),
    .coef_filter (coef_filter),
    .out_valid   (ffe_valid),
    .out_token   (ffe_token),
    .out_tag     (ffe_tag),
    .out_yi      (ffe_yi),
    .out_yq      (ffe_yq)
  );

  teq_canceller #(
    .TAG_W (TAG_W)
  ) u_canceller (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_mode   (test_mode),
    .stat_push   (stat_push),
    .stat        (stat),
    .sym_valid   (sym_valid),
    .sym_token   (sym_token),
    .coef_filter (coef_filter),
    .out_valid   (cancel_valid),
    .out_ei      (cancel_ei),
    .out_eq      (cancel_eq),
    .out_var     (cancel_var)
  );

  teq_gain #(
    .TAG_W (TAG_W)
  ) u_gain (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_mode   (test_mode),
    .in_valid    (ffe_valid),
    .in_token    (ffe_token),
    .in_tag      (ffe_tag),
    .in_yi       (ffe_yi),
    .in_yq       (ffe_yq),
    .in_ei       (cancel_ei),
    .in_eq       (cancel_eq),
    .in_var      (cancel_var),
    .coef_filter (coef_filter),
    .coef_demap  (coef_demap),
    .out_valid   (gain_valid),
    .out_token   (gain_token),
    .out_tag     (gain_tag),
    .out_zi      (gain_zi),
    .out_zq      (gain_zq),
    .out_scale   (gain_scale)
  );

  teq_cordic #(
    .TAG_W (CORDIC_TAG_W)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .in_valid  (gain_valid),
    .in_token  (gain_token),
    .in_tag    ({gain_scale, gain_tag}),
    .in_zi     (gain_zi),
    .in_zq     (gain_zq),
    .out_valid (cordic_valid),
    .out_token (cordic_token),
    .out_tag   ({cordic_scale, cordic_tag}),
    .out_r     (cordic_r),
    .out_phi   (cordic_phi)
  );

  teq_demapper #(
    .TAG_W (TAG_W)
  ) u_demapper (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .test_mode  (test_mode),
    .in_valid   (cordic_valid),
    .in_token   (cordic_token),
    .in_tag     (cordic_tag),
    .in_r       (cordic_r),
    .in_phi     (cordic_phi),
    .in_scale   (cordic_scale),
    .coef_demap (coef_demap),
    .out_valid  (demap_valid),
    .out_tag    (demap_tag),
    .out_llr    (demap_llr)
  );

  // The canceller's output must line up with the feedforward filter's
  always_ff @(posedge clk) begin
    if (lane_rst_n)
      assert (cancel_valid == ffe_valid);
  end

  // Only core symbols reach the LLR FIFO
  teq_llr_fifo #(
    .DEPTH (LLR_DEPTH)
  ) u_llr_fifo (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .test_mode (test_mode),
    .in_valid  (demap_valid & demap_tag[0]),
    .in_llr    (demap_llr),
    .in_pass   (demap_tag[1]),
    .in_last   (demap_tag[2]),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_pass  (llr_pass),
    .llr_last  (llr_last),
    .pop       (llr_pop)
  );

  // Soft mapper
  // Radii of the next a-priori frame. The soft mapper loads them with that
  // frame's first beat, which still reaches its radius stage after the last
  // beat of the frame before.
  assign staged_radii = stage_bank ? bank1_rdata[35:0] : bank0_rdata[35:0];
  assign radii_enable = stage_load;

  teq_clock_gate u_radii_gate (
    .clk         (clk),
    .enable      (radii_enable),
    .test_enable (test_mode),
    .gated_clk   (radii_clk)
  );

  always_ff @(posedge radii_clk) begin
    next_radii <= staged_radii;
  end

  // Next radii check
  // The gate is open in test mode, so the check skips every edge in test mode
  // and the first edge after it.
`ifndef SYNTHESIS
  logic        test_mode_last;
  logic        radii_loaded;
  logic [35:0] radii_expected;

  always_ff @(posedge clk) begin
    test_mode_last <= test_mode;
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n)
      radii_loaded <= 1'b0;
    else if (stage_load)
      radii_loaded <= 1'b1;
    radii_expected <= stage_load ? staged_radii : next_radii;
    if (radii_loaded && !test_mode && !test_mode_last)
      radii_held: assert (next_radii == radii_expected);
  end
`endif

  teq_soft_mapper u_soft_mapper (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .test_mode (test_mode),
    .set_load  (apr_in_valid & apr_first),
    .set_demap ({220'd0, next_radii}),
    .in_valid  (apr_in_valid),
    .in_llr    (apr_in_llr),
    .out_valid (soft_valid),
    .out_stat  (soft_stat)
  );

  teq_stats_fifo u_stats_fifo (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .test_mode       (test_mode),
    .apr_valid       (apr_in_valid),
    .apr_final       (apr_final),
    .space           (apr_room),
    .in_valid        (soft_valid),
    .in_stat         (soft_stat),
    .frame_done      (stats_frame_done),
    .read            (stats_read),
    .word_ready      (stats_word_ready),
    .rdata           (stats_rdata),
    .sram_bist_en    (sram_bist_en),
    .sram_bist_write (sram_bist_write),
    .sram_bist_read  (sram_bist_read),
    .sram_bist_addr  (sram_bist_addr),
    .sram_bist_data  (sram_bist_data)
  );

  // Spare cells
  for (genvar group = 0; group < SPARE_GROUPS; group++) begin : g_spare
    teq_spare_group u_group (
      .clk (clk)
    );
  end

  // Scan chains are stitched after synthesis. Until then each chain end is a
  // constant, and the AND keeps scan_out quiet outside shift.
  logic [15:0] chain_end;

  assign chain_end = 16'd0;
  assign scan_out  = chain_end & {16{scan_en}};

endmodule
