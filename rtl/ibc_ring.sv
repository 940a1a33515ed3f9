// Register ring node
module ibc_ring
  import ibc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        ev_invalid,
  input  logic        ev_malformed,
  input  logic        ev_timeout,
  input  logic        bist_running,
  output logic        cfg_req_en,
  output logic        cfg_wr_en,
  output logic        cfg_timeout_en,
  output logic [15:0] cfg_timeout,
  output logic        cfg_valid
);

  // Name register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDR_CNT_INVALID = 8'h03;
  localparam logic [7:0] ADDR_CNT_MALFORMED = 8'h04;
  localparam logic [7:0] ADDR_CNT_TIMEOUT = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;

  // Synchronize ring reset
  logic ring_rst_n_sync;
  logic ring_rst;

  ibc_rst_sync u_ring_rst_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n_sync)
  );

  assign ring_rst = !ring_rst_n_sync;

  // Track header and data words
  logic       expect_data;
  logic       header_write;
  logic       header_match;
  logic [7:0] header_address;
  logic       frame_read;
  logic       frame_write;

  assign frame_read = ring_in_valid & expect_data & header_match & !header_write;
  assign frame_write = ring_in_valid & expect_data & header_match & header_write;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      expect_data <= 1'b0;
      header_write <= 1'b0;
      header_match <= 1'b0;
      header_address <= '0;
    end else if (ring_in_valid) begin
      expect_data <= !expect_data;

      if (!expect_data) begin
        header_write <= ring_in_data[15];
        header_match <= ring_in_data[14:8] == RING_NODE;
        header_address <= ring_in_data[7:0];
      end
    end
  end

  // Write control registers
  logic [2:0]  control;
  logic [15:0] timeout;
  logic [2:0]  clear_written;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control <= 3'b111;
      timeout <= TIMEOUT_DEFAULT;
    end else if (frame_write) begin
      if (header_address == ADDR_CTRL) begin
        control <= ring_in_data[2:0];
      end

      if (header_address == ADDR_TIMEOUT) begin
        timeout <= ring_in_data;
      end
    end
  end

  assign clear_written[0] = frame_write & (header_address == ADDR_CNT_INVALID);
  assign clear_written[1] = frame_write & (header_address == ADDR_CNT_MALFORMED);
  assign clear_written[2] = frame_write & (header_address == ADDR_CNT_TIMEOUT);

  // Synchronize core status
  logic core_in_reset;
  logic bist_running_sync;
  logic config_valid_sync;
  logic config_needed;

  ibc_sync #(
    .WIDTH(3)
  ) u_status_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d({cfg_valid, bist_running, rst}),
    .q({config_valid_sync, bist_running_sync, core_in_reset})
  );

  assign config_needed = !config_valid_sync;

  // Synchronize acknowledges
  // Keep these synchronizers out of the ring reset. A new transfer must wait
  // for the true acknowledge of one that the reset cut short.
  logic config_ack;
  logic config_ack_sync;
  logic snapshot_ack;
  logic snapshot_ack_sync;

  ibc_sync #(
    .WIDTH(2)
  ) u_ack_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d({snapshot_ack, config_ack}),
    .q({snapshot_ack_sync, config_ack_sync})
  );

  // Send configuration to clk
  logic        config_req;
  logic        send_pending;
  logic [2:0]  clear_pending;
  logic        config_latch;
  logic [21:0] config_hold;
  logic        config_written;

  assign config_latch = send_pending & !config_req & !config_ack_sync;
  assign config_written = frame_write & (header_address >= ADDR_CTRL) & (header_address <= ADDR_CNT_TIMEOUT);

  // Keep config_hold out of reset, because the clk side may be loading it
  // when a ring reset arrives
  always_ff @(posedge ring_clk) begin
    if (config_latch) begin
      config_hold <= {clear_pending, control, timeout};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      send_pending <= 1'b1;
      clear_pending <= '0;
      config_req <= 1'b0;
    end else begin
      send_pending <= (send_pending & !config_latch) | config_written | config_needed;
      clear_pending <= (clear_pending & {3{!config_latch}}) | clear_written;

      if (config_latch) begin
        config_req <= 1'b1;
      end else if (config_req & config_ack_sync) begin
        config_req <= 1'b0;
      end
    end
  end

  // Fetch counter snapshots
  logic        snapshot_req;
  logic [47:0] snapshot;
  logic [15:0] count_invalid;
  logic [15:0] count_malformed;
  logic [15:0] count_timeout;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_req <= 1'b0;
      count_invalid <= '0;
      count_malformed <= '0;
      count_timeout <= '0;
    end else if (!snapshot_req & !snapshot_ack_sync) begin
      snapshot_req <= 1'b1;
    end else if (snapshot_req & snapshot_ack_sync) begin
      snapshot_req <= 1'b0;
      count_invalid <= snapshot[15:0];
      count_malformed <= snapshot[31:16];
      count_timeout <= snapshot[47:32];
    end
  end

  // Select read value
  logic [15:0] read_value;

  always_comb begin
    case (header_address)
      ADDR_ID:            read_value = RING_ID;
      ADDR_CTRL:          read_value = {13'd0, control};
      ADDR_TIMEOUT:       read_value = timeout;
      ADDR_CNT_INVALID:   read_value = count_invalid;
      ADDR_CNT_MALFORMED: read_value = count_malformed;
      ADDR_CNT_TIMEOUT:   read_value = count_timeout;
      ADDR_STATUS:        read_value = {14'd0, bist_running_sync, core_in_reset};
      default:            read_value = '0;
    endcase
  end

  // Forward every word one cycle later
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= frame_read ? read_value : ring_in_data;
  end

  // Synchronize requests
  // Keep these synchronizers out of the core reset, so that a request still
  // high across the reset is seen as it is
  logic config_req_sync;
  logic snapshot_req_sync;
  logic config_load;
  logic snapshot_take;
  logic snapshot_armed;

  ibc_sync #(
    .WIDTH(2)
  ) u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d({snapshot_req, config_req}),
    .q({snapshot_req_sync, config_req_sync})
  );

  assign config_load = config_req_sync & !config_ack;

  // Take a snapshot only on a request seen low since the core reset. A
  // request that spans the reset may already be copying the snapshot.
  assign snapshot_take = snapshot_req_sync & !snapshot_ack & snapshot_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack <= 1'b0;
      snapshot_ack <= 1'b0;
      snapshot_armed <= 1'b0;
    end else begin
      config_ack <= config_req_sync;
      snapshot_ack <= snapshot_req_sync;

      if (!snapshot_req_sync) begin
        snapshot_armed <= 1'b1;
      end
    end
  end

  // Load core configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_req_en <= 1'b0;
      cfg_wr_en <= 1'b0;
      cfg_timeout_en <= 1'b0;
      cfg_timeout <= TIMEOUT_DEFAULT;
    end else if (config_load) begin
      cfg_valid <= 1'b1;
      cfg_req_en <= config_hold[16];
      cfg_wr_en <= config_hold[17];
      cfg_timeout_en <= config_hold[18];
      cfg_timeout <= config_hold[15:0];
    end
  end

  // Take counter clears with the configuration
  logic [2:0] counter_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_clear <= '0;
    end else begin
      counter_clear <= config_load ? config_hold[21:19] : 3'b000;
    end
  end

  // Count core events
  logic [15:0] counter_invalid;
  logic [15:0] counter_malformed;
  logic [15:0] counter_timeout;

  ibc_ring_counter u_counter_invalid (
    .clk(clk),
    .rst(rst),
    .clear(counter_clear[0]),
    .event_pulse(ev_invalid),
    .count(counter_invalid)
  );

  ibc_ring_counter u_counter_malformed (
    .clk(clk),
    .rst(rst),
    .clear(counter_clear[1]),
    .event_pulse(ev_malformed),
    .count(counter_malformed)
  );

  ibc_ring_counter u_counter_timeout (
    .clk(clk),
    .rst(rst),
    .clear(counter_clear[2]),
    .event_pulse(ev_timeout),
    .count(counter_timeout)
  );

  // Capture counter snapshot
  // Keep the snapshot out of the core reset, because the ring side may be
  // copying it when the reset arrives
  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snapshot <= {counter_timeout, counter_malformed, counter_invalid};
    end
  end

endmodule
