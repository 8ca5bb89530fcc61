// LLR merger: four lane streams onto the 120-bit LLR port.
// Each lane feeds a two-entry slice under it, which gives the lane a registered
// ready. The port registers hold one beat with a field per lane and change only
// when the port is idle or the beat is taken, so a beat stays stable while
// llr_valid waits for llr_ready. Every lane with a symbol moves on a transfer.

module teq_llr_merger (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lane_rst_n,

  input  logic [3:0]   lane_valid,
  output logic [3:0]   lane_ready,
  input  logic [29:0]  lane_data [4],
  input  logic [3:0]   lane_pass,
  input  logic [3:0]   lane_last,

  output logic [119:0] llr_data,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [3:0]   llr_lane_valid,
  output logic [3:0]   llr_pass,
  output logic [3:0]   llr_last,
  output logic         llr_restart,

  output logic         restart_sent,
  output logic [2:0]   passes_sent
);

  logic        port_valid;
  logic        transfer;
  logic        load;
  logic [3:0]  slice_valid;
  logic [31:0] slice_head [4];
  logic        restart_owed;

  // No beat leaves at an edge where the merger is in reset
  assign llr_valid = port_valid & rst_n;
  assign transfer  = llr_valid & llr_ready;

  // llr_ready arrives late at the middle and fans out to every port and slice
  // register, so the reset stays out of load. At an edge inside reset those
  // registers are cleared or their contents are not used.
  assign load = llr_ready | ~port_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] entry [2];
    logic [1:0]  count;
    logic        filled;
    logic        push;
    logic [1:0]  count_load;
    logic [1:0]  count_hold;
    logic [31:0] lane_entry;
    logic [31:0] head_load;
    logic [31:0] head_hold;

    // Slice under the lane
    // Both next states are formed from registers and the lane, and load
    // picks one at the end.
    assign lane_entry = {lane_last[lane], lane_pass[lane], lane_data[lane]};
    assign push       = lane_valid[lane] & lane_ready[lane];
    assign count_hold = count + {1'b0, push};
    assign count_load = count + {1'b0, push} - {1'b0, filled};
    assign head_load  = (count == 2'd2) ? entry[1] : lane_entry;
    assign head_hold  = (count == 2'd0) ? lane_entry : entry[0];

    always_ff @(posedge clk) begin
      if (!lane_rst_n[lane]) begin
        count            <= 2'd0;
        filled           <= 1'b0;
        lane_ready[lane] <= 1'b0;
      end else if (load) begin
        count            <= count_load;
        filled           <= (count_load != 2'd0);
        lane_ready[lane] <= (count_load != 2'd2);
      end else begin
        count            <= count_hold;
        filled           <= (count_hold != 2'd0);
        lane_ready[lane] <= (count_hold != 2'd2);
      end
    end

    always_ff @(posedge clk) begin
      if (load && filled) begin
        entry[0] <= head_load;
      end else begin
        entry[0] <= head_hold;
      end
      if (push && (count == 2'd2 || (count == 2'd1 && !(load && filled)))) begin
        entry[1] <= lane_entry;
      end
    end

    assign slice_valid[lane] = filled;
    assign slice_head[lane]  = entry[0];

    // Port field under the lane's pins
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        llr_lane_valid[lane] <= 1'b0;
        llr_pass[lane]       <= 1'b0;
        llr_last[lane]       <= 1'b0;
      end else if (load) begin
        llr_lane_valid[lane] <= filled;
        llr_pass[lane]       <= filled & slice_head[lane][30];
        llr_last[lane]       <= filled & slice_head[lane][31];
      end
    end

    always_ff @(posedge clk) begin
      if (load && filled) begin
        llr_data[30*lane +: 30] <= slice_head[lane][29:0];
      end
    end
  end

  // Port valid and restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid   <= 1'b0;
      llr_restart  <= 1'b0;
      restart_owed <= 1'b1;
    end else if (load) begin
      port_valid  <= |slice_valid;
      llr_restart <= restart_owed & (|slice_valid);
      if (|slice_valid) begin
        restart_owed <= 1'b0;
      end
    end
  end

  // Counts for the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_sent <= 1'b0;
      passes_sent  <= '0;
    end else begin
      restart_sent <= transfer & llr_restart;
      passes_sent  <= transfer ? ({2'b00, llr_last[0]} + {2'b00, llr_last[1]} +
                                  {2'b00, llr_last[2]} + {2'b00, llr_last[3]}) : 3'd0;
    end
  end

endmodule
