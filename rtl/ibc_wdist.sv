// Write distributor
module ibc_wdist
  import ibc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 wr_valid,
  output logic                 wr_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WORD_BITS-1:0] wr_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                 cfg_wr_en,
  input  logic                 cfg_valid,
  input  logic                 bist_hold,
  input  logic                 window_held,

  input  logic [BANKS-1:0]     wb_credit,

  output logic [BANKS-1:0]     wbus_valid,
  output logic [7:0]           wbus_addr,
  output logic [TILE_BITS-1:0] wbus_data,

  output logic                 clear_valid,
  output logic [5:0]           clear_tx,
  output logic [4:0]           clear_ty,
  output logic [1:0]           write_waiting,
  output logic [11:0]          waiting_tx,
  output logic [9:0]           waiting_ty,

  output logic                 write_busy
);

  localparam int SKID_DEPTH = 2;
  localparam int CREDIT_BITS = $clog2(WB_DEPTH + 1);

  typedef struct packed {
    logic [4:0] ty;
    logic [5:0] tx;
    logic [TILE_BITS-1:0] data;
  } write_t;

  write_t incoming;
  write_t entry [SKID_DEPTH];
  logic [1:0] count;
  logic [1:0] count_next;
  logic push;
  logic pop;
  logic [2:0] bank;
  logic [BANKS-1:0] bank_hot;

  logic [CREDIT_BITS-1:0] credits [BANKS];
  logic [BANKS-1:0] credit_ok;
  logic [BANKS-1:0] credit_full;
  logic [BANKS-1:0] taken;

  // unpack the write word
  assign incoming.ty = wr_data[250:246];
  assign incoming.tx = wr_data[245:240];
  assign incoming.data = wr_data[TILE_BITS-1:0];

  // check the credit of the head write bank
  assign bank = {entry[0].ty[0], entry[0].tx[1:0]};
  assign bank_hot = 8'd1 << bank;
  assign pop = count != 2'd0 && credit_ok[bank];
  assign taken = pop ? bank_hot : '0;

  // Take writes while the enables allow. During the BIST hold a window that
  // waits on a pending tile still needs its write, so the channel stays open
  // until that window has been issued.
  logic ready_allowed;

  assign ready_allowed = cfg_wr_en && cfg_valid && (!bist_hold || window_held);

  // queue the writes
  assign push = wr_valid && wr_ready;
  assign count_next = count - {1'b0, pop} + {1'b0, push};

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (push && 2'(i) == count - {1'b0, pop}) begin
        entry[i] <= incoming;
      end else if (pop && i + 1 < SKID_DEPTH) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      wr_ready <= 1'b0;
    end else begin
      count <= count_next;
      wr_ready <= count_next < 2'(SKID_DEPTH) && ready_allowed;
    end
  end

  // Count the free entries of each bank write buffer. Compute the nonzero flag a cycle ahead so that
  // the head write reads a flop.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        credits[b] <= CREDIT_BITS'(WB_DEPTH);
        credit_ok[b] <= 1'b1;
      end else begin
        credits[b] <= credits[b] - CREDIT_BITS'(taken[b]) + CREDIT_BITS'(wb_credit[b]);
        if (wb_credit[b]) begin
          credit_ok[b] <= 1'b1;
        end else if (taken[b]) begin
          credit_ok[b] <= credits[b] >= CREDIT_BITS'(2);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_full[b] = credits[b] == CREDIT_BITS'(WB_DEPTH);
    end
  end

  // drive the write bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      wbus_valid <= '0;
    end else begin
      wbus_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      wbus_addr <= {entry[0].ty[4:1], entry[0].tx[5:2]};
      wbus_data <= entry[0].data;
    end
  end

  // clear the scoreboard on the edge the write leaves
  assign clear_valid = pop;
  assign clear_tx = entry[0].tx;
  assign clear_ty = entry[0].ty;
  assign write_waiting = count;
  assign waiting_tx = {entry[1].tx, entry[0].tx};
  assign waiting_ty = {entry[1].ty, entry[0].ty};

  // Stay busy until wr_ready follows the enables, so that the gated clock gives it an edge.
  assign write_busy = count != 2'd0 || credit_full != '1 || wr_ready != ready_allowed;

endmodule
