// Buffer bank partition
module ibc_bank (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              wake,

  input  logic                              cmd_valid,
  input  logic [7:0]                        cmd_addr,
  input  logic [3:0]                        cmd_rot,
  output logic [ibc_pkg::TILE_BITS-1:0]     tile_data,

  input  logic                              wb_valid,
  input  logic [7:0]                        wb_addr,
  input  logic [ibc_pkg::TILE_BITS-1:0]     wb_data,
  output logic                              wb_credit,

  input  logic                              bist_en,
  input  logic                              bist_ce,
  input  logic                              bist_we,
  input  logic [7:0]                        bist_addr,
  input  logic                              bist_data,
  input  logic                              bist_cmp,
  input  logic                              bist_clr,
  output logic [1:0]                        bist_fail,

  input  logic                              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                              test_mode,
  input  logic [ibc_pkg::BANK_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ibc_pkg::BANK_CHAINS-1:0]   scan_out
);

  localparam int DEPTH = ibc_pkg::WB_DEPTH;
  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int TILE_BITS = ibc_pkg::TILE_BITS;
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 128 / GROUPS;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  logic rst;
  logic wake_q;
  logic gated_clk;
  logic clock_enable;

  // Register reset and wake on the free-running clock
  always_ff @(posedge clk) begin
    rst <= !rst_n;
    wake_q <= wake;
  end

  // Register BIST ports
  logic       bist_en_q;
  logic       bist_ce_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_cmp_q;
  logic       bist_clr_q;
  logic       bist_write_q;
  logic [1:0] bist_trail;

  // Capture BIST ports on the free-running clock, because the first
  // operation can arrive in the same cycle as bist_en
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_en_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clr_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_trail <= '0;
    end else begin
      bist_en_q <= bist_en;
      bist_ce_q <= bist_ce;
      bist_cmp_q <= bist_cmp;
      bist_clr_q <= bist_clr;
      bist_write_q <= bist_en & bist_we;
      bist_trail <= {bist_trail[0], bist_en_q};
    end
  end

  always_ff @(posedge clk) begin
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // Gate the partition clock
  logic bist_busy;
  logic busy_q;

  // Keep the gate open for two cycles after bist_en falls so the last
  // compare reaches the sticky fail bits
  assign bist_busy = bist_en_q | (|bist_trail);
  assign clock_enable = rst | wake_q | bist_busy | busy_q;

  ibc_icg u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Register the command port
  logic       cmd_valid_q;
  logic [7:0] cmd_addr_q;
  logic [3:0] cmd_rot_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    cmd_addr_q <= cmd_addr;
    cmd_rot_q <= cmd_rot;
  end

  // Register the write port
  logic                 wb_valid_q;
  logic [7:0]           wb_addr_q;
  logic [TILE_BITS-1:0] wb_data_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wb_valid_q <= 1'b0;
    end else begin
      wb_valid_q <= wb_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    wb_addr_q <= wb_addr;
    wb_data_q <= wb_data;
  end

  // Hold the write buffer entries
  logic [DEPTH-1:0][7:0]           entry_addr;
  logic [DEPTH-1:0][TILE_BITS-1:0] entry_data;
  logic [DEPTH-1:0]     entry_valid;
  logic [DEPTH-1:0]     entry_live;
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic                 drain;

  // Flag entries that an incoming write to the same address supersedes.
  // At most one live entry per address remains, so the read match is
  // one-hot and needs no age priority.
  logic [DEPTH-1:0] superseded;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      superseded[slot] = wb_valid_q & (entry_addr[slot] == wb_addr_q);
    end
  end

  // Advance pointers
  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (wb_valid_q) begin
        tail <= next_slot(tail);
      end
      if (drain) begin
        head <= next_slot(head);
      end
    end
  end

  // Update entry flags
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_live <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (wb_valid_q && tail == SLOT_BITS'(slot)) begin
          entry_valid[slot] <= 1'b1;
          entry_live[slot] <= 1'b1;
        end else if (drain && head == SLOT_BITS'(slot)) begin
          entry_valid[slot] <= 1'b0;
          entry_live[slot] <= 1'b0;
        end else if (superseded[slot]) begin
          entry_live[slot] <= 1'b0;
        end
      end
    end
  end

  // Store entry contents on each entry's gated clock
  // An entry loads only when a write lands in its slot, so each entry has a
  // clock gate behind the root gate and its registers take no load enable.
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    assign entry_load[slot] = wb_valid_q & (tail == SLOT_BITS'(slot));

    ibc_icg u_entry_gate (
      .clk(gated_clk),
      .enable(entry_load[slot]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      entry_addr[slot] <= wb_addr_q;
      entry_data[slot] <= wb_data_q;
    end
  end

  // Drain the oldest entry whenever the SRAM port is free. Valid entries
  // are contiguous from the head, so any valid entry means the head is valid.
  logic head_valid;

  assign head_valid = |entry_valid;
  assign drain = !rst & !bist_en_q & !cmd_valid_q & head_valid;

  // Return one credit per drained entry
  logic credit_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= drain;
    end
  end

  assign wb_credit = credit_q;

  // Hold the gate open while reads, writes or credits are in flight.
  // The flag is a cycle early and slightly pessimistic, so the root gate
  // enable is driven by a flop of its own and not by the wide enables.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= cmd_valid | cmd_valid_q | wb_valid | wb_valid_q | (|entry_valid);
    end
  end

  // Match the live entry a cycle ahead of the SRAM data
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] match_q;
  logic             hit_q;
  logic             read_q;
  logic [1:0]       x_offset_q;
  logic [1:0]       y_offset_q;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      match[slot] = entry_live[slot] & (entry_addr[slot] == cmd_addr_q);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= cmd_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    match_q <= match;
    hit_q <= |match;
    x_offset_q <= cmd_rot_q[1:0];
    y_offset_q <= cmd_rot_q[3:2];
  end

  // Select SRAM inputs
  logic                 sram_ce;
  logic                 sram_we;
  logic [7:0]           sram_addr;
  logic [127:0]         sram_wdata_low;
  logic [127:0]         sram_wdata_high;
  logic [127:0]         sram_rdata_low;
  logic [127:0]         sram_rdata_high;
  logic [TILE_BITS-1:0] head_data;
  logic [7:0]           head_addr;

  // Select the head entry by comparing every slot, so that a head value past
  // the last slot reads zero and not an undefined value. With 20 slots the
  // pointer has unused codes, and an undefined read there keeps the netlist
  // from being proved equal to the RTL.
  always_comb begin
    head_data = '0;
    head_addr = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (head == SLOT_BITS'(slot)) begin
        head_data = entry_data[slot];
        head_addr = entry_addr[slot];
      end
    end
  end

  always_comb begin
    if (bist_en_q) begin
      sram_ce = bist_ce_q;
      sram_we = bist_we_q;
      sram_addr = bist_addr_q;
    end else begin
      sram_ce = !rst & (cmd_valid_q | head_valid);
      sram_we = drain;
      sram_addr = cmd_valid_q ? cmd_addr_q : head_addr;
    end
  end

  // Steer write data by a BIST write flag of its own to keep the wide
  // select off the address path. Write data is unused on reads.
  assign sram_wdata_low = bist_write_q ? {128{bist_data_q}} : head_data[127:0];
  assign sram_wdata_high = bist_write_q ? {128{bist_data_q}} : {16'd0, head_data[TILE_BITS-1:128]};

  // Macro 0 holds tile bits 127:0, macro 1 bits 239:128 and the spare bits
  ibc_sram u_sram_low (
    .clk(gated_clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata_low),
    .rdata(sram_rdata_low)
  );

  ibc_sram u_sram_high (
    .clk(gated_clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata_high),
    .rdata(sram_rdata_high)
  );

  // Select the forwarded or SRAM tile
  logic [TILE_BITS-1:0] forward_data;
  logic [TILE_BITS-1:0] tile;

  always_comb begin
    forward_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      forward_data = forward_data | ({TILE_BITS{match_q[slot]}} & entry_data[slot]);
    end
  end

  assign tile = hit_q ? forward_data : {sram_rdata_high[TILE_BITS-129:0], sram_rdata_low};

  // Split the tile into samples
  logic [9:0]           luma [4][4];
  logic [9:0]           chroma_b [2][2];
  logic [9:0]           chroma_r [2][2];
  logic [TILE_BITS-1:0] rotated;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        luma[row][column] = tile[10 * (4 * row + column) +: 10];
      end
    end
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        chroma_b[row][column] = tile[160 + 10 * (2 * row + column) +: 10];
        chroma_r[row][column] = tile[200 + 10 * (2 * row + column) +: 10];
      end
    end
  end

  // Rotate by the window offset
  logic [1:0] source_row [4];
  logic [1:0] source_column [4];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      source_row[index] = 2'(index) + y_offset_q;
      source_column[index] = 2'(index) + x_offset_q;
    end
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        rotated[10 * (4 * row + lane) +: 10] = luma[source_row[row]][source_column[lane]];
      end
    end
    for (int row = 0; row < 2; row++) begin
      for (int lane = 0; lane < 2; lane++) begin
        rotated[160 + 10 * (2 * row + lane) +: 10] = chroma_b[1'(row) ^ y_offset_q[1]][1'(lane) ^ x_offset_q[1]];
        rotated[200 + 10 * (2 * row + lane) +: 10] = chroma_r[1'(row) ^ y_offset_q[1]][1'(lane) ^ x_offset_q[1]];
      end
    end
  end

  // Load the bank output register
  logic [TILE_BITS-1:0] tile_q;

  always_ff @(posedge gated_clk) begin
    if (read_q) begin
      tile_q <= rotated;
    end
  end

  assign tile_data = tile_q;

  // Follow a BIST compare through the SRAM access
  logic              check_q;
  logic              expect_q;
  logic              clear_q;
  logic              clear_late_q;
  logic [GROUPS-1:0] group_fail_low;
  logic [GROUPS-1:0] group_fail_high;
  logic [1:0]        fail_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      check_q <= 1'b0;
      clear_q <= 1'b0;
      clear_late_q <= 1'b0;
    end else begin
      check_q <= bist_en_q & bist_ce_q & bist_cmp_q;
      clear_q <= bist_en_q & bist_clr_q;
      clear_late_q <= clear_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    expect_q <= bist_data_q;
  end

  // Compare read data in groups of 16 bits, spare bits included
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      group_fail_low <= '0;
      group_fail_high <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_fail_low[group] <= check_q & (|(sram_rdata_low[GROUP_BITS * group +: GROUP_BITS] ^ {GROUP_BITS{expect_q}}));
        group_fail_high[group] <= check_q & (|(sram_rdata_high[GROUP_BITS * group +: GROUP_BITS] ^ {GROUP_BITS{expect_q}}));
      end
    end
  end

  // Accumulate sticky fail bits
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fail_q <= '0;
    end else if (clear_late_q) begin
      fail_q <= '0;
    end else begin
      fail_q <= fail_q | {|group_fail_high, |group_fail_low};
    end
  end

  assign bist_fail = fail_q;

endmodule
