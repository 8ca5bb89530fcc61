// Memory BIST controller running March C- on all 14 SRAMs at once.
// A rise of the TAP's request level starts a run: the SRAM fail flags are
// cleared, then the six March elements sweep addresses 0 to 255 one operation
// a cycle. The lane bus is registered at the controller and once more on the
// spine, and a slice under each lane adds a third register. After a drain long
// enough for the slowest compare to return, the fail flags are copied into the
// fail vector and done is set. The TAP reads done, busy and the fail vector
// from a copy that is loaded only when the TAP asks for it.

module teq_mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run_request,

  output logic        busy,
  output logic        done,
  output logic [13:0] fail,

  input  logic        status_request,
  output logic        status_acknowledge,
  output logic        status_done,
  output logic        status_busy,
  output logic [13:0] status_fail,

  output logic        top_bist_en,
  output logic        top_bist_write,
  output logic        top_bist_read,
  output logic        top_bist_data,
  output logic [7:0]  top_bist_addr,
  output logic        top_bist_clear,
  input  logic [1:0]  top_bist_fail,

  output logic [3:0]  lane_bist_en,
  output logic [3:0]  lane_bist_write,
  output logic [3:0]  lane_bist_read,
  output logic [3:0]  lane_bist_data,
  output logic [7:0]  lane_bist_addr [4],
  output logic [3:0]  lane_bist_clear,
  input  logic [2:0]  lane_bist_fail [4]
);

  // Cycles from the last operation to the copy of the fail flags. A lane's
  // last compare is back in lane_fail_near nine cycles after its operation
  // (three bus registers, the collar's port register, the SRAM and its read
  // register, the fail flag and two return registers), so 32 leaves room for
  // a deeper collar.
  localparam int DRAIN_CYCLES = 32;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  logic       request_seen;
  logic       request_before;
  logic       start;

  state_t     state;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic [5:0] drain_count;
  logic       last_address;
  logic       element_end;
  logic       op_write;
  logic       op_data;

  logic [11:0] lane_fail_near;

  logic       status_request_seen;
  logic       status_load;

  // Start on a rise of the request
  // The synchronizer keeps running through a core reset and the previous
  // value resets to 1, so a request that is held high across a core reset
  // does not start a run when the reset ends.
  teq_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (run_request),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_before <= 1'b1;
    end else begin
      request_before <= request_seen;
    end
  end

  assign start = request_seen & ~request_before & ~busy;

  // March C- elements
  //   0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0), 5 up (r0)
  always_comb begin
    op_write = 1'b0;
    op_data  = 1'b0;
    case (element)
      3'd0: begin
        op_write = 1'b1;
        op_data  = 1'b0;
      end
      3'd1, 3'd3: begin
        op_write = second_op;
        op_data  = second_op;
      end
      3'd2, 3'd4: begin
        op_write = second_op;
        op_data  = ~second_op;
      end
      default: begin
        op_write = 1'b0;
        op_data  = 1'b0;
      end
    endcase
  end

  assign last_address = (element == 3'd3 || element == 3'd4) ? (address == 8'd0) : (address == 8'd255);
  assign element_end  = last_address && (element == 3'd0 || element == 3'd5 || second_op);

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      second_op   <= 1'b0;
      address     <= '0;
      drain_count <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
            busy  <= 1'b1;
            done  <= 1'b0;
          end
        end
        CLEAR: begin
          state     <= MARCH;
          element   <= '0;
          second_op <= 1'b0;
          address   <= '0;
        end
        MARCH: begin
          if (element == 3'd0 || element == 3'd5) begin
            second_op <= 1'b0;
          end else begin
            second_op <= ~second_op;
          end
          if (element_end) begin
            second_op <= 1'b0;
            if (element == 3'd5) begin
              state       <= DRAIN;
              drain_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end else if (element == 3'd0 || element == 3'd5 || second_op) begin
            address <= (element == 3'd3 || element == 3'd4) ? address - 8'd1 : address + 8'd1;
          end
        end
        default: begin
          drain_count <= drain_count + 6'd1;
          if (drain_count == 6'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // Bus register at the controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_bist_en    <= 1'b0;
      top_bist_write <= 1'b0;
      top_bist_read  <= 1'b0;
      top_bist_data  <= 1'b0;
      top_bist_addr  <= '0;
      top_bist_clear <= 1'b0;
    end else begin
      top_bist_en    <= (state == CLEAR) || (state == MARCH) || (state == DRAIN);
      top_bist_write <= (state == MARCH) && op_write;
      top_bist_read  <= (state == MARCH) && !op_write;
      top_bist_data  <= op_data;
      top_bist_addr  <= address;
      top_bist_clear <= (state == CLEAR);
    end
  end

  // Spine register
  // One register drives the slices of all four lanes, which sit under the
  // lanes outside this unit.
  logic       spine_en;
  logic       spine_write;
  logic       spine_read;
  logic       spine_data;
  logic [7:0] spine_addr;
  logic       spine_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_en    <= 1'b0;
      spine_write <= 1'b0;
      spine_read  <= 1'b0;
      spine_clear <= 1'b0;
    end else begin
      spine_en    <= top_bist_en;
      spine_write <= top_bist_write;
      spine_read  <= top_bist_read;
      spine_clear <= top_bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    spine_data <= top_bist_data;
    spine_addr <= top_bist_addr;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_bist_en[lane]    = spine_en;
    assign lane_bist_write[lane] = spine_write;
    assign lane_bist_read[lane]  = spine_read;
    assign lane_bist_data[lane]  = spine_data;
    assign lane_bist_addr[lane]  = spine_addr;
    assign lane_bist_clear[lane] = spine_clear;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_fail_near[3*lane +: 3] <= '0;
      end else begin
        lane_fail_near[3*lane +: 3] <= lane_bist_fail[lane];
      end
    end
  end

  // Fail vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else if (state == DRAIN && drain_count == 6'(DRAIN_CYCLES - 1)) begin
      fail <= {top_bist_fail, lane_fail_near};
    end
  end

  // Status copy for the TAP
  // Each toggle of the TAP's status request loads the copy 2 to 3 clk cycles
  // after the tck edge that made it, and is returned on the acknowledge. The
  // TAP takes the copy at a later tck edge, once a returned toggle is through
  // its synchronizer, and toggles again at that edge. One toggle is in flight,
  // or two after a trst_n pulse shorter than two tck cycles, when the TAP
  // toggles and takes the copy at every edge; either way the copy is loaded
  // only after a tck edge at which the TAP toggles, and never at an edge where
  // it is taken. A core reset must not touch the copy while the TAP may be
  // taking it, so it has no reset and takes the cleared status at the next
  // toggle.
  teq_sync #(.WIDTH(1)) u_status_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_request),
    .q     (status_request_seen)
  );

  assign status_load = status_request_seen ^ status_acknowledge;

  always_ff @(posedge clk) begin
    status_acknowledge <= status_request_seen;
    if (status_load) begin
      status_done <= done;
      status_busy <= busy;
      status_fail <= fail;
    end
  end

endmodule
