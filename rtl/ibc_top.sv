// Greybull-IBC top level
module ibc_top
  import ibc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [63:0]            req_data,

  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [255:0]           wr_data,

  output logic                   smp_valid,
  input  logic                   smp_ready,
  output logic [479:0]           smp_data,
  output logic [7:0]             smp_tag,
  output logic                   smp_last,
  output logic                   smp_err,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  output logic                   tdo_en,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // core reset
  logic core_rst_n;
  logic rst;

  ibc_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign rst = !core_rst_n;

  // configuration and events
  logic cfg_req_en;
  logic cfg_wr_en;
  logic cfg_timeout_en;
  logic [15:0] cfg_timeout;
  logic cfg_valid;
  logic ev_invalid;
  logic ev_malformed;
  logic ev_timeout;

  // unit status
  logic tracker_busy;
  logic xbar_busy;
  logic any_busy;
  logic bist_hold;
  logic bist_active;
  logic bist_clear;

  assign any_busy = tracker_busy | xbar_busy;

  // Top clock gate
  // The enable comes from registers only, because the gate's clock pin sits near the root and leaves no
  // time for a path from the request and write ports. The front end and the write distributor run on the
  // free clock instead, so a transfer offered while the gate is closed is still taken on its first edge,
  // and the wake register opens the gate for the tracker from the next cycle on.
  logic clock_enable;
  logic gated_clk;
  logic [3:0] ready_inputs;
  logic [3:0] ready_inputs_seen;
  logic ready_inputs_changed;
  logic wake;

  // Open the gate for a cycle whenever the configuration or the BIST hold changes, so that req_ready
  // and wr_ready follow them while no traffic runs the clock.
  assign ready_inputs = {cfg_valid, cfg_req_en, cfg_wr_en, bist_hold};
  assign ready_inputs_changed = ready_inputs != ready_inputs_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_inputs_seen <= '0;
    end else begin
      ready_inputs_seen <= ready_inputs;
    end
  end

  assign clock_enable = rst
                      | bist_hold
                      | bist_active
                      | bist_clear
                      | ready_inputs_changed
                      | ev_invalid
                      | ev_malformed
                      | ev_timeout
                      | wake
                      | any_busy;

  ibc_icg u_icg (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Partition wake, one cycle ahead of any command or write
  always_ff @(posedge clk) begin
    if (rst) begin
      wake <= 1'b0;
    end else begin
      wake <= req_valid | wr_valid | any_busy;
    end
  end

  // front end to tracker
  logic win_valid;
  logic win_fetch;
  logic [7:0] win_need;
  logic [63:0] win_addr;
  logic [31:0] win_row_hot;
  logic [63:0] win_col_hot;
  logic [7:0] win_touch;
  logic [3:0] win_xlo;
  logic [3:0] win_ylo;
  logic win_mask;
  logic [7:0] win_tag;
  logic win_last;
  logic win_claim;
  logic win_region;
  logic [2:0] win_region_id;
  logic win_region_set;
  logic win_advance;
  logic claim_load;
  logic [5:0] claim_tx;
  logic [4:0] claim_ty;
  logic [3:0] claim_width;
  logic [3:0] claim_height;
  logic front_busy;

  // write distributor to tracker
  logic [1:0] write_waiting;
  logic [11:0] waiting_tx;
  logic [9:0] waiting_ty;
  logic clear_valid;
  logic window_held;
  logic [5:0] clear_tx;
  logic [4:0] clear_ty;
  logic write_busy;

  // tracker to crossbar
  logic iss_valid;
  logic [7:0] iss_bank;
  logic [63:0] iss_addr;
  logic [3:0] iss_xlo;
  logic [3:0] iss_ylo;
  logic iss_mask;
  logic iss_err;
  logic [7:0] iss_tag;
  logic iss_last;
  logic out_credit;

  // write bus
  logic [7:0] wbus_valid;
  logic [7:0] wbus_addr;
  logic [239:0] wbus_data;

  // bank ports
  logic [7:0] cmd_valid;
  logic [63:0] cmd_addr;
  logic [31:0] cmd_rot;
  logic [1919:0] tile_data;
  logic [7:0] wb_valid;
  logic [63:0] wb_addr;
  logic [1919:0] wb_data;
  logic [7:0] wb_credit;

  // BIST broadcast and results
  logic bist_en;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_cmp;
  logic bist_clr;
  logic [15:0] bist_fail;
  logic bist_start_req;
  logic bist_start_ack;
  logic bist_done;
  logic bist_pass;
  logic [15:0] bist_fail_map;

  // request front end
  ibc_front u_front (
    .clk            (clk),
    .rst            (rst),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .cfg_req_en     (cfg_req_en),
    .cfg_valid      (cfg_valid),
    .bist_hold      (bist_hold),
    .win_valid      (win_valid),
    .win_fetch      (win_fetch),
    .win_need       (win_need),
    .win_addr       (win_addr),
    .win_row_hot    (win_row_hot),
    .win_col_hot    (win_col_hot),
    .win_touch      (win_touch),
    .win_xlo        (win_xlo),
    .win_ylo        (win_ylo),
    .win_mask       (win_mask),
    .win_tag        (win_tag),
    .win_last       (win_last),
    .win_claim      (win_claim),
    .win_region     (win_region),
    .win_region_id  (win_region_id),
    .win_region_set (win_region_set),
    .win_advance    (win_advance),
    .claim_load     (claim_load),
    .claim_tx       (claim_tx),
    .claim_ty       (claim_ty),
    .claim_width    (claim_width),
    .claim_height   (claim_height),
    .ev_malformed   (ev_malformed),
    .front_busy     (front_busy)
  );

  // validity and hazard tracker
  ibc_tracker u_tracker (
    .clk            (gated_clk),
    .rst            (rst),
    .win_valid      (win_valid),
    .win_fetch      (win_fetch),
    .win_need       (win_need),
    .win_addr       (win_addr),
    .win_row_hot    (win_row_hot),
    .win_col_hot    (win_col_hot),
    .win_touch      (win_touch),
    .win_xlo        (win_xlo),
    .win_ylo        (win_ylo),
    .win_mask       (win_mask),
    .win_tag        (win_tag),
    .win_last       (win_last),
    .win_claim      (win_claim),
    .win_region     (win_region),
    .win_region_id  (win_region_id),
    .win_region_set (win_region_set),
    .win_advance    (win_advance),
    .claim_load     (claim_load),
    .claim_tx       (claim_tx),
    .claim_ty       (claim_ty),
    .claim_width    (claim_width),
    .claim_height   (claim_height),
    .write_waiting  (write_waiting),
    .waiting_tx     (waiting_tx),
    .waiting_ty     (waiting_ty),
    .clear_valid    (clear_valid),
    .clear_tx       (clear_tx),
    .clear_ty       (clear_ty),
    .out_credit     (out_credit),
    .cfg_timeout_en (cfg_timeout_en),
    .cfg_timeout    (cfg_timeout),
    .bist_clear     (bist_clear),
    .iss_valid      (iss_valid),
    .iss_bank       (iss_bank),
    .iss_addr       (iss_addr),
    .iss_xlo        (iss_xlo),
    .iss_ylo        (iss_ylo),
    .iss_mask       (iss_mask),
    .iss_err        (iss_err),
    .iss_tag        (iss_tag),
    .iss_last       (iss_last),
    .ev_invalid     (ev_invalid),
    .ev_timeout     (ev_timeout),
    .window_held    (window_held),
    .front_busy     (front_busy),
    .write_busy     (write_busy),
    .busy           (tracker_busy)
  );

  // write distributor
  ibc_wdist u_wdist (
    .clk           (clk),
    .rst           (rst),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .cfg_wr_en     (cfg_wr_en),
    .cfg_valid     (cfg_valid),
    .bist_hold     (bist_hold),
    .window_held   (window_held),
    .wb_credit     (wb_credit),
    .wbus_valid    (wbus_valid),
    .wbus_addr     (wbus_addr),
    .wbus_data     (wbus_data),
    .clear_valid   (clear_valid),
    .clear_tx      (clear_tx),
    .clear_ty      (clear_ty),
    .write_waiting (write_waiting),
    .waiting_tx    (waiting_tx),
    .waiting_ty    (waiting_ty),
    .write_busy    (write_busy)
  );

  // rotate-and-align crossbar
  ibc_xbar u_xbar (
    .clk        (gated_clk),
    .rst        (rst),
    .iss_valid  (iss_valid),
    .iss_bank   (iss_bank),
    .iss_addr   (iss_addr),
    .iss_xlo    (iss_xlo),
    .iss_ylo    (iss_ylo),
    .iss_mask   (iss_mask),
    .iss_err    (iss_err),
    .iss_tag    (iss_tag),
    .iss_last   (iss_last),
    .wbus_valid (wbus_valid),
    .wbus_addr  (wbus_addr),
    .wbus_data  (wbus_data),
    .cmd_valid  (cmd_valid),
    .cmd_addr   (cmd_addr),
    .cmd_rot    (cmd_rot),
    .wb_valid   (wb_valid),
    .wb_addr    (wb_addr),
    .wb_data    (wb_data),
    .tile_data  (tile_data),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_tag    (smp_tag),
    .smp_last   (smp_last),
    .smp_err    (smp_err),
    .smp_ready  (smp_ready),
    .out_credit (out_credit),
    .busy       (xbar_busy)
  );

  // register ring node
  ibc_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .ev_invalid     (ev_invalid),
    .ev_malformed   (ev_malformed),
    .ev_timeout     (ev_timeout),
    .bist_running   (bist_active),
    .cfg_req_en     (cfg_req_en),
    .cfg_wr_en      (cfg_wr_en),
    .cfg_timeout_en (cfg_timeout_en),
    .cfg_timeout    (cfg_timeout),
    .cfg_valid      (cfg_valid)
  );

  // test access port
  ibc_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .start_req     (bist_start_req),
    .start_ack     (bist_start_ack),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .bist_fail_map (bist_fail_map)
  );

  // memory BIST controller
  ibc_mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .trst_n      (trst_n),
    .start_req   (bist_start_req),
    .start_ack   (bist_start_ack),
    .core_idle   (!any_busy),
    .bist_hold   (bist_hold),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_clr    (bist_clr),
    .bist_fail   (bist_fail),
    .done        (bist_done),
    .pass        (bist_pass),
    .fail_map    (bist_fail_map)
  );

  // Bank partitions, north row 0 to 3 and south row 4 to 7
  ibc_bank u_bank0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wake      (wake),
    .cmd_valid (cmd_valid[0]),
    .cmd_addr  (cmd_addr[7:0]),
    .cmd_rot   (cmd_rot[3:0]),
    .tile_data (tile_data[239:0]),
    .wb_valid  (wb_valid[0]),
    .wb_addr   (wb_addr[7:0]),
    .wb_data   (wb_data[239:0]),
    .wb_credit (wb_credit[0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[1:0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out  (scan_out[0*BANK_CHAINS +: BANK_CHAINS])
  );

  ibc_bank u_bank1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wake      (wake),
    .cmd_valid (cmd_valid[1]),
    .cmd_addr  (cmd_addr[15:8]),
    .cmd_rot   (cmd_rot[7:4]),
    .tile_data (tile_data[479:240]),
    .wb_valid  (wb_valid[1]),
    .wb_addr   (wb_addr[15:8]),
    .wb_data   (wb_data[479:240]),
    .wb_credit (wb_credit[1]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[3:2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out  (scan_out[1*BANK_CHAINS +: BANK_CHAINS])
  );

  ibc_bank u_bank2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wake      (wake),
    .cmd_valid (cmd_valid[2]),
    .cmd_addr  (cmd_addr[23:16]),
    .cmd_rot   (cmd_rot[11:8]),
    .tile_data (tile_data[719:480]),
    .wb_valid  (wb_valid[2]),
    .wb_addr   (wb_addr[23:16]),
    .wb_data   (wb_data[719:480]),
    .wb_credit (wb_credit[2]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[5:4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out  (scan_out[2*BANK_CHAINS +: BANK_CHAINS])
  );

  ibc_bank u_bank3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wake      (wake),
    .cmd_valid (cmd_valid[3]),
    .cmd_addr  (cmd_addr[31:24]),
    .cmd_rot   (cmd_rot[15:12]),
    .tile_data (tile_data[959:720]),
    .wb_valid  (wb_valid[3]),
    .wb_addr   (wb_addr[31:24]),
    .wb_data   (wb_data[959:720]),
    .wb_credit (wb_credit[3]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[7:6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out  (scan_out[3*BANK_CHAINS +: BANK_CHAINS])
  );

  ibc_bank u_bank4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wake      (wake),
    .cmd_valid (cmd_valid[4]),
    .cmd_addr  (cmd_addr[39:32]),
    .cmd_rot   (cmd_rot[19:16]),
    .tile_data (tile_data[1199:960]),
    .wb_valid  (wb_valid[4]),
    .wb_addr   (wb_addr[39:32]),
    .wb_data   (wb_data[1199:960]),
    .wb_credit (wb_credit[4]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[9:8]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[4*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out  (scan_out[4*BANK_CHAINS +: BANK_CHAINS])
  );

  ibc_bank u_bank5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wake      (wake),
    .cmd_valid (cmd_valid[5]),
    .cmd_addr  (cmd_addr[47:40]),
    .cmd_rot   (cmd_rot[23:20]),
    .tile_data (tile_data[1439:1200]),
    .wb_valid  (wb_valid[5]),
    .wb_addr   (wb_addr[47:40]),
    .wb_data   (wb_data[1439:1200]),
    .wb_credit (wb_credit[5]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[11:10]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out  (scan_out[5*BANK_CHAINS +: BANK_CHAINS])
  );

  ibc_bank u_bank6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wake      (wake),
    .cmd_valid (cmd_valid[6]),
    .cmd_addr  (cmd_addr[55:48]),
    .cmd_rot   (cmd_rot[27:24]),
    .tile_data (tile_data[1679:1440]),
    .wb_valid  (wb_valid[6]),
    .wb_addr   (wb_addr[55:48]),
    .wb_data   (wb_data[1679:1440]),
    .wb_credit (wb_credit[6]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[13:12]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[6*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out  (scan_out[6*BANK_CHAINS +: BANK_CHAINS])
  );

  ibc_bank u_bank7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wake      (wake),
    .cmd_valid (cmd_valid[7]),
    .cmd_addr  (cmd_addr[63:56]),
    .cmd_rot   (cmd_rot[31:28]),
    .tile_data (tile_data[1919:1680]),
    .wb_valid  (wb_valid[7]),
    .wb_addr   (wb_addr[63:56]),
    .wb_data   (wb_data[1919:1680]),
    .wb_credit (wb_credit[7]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[15:14]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out  (scan_out[7*BANK_CHAINS +: BANK_CHAINS])
  );

  // Scan chains of the top are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_CHAINS] = '0;

endmodule
