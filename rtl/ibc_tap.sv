// Test access port
module ibc_tap
  import ibc_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        start_req,
  input  logic        start_ack,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [15:0] bist_fail_map
);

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

  // Hold the asynchronous reset off during scan shift. The chain through
  // these flops must shift whatever trst_n does.
  logic tap_rst_n;

  assign tap_rst_n = trst_n | (scan_en & test_mode);

  // Step controller state
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture, shift and update instruction
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge
  // IEEE 1149.1 changes the instruction in Update-IR and Test-Logic-Reset on
  // the falling edge of tck, half a cycle after the state is entered.
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Decode instruction
  logic select_idcode;
  logic select_ctrl;
  logic select_status;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_ctrl = instruction == IR_MBIST_CTRL;
  assign select_status = instruction == IR_MBIST_STATUS;

  // Synchronize acknowledge and done
  logic done_sync;
  logic ack_sync;
  logic [17:0] status;

  // Keep these synchronizers out of reset. A TAP reset must not make a done
  // that is already high look new.
  ibc_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(tck),
    .rst(1'b0),
    .d({start_ack, bist_done}),
    .q({ack_sync, done_sync})
  );

  // Capture and shift data registers
  logic [31:0] data_shift;
  logic load_start;

  assign load_start = (state == UPDATE_DR) & select_ctrl & data_shift[0];

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= IDCODE;
      end else if (select_status) begin
        data_shift[17:0] <= status;
      end else begin
        data_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else if (select_status) begin
        data_shift[17:0] <= {tdi, data_shift[17:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // Request start from clk
  // MBIST_CTRL's update stage acts on the falling edge in Update-DR, so the
  // request leaves at once when no handshake is in progress, even if tck then
  // stays low. A start loaded during a handshake waits in start_pending.
  logic start_pending;

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      start_pending <= 1'b0;
      start_req <= 1'b0;
    end else begin
      if (load_start & (start_req | ack_sync)) begin
        start_pending <= 1'b1;
      end else if (start_pending & !start_req & !ack_sync) begin
        start_pending <= 1'b0;
      end

      if ((load_start | start_pending) & !start_req & !ack_sync) begin
        start_req <= 1'b1;
      end else if (start_req & ack_sync) begin
        start_req <= 1'b0;
      end
    end
  end

  // Copy result when done rises
  // The copy is armed once done is seen low, or two cycles after the start
  // is acknowledged, because tck may stop for a whole run and never see done
  // low. The acknowledge and the fall of done leave clk on the same edge, so
  // two cycles cover the skew of their synchronizers.
  // After a TAP reset the copy is armed at the third tck edge whatever done
  // is. The synchronizer is out of reset and may hold a stale done for the
  // first two edges. The clk side clears a done that was high when the TAP
  // reset began with no run in progress, so a done seen from the third edge
  // on belongs to a run that ended after the reset began.
  logic armed;
  logic ack_wait;
  logic [1:0] ack_cycles;
  logic [2:0] settle;
  logic settled;
  logic arm_after_reset;

  assign settled = settle[1];
  assign arm_after_reset = settle[1] & !settle[2];

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      armed <= 1'b0;
      ack_wait <= 1'b0;
      ack_cycles <= '0;
      status <= '0;
    end else if (load_start) begin
      armed <= 1'b0;
      ack_wait <= 1'b1;
      ack_cycles <= '0;
      status <= '0;
    end else begin
      if (ack_wait & ack_sync & (ack_cycles != 2'd2)) begin
        ack_cycles <= ack_cycles + 2'd1;
      end

      if (armed & done_sync) begin
        armed <= 1'b0;
        ack_wait <= 1'b0;
        status <= {bist_fail_map, bist_pass, 1'b1};
      end else if (arm_after_reset | (settled & !done_sync)) begin
        armed <= 1'b1;
        ack_wait <= 1'b0;
      end else if (ack_wait & (ack_cycles == 2'd2)) begin
        armed <= 1'b1;
        ack_wait <= 1'b0;
      end
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);

      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= data_shift[0];
      end
    end
  end

endmodule
