// IEEE 1149.1 TAP with IDCODE, BYPASS and the two memory BIST instructions.
// The controller, instruction, tdo_en and the BIST request are cleared by
// trst_n without a tck edge. MBIST_RUN's Update-DR sets the request level that
// the BIST controller watches for a rise. MBIST_RESULT captures a result
// register that is refreshed from the BIST controller's copy of its status over
// a toggle handshake, every three tck cycles, or at every tck edge while two
// toggles are in flight after a trst_n pulse shorter than two tck cycles. One
// synchronized bit decides each refresh, and the copy is still while it is
// taken.

module teq_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  output logic        bist_request,
  output logic        bist_status_request,
  input  logic        bist_status_acknowledge,
  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic [13:0] bist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1E71_0001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
  localparam logic [3:0] IR_MBIST_RESULT = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  tap_state_t  on_high;
  tap_state_t  on_low;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        acknowledge_seen;
  logic        request_sent;
  logic        result_done;
  logic        result_busy;
  logic [13:0] result_fail;
  logic        serial_out;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: on_high = TEST_LOGIC_RESET;
      RUN_TEST_IDLE:    on_high = SELECT_DR;
      SELECT_DR:        on_high = SELECT_IR;
      CAPTURE_DR:       on_high = EXIT1_DR;
      SHIFT_DR:         on_high = EXIT1_DR;
      EXIT1_DR:         on_high = UPDATE_DR;
      PAUSE_DR:         on_high = EXIT2_DR;
      EXIT2_DR:         on_high = UPDATE_DR;
      UPDATE_DR:        on_high = SELECT_DR;
      SELECT_IR:        on_high = TEST_LOGIC_RESET;
      CAPTURE_IR:       on_high = EXIT1_IR;
      SHIFT_IR:         on_high = EXIT1_IR;
      EXIT1_IR:         on_high = UPDATE_IR;
      PAUSE_IR:         on_high = EXIT2_IR;
      EXIT2_IR:         on_high = UPDATE_IR;
      default:          on_high = SELECT_DR;
    endcase

    case (state)
      TEST_LOGIC_RESET: on_low = RUN_TEST_IDLE;
      RUN_TEST_IDLE:    on_low = RUN_TEST_IDLE;
      SELECT_DR:        on_low = CAPTURE_DR;
      CAPTURE_DR:       on_low = SHIFT_DR;
      SHIFT_DR:         on_low = SHIFT_DR;
      EXIT1_DR:         on_low = PAUSE_DR;
      PAUSE_DR:         on_low = PAUSE_DR;
      EXIT2_DR:         on_low = SHIFT_DR;
      UPDATE_DR:        on_low = RUN_TEST_IDLE;
      SELECT_IR:        on_low = CAPTURE_IR;
      CAPTURE_IR:       on_low = SHIFT_IR;
      SHIFT_IR:         on_low = SHIFT_IR;
      EXIT1_IR:         on_low = PAUSE_IR;
      PAUSE_IR:         on_low = PAUSE_IR;
      EXIT2_IR:         on_low = SHIFT_IR;
      default:          on_low = RUN_TEST_IDLE;
    endcase

    if (tms) begin
      state_next = on_high;
    end else begin
      state_next = on_low;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IR_IDCODE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  // BIST status from the clk domain
  // The synchronizer has no reset because trst_n is asynchronous to tck.
  teq_sync #(.WIDTH(1)) u_status_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_status_acknowledge),
    .q     (acknowledge_seen)
  );

  // Result register
  // Each time the acknowledge matches the request, the controller has loaded
  // its copy after the tck edge of an earlier toggle and holds it until the
  // next toggle reaches it, 2 to 3 clk cycles after the edge that makes it, so
  // the copy is taken here and the request toggles again. The first match
  // after trst_n may answer a toggle from before the reset, so it only toggles.
  // A trst_n pulse shorter than two tck cycles can leave the acknowledge of a
  // toggle from before the pulse in the synchronizer, which then arrives as a
  // second match, and two toggles stay in flight until the next trst_n: the request
  // toggles and the copy is taken at every tck edge. Each copy is still loaded
  // only after a tck edge at which the request toggled and taken at the next,
  // so done, busy and the fail vector still come from one clk edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_status_request <= 1'b0;
      request_sent        <= 1'b0;
      result_done         <= 1'b0;
      result_busy         <= 1'b0;
      result_fail         <= '0;
    end else if (acknowledge_seen == bist_status_request) begin
      bist_status_request <= ~bist_status_request;
      request_sent        <= 1'b1;
      if (request_sent) begin
        result_done <= bist_done;
        result_busy <= bist_busy & ~bist_done;
        result_fail <= bist_done ? bist_fail : 14'd0;
      end
    end
  end

  // Data registers
  // IDCODE shifts 32 bits, MBIST_RESULT 16, MBIST_RUN and BYPASS one, all
  // entering at the top bit of their own length.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_RUN:    dr_shift <= {31'd0, bist_request};
        IR_MBIST_RESULT: dr_shift <= {16'd0, result_done, result_busy, result_fail};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_RESULT: dr_shift <= {16'd0, tdi, dr_shift[15:1]};
        default:         dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_RUN) begin
      bist_request <= dr_shift[0];
    end
  end

  // Test data out on the falling edge
  assign serial_out = (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= serial_out;
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
