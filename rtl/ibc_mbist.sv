// Memory BIST controller
module ibc_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        trst_n,
  input  logic        start_req,
  output logic        start_ack,
  input  logic        core_idle,
  output logic        bist_hold,
  output logic        bist_active,
  output logic        bist_clear,
  output logic        bist_en,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_clr,
  input  logic [15:0] bist_fail,
  output logic        done,
  output logic        pass,
  output logic [15:0] fail_map
);

  // Let ready fall and busy follow before core_idle is trusted
  localparam int SETTLE_CYCLES = 4;

  // Open the bank clock gates before the first operation
  localparam int SETUP_CYCLES = 4;

  // Take the fail map 8 cycles after the last operation leaves. A bank needs
  // up to 6, and the top may add one register on the broadcast and one on
  // bist_fail.
  localparam int DRAIN_CYCLES = 9;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    WAIT_IDLE,
    SETUP,
    MARCH,
    DRAIN,
    FINISH
  } bist_state_t;

  // Accept start requests
  logic request_sync;
  logic request_new;
  logic armed;
  logic start;
  bist_state_t state;

  // Keep this synchronizer out of the core reset. A request still high
  // across the reset must not look new.
  ibc_sync u_start_sync (
    .clk(clk),
    .rst(1'b0),
    .d(start_req),
    .q(request_sync)
  );

  assign request_new = request_sync & !start_ack;
  assign start = request_new & armed & (state == IDLE);

  // Acknowledge in reset too, so that a start loaded then completes its
  // handshake and is not run. A request runs only if it was seen low since
  // the reset.
  always_ff @(posedge clk) begin
    start_ack <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // See the TAP reset
  logic tap_reset;

  ibc_sync u_tap_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d(!trst_n),
    .q(tap_reset)
  );

  // Find the start of a TAP reset
  logic tap_reset_seen;
  logic tap_reset_start;

  always_ff @(posedge clk) begin
    tap_reset_seen <= tap_reset;
  end

  assign tap_reset_start = tap_reset & !tap_reset_seen;

  // Decode March C- element
  // Elements are 0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1),
  // 4 down (r1 w0) and 5 up (r0).
  logic [2:0] element;
  logic       operation;
  logic [7:0] word;
  logic [3:0] count;
  logic       last_operation;
  logic       march_read;
  logic       march_data;
  logic       march_down;

  assign last_operation = (element == 3'd0) | (element == 3'd5) | operation;
  assign march_read = (element != 3'd0) & !operation;
  assign march_down = (element == 3'd3) | (element == 3'd4);

  always_comb begin
    case (element)
      3'd1:    march_data = operation;
      3'd2:    march_data = !operation;
      3'd3:    march_data = operation;
      3'd4:    march_data = !operation;
      default: march_data = 1'b0;
    endcase
  end

  // Step through the run
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      element <= '0;
      operation <= 1'b0;
      word <= '0;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
            count <= '0;
          end
        end

        SETTLE: begin
          count <= count + 4'd1;

          if (count == 4'(SETTLE_CYCLES - 1)) begin
            state <= WAIT_IDLE;
          end
        end

        WAIT_IDLE: begin
          if (core_idle) begin
            state <= SETUP;
            count <= '0;
          end
        end

        SETUP: begin
          count <= count + 4'd1;

          if (count == 4'(SETUP_CYCLES - 1)) begin
            state <= MARCH;
            element <= '0;
            operation <= 1'b0;
            word <= '0;
          end
        end

        MARCH: begin
          if (last_operation) begin
            operation <= 1'b0;
            word <= word + 8'd1;

            if (word == 8'hFF) begin
              element <= element + 3'd1;

              if (element == 3'd5) begin
                state <= DRAIN;
                count <= '0;
              end
            end
          end else begin
            operation <= 1'b1;
          end
        end

        DRAIN: begin
          count <= count + 4'd1;

          if (count == 4'(DRAIN_CYCLES - 1)) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drive bank commands
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_en <= 1'b0;
      bist_ce <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clr <= 1'b0;
    end else begin
      bist_en <= (state == SETUP) | (state == MARCH) | (state == DRAIN);
      bist_ce <= state == MARCH;
      bist_cmp <= (state == MARCH) & march_read;
      bist_clr <= (state == SETUP) & (count == 4'(SETUP_CYCLES - 1));
    end
  end

  always_ff @(posedge clk) begin
    bist_we <= !march_read;
    bist_addr <= march_down ? ~word : word;
    bist_data <= march_data;
  end

  // Hold and clear traffic
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_hold <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_hold <= start | ((state != IDLE) & (state != FINISH));
      bist_clear <= (state == DRAIN) & (count == 4'(DRAIN_CYCLES - 1));
    end
  end

  assign bist_active = bist_hold;

  // Sample sticky fail bits
  logic [15:0] fail_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_seen <= '0;
    end else if (state == DRAIN) begin
      fail_seen <= bist_fail;
    end
  end

  // Report result
  // A core reset alone keeps the result of a run that has ended, because
  // the TAP may copy it only after tck restarts. Both resets together, as at
  // power-up, clear it. Every new request clears done, run or not.
  // A TAP reset that starts with no run in progress clears done, so that the
  // TAP can take any done it sees after the reset as the result of a run
  // that ended after the reset began.
  always_ff @(posedge clk) begin
    if (rst & tap_reset) begin
      done <= 1'b0;
      pass <= 1'b0;
      fail_map <= '0;
    end else if (!rst & (state == FINISH)) begin
      done <= 1'b1;
      pass <= fail_seen == '0;
      fail_map <= fail_seen;
    end else if (request_new | (tap_reset_start & (state == IDLE))) begin
      done <= 1'b0;
    end
  end

endmodule
