// Bank partition unit bench

module tb_ibc_bank;

  localparam int TILE_BITS = ibc_pkg::TILE_BITS;
  localparam int DEPTH = ibc_pkg::WB_DEPTH;
  localparam int CHAINS = ibc_pkg::BANK_CHAINS;
  localparam int HISTORY = 16;

  typedef logic [TILE_BITS-1:0] tile_t;

  // Clock
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Ports
  logic              rst_n;
  logic              wake;
  logic              cmd_valid;
  logic [7:0]        cmd_addr;
  logic [3:0]        cmd_rot;
  tile_t             tile_data;
  logic              wb_valid;
  logic [7:0]        wb_addr;
  tile_t             wb_data;
  logic              wb_credit;
  logic              bist_en;
  logic              bist_ce;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic              bist_data;
  logic              bist_cmp;
  logic              bist_clr;
  logic [1:0]        bist_fail;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  ibc_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .wake(wake),
    .cmd_valid(cmd_valid),
    .cmd_addr(cmd_addr),
    .cmd_rot(cmd_rot),
    .tile_data(tile_data),
    .wb_valid(wb_valid),
    .wb_addr(wb_addr),
    .wb_data(wb_data),
    .wb_credit(wb_credit),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clr(bist_clr),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reference state
  typedef struct {
    logic [7:0] addr;
    tile_t      data;
  } write_t;

  tile_t  stored [256];
  write_t queued [$];
  int     cycle = 0;
  int     errors = 0;
  int     credits = 0;
  int     writes = 0;
  int     forwarded = 0;
  int     forwarded_youngest = 0;
  int     from_sram = 0;

  // Per-cycle history, indexed by cycle modulo HISTORY
  logic  command_at [HISTORY];
  tile_t expect_at [HISTORY];
  tile_t alternate_at [HISTORY];
  logic  has_alternate_at [HISTORY];
  int    writes_upto [HISTORY];
  logic  write_at [HISTORY];
  write_t written_at [HISTORY];

  logic  powered_up = 1'b0;
  logic  check_drain = 1'b0;
  logic  check_tile = 1'b0;
  tile_t last_tile;

  // Rotate a tile as the window assembly expects it
  function automatic tile_t rotate(input tile_t tile, input logic [3:0] rot);
    int x_offset;
    int y_offset;
    tile_t result;
    x_offset = int'(rot[1:0]);
    y_offset = int'(rot[3:2]);
    for (int row = 0; row < 4; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int source;
        source = 4 * ((y_offset + row) % 4) + (x_offset + lane) % 4;
        result[10 * (4 * row + lane) +: 10] = tile[10 * source +: 10];
      end
    end
    for (int row = 0; row < 2; row++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int source;
        source = 2 * ((y_offset / 2 + row) % 2) + (x_offset / 2 + lane) % 2;
        result[160 + 10 * (2 * row + lane) +: 10] = tile[160 + 10 * source +: 10];
        result[200 + 10 * (2 * row + lane) +: 10] = tile[200 + 10 * source +: 10];
      end
    end
    return result;
  endfunction

  function automatic tile_t random_tile();
    tile_t tile;
    for (int word = 0; word < TILE_BITS / 16; word++) begin
      tile[16 * word +: 16] = 16'($urandom);
    end
    return tile;
  endfunction

  // Current content of an address as commands see it
  function automatic tile_t lookup(input logic [7:0] addr, output int hits);
    tile_t value;
    value = stored[addr];
    hits = 0;
    foreach (queued[index]) begin
      if (queued[index].addr == addr) begin
        value = queued[index].data;
        hits++;
      end
    end
    return value;
  endfunction

  function automatic int outstanding();
    return writes - credits;
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Drive one cycle of commands and writes
  task automatic step(input logic do_command, input logic [7:0] addr, input logic [3:0] rot,
                      input logic do_write, input logic [7:0] write_addr, input tile_t write_data);
    int slot;
    int hits;
    tile_t current;
    @(posedge clk);
    #1;
    cycle++;
    slot = cycle % HISTORY;
    command_at[slot] = do_command;
    has_alternate_at[slot] = 1'b0;
    if (do_command) begin
      current = lookup(addr, hits);
      expect_at[slot] = rotate(current, rot);
      if (hits > 0) begin
        forwarded++;
      end else begin
        from_sram++;
      end
      if (hits > 1) begin
        forwarded_youngest++;
      end
      // A write in the same cycle may or may not be seen
      if (do_write && write_addr == addr) begin
        has_alternate_at[slot] = 1'b1;
        alternate_at[slot] = rotate(write_data, rot);
      end
    end
    if (do_write) begin
      queued.push_back('{addr: write_addr, data: write_data});
      writes++;
    end
    writes_upto[slot] = writes;
    write_at[slot] = do_write;
    written_at[slot] = '{addr: write_addr, data: write_data};
    cmd_valid = do_command;
    cmd_addr = do_command ? addr : 8'($urandom);
    cmd_rot = do_command ? rot : 4'($urandom);
    wb_valid = do_write;
    wb_addr = do_write ? write_addr : 8'($urandom);
    wb_data = do_write ? write_data : random_tile();
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      step(1'b0, 8'd0, 4'd0, 1'b0, 8'd0, '0);
    end
  endtask

  task automatic bist_step(input logic enable, input logic ce, input logic we, input logic [7:0] addr,
                           input logic data, input logic cmp, input logic clr);
    step(1'b0, 8'd0, 4'd0, 1'b0, 8'd0, '0);
    bist_en = enable;
    bist_ce = ce;
    bist_we = we;
    bist_addr = addr;
    bist_data = data;
    bist_cmp = cmp;
    bist_clr = clr;
  endtask

  // Wait until every write has been drained
  task automatic drain_all();
    int waited;
    waited = 0;
    while (outstanding() > 0 && waited < 200) begin
      idle(1);
      waited++;
    end
    idle(4);
    if (outstanding() != 0) begin
      fail($sformatf("%0d writes not drained", outstanding()));
    end
  endtask

  // Check outputs in the middle of each cycle
  always @(negedge clk) begin
    int in_buffer;
    int previous;
    logic expect_credit;
    if (wb_credit === 1'b1 && powered_up) begin
      if (queued.size() == 0) begin
        fail("credit with no write outstanding");
      end else begin
        stored[queued[0].addr] = queued[0].data;
        void'(queued.pop_front());
      end
    end
    if (check_drain) begin
      in_buffer = writes_upto[(cycle - 3) % HISTORY] - credits;
      expect_credit = (in_buffer > 0) && !command_at[(cycle - 2) % HISTORY];
      if (in_buffer > DEPTH) begin
        fail($sformatf("%0d entries in a buffer of %0d", in_buffer, DEPTH));
      end
      if (wb_credit !== expect_credit) begin
        fail($sformatf("wb_credit %b, expected %b with %0d entries", wb_credit, expect_credit, in_buffer));
      end
    end
    if (wb_credit === 1'b1 && powered_up) begin
      credits++;
    end
    if (check_tile) begin
      previous = (cycle - 3) % HISTORY;
      if (command_at[previous]) begin
        if (tile_data !== expect_at[previous] && !(has_alternate_at[previous] && tile_data === alternate_at[previous])) begin
          fail($sformatf("tile_data %h, expected %h", tile_data, expect_at[previous]));
        end
        last_tile = tile_data;
      end else if (tile_data !== last_tile) begin
        fail("tile_data changed without a command");
      end
    end
    if (scan_out !== '0) begin
      fail("scan_out not tied low");
    end
  end

  // Count gated clock edges
  // No port shows the root gate, so its output is read by hierarchical name.
  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // Check that entries load only when a write lands
  // The entry registers are read by hierarchical name, because a stray load
  // shows at the ports only when it hits a live entry of a full buffer. A
  // write on the port in cycle t lands at the end of cycle t + 1, in the
  // slot after the last one, counting from slot 0 after a reset.
  logic [DEPTH-1:0][7:0]           entry_addr_seen;
  logic [DEPTH-1:0][TILE_BITS-1:0] entry_data_seen;
  logic check_entries = 1'b0;
  int   landed = 0;
  int   entry_faults = 0;

  // Report the first ten entry faults and count the rest
  task automatic entry_fault(input string message);
    entry_faults++;
    if (entry_faults <= 10) begin
      fail(message);
    end else begin
      errors++;
    end
  endtask

  always @(negedge clk) begin
    int landing_slot;
    write_t landing;
    landing_slot = -1;
    if (check_entries) begin
      if (write_at[(cycle - 2) % HISTORY]) begin
        landing_slot = landed % DEPTH;
        landing = written_at[(cycle - 2) % HISTORY];
        landed++;
      end
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (slot == landing_slot) begin
          if (dut.entry_addr[slot] !== landing.addr || dut.entry_data[slot] !== landing.data) begin
            entry_fault($sformatf("entry %0d does not hold the write to %0d that landed in it", slot, landing.addr));
          end
        end else if (dut.entry_addr[slot] !== entry_addr_seen[slot] || dut.entry_data[slot] !== entry_data_seen[slot]) begin
          entry_fault($sformatf("entry %0d changed with no write landing in it", slot));
        end
      end
    end
    entry_addr_seen = dut.entry_addr;
    entry_data_seen = dut.entry_data;
  end

  // Apply a core reset
  task automatic core_reset(input int length, input logic wake_after);
    check_drain = 1'b0;
    step(1'b0, 8'd0, 4'd0, 1'b0, 8'd0, '0);
    rst_n = 1'b0;
    wake = 1'b0;
    repeat (length - 1) begin
      step(1'b0, 8'd0, 4'd0, 1'b0, 8'd0, '0);
    end
    step(1'b0, 8'd0, 4'd0, 1'b0, 8'd0, '0);
    rst_n = 1'b1;
    wake = wake_after;
    // Drop the entries that were not drained before the reset
    credits += queued.size();
    queued.delete();
    landed = 0;
    check_drain = 1'b1;
  endtask

  // Sample outputs in the middle of the current cycle
  task automatic settle();
    @(negedge clk);
  endtask

  // Test sequence
  logic [7:0]  address;
  int          base_edges;
  int          fail_cycle;

  initial begin
    rst_n = 1'b0;
    wake = 1'b0;
    cmd_valid = 1'b0;
    cmd_addr = '0;
    cmd_rot = '0;
    wb_valid = 1'b0;
    wb_addr = '0;
    wb_data = '0;
    bist_en = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_cmp = 1'b0;
    bist_clr = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int index = 0; index < HISTORY; index++) begin
      command_at[index] = 1'b0;
      has_alternate_at[index] = 1'b0;
      writes_upto[index] = 0;
      write_at[index] = 1'b0;
    end

    // Reset from power-up
    $display("bank: power-up reset");
    repeat (10) begin
      step(1'b0, 8'd0, 4'd0, 1'b0, 8'd0, '0);
    end
    rst_n = 1'b1;
    wake = 1'b1;
    idle(1);
    powered_up = 1'b1;
    idle(1);
    settle();
    if ($isunknown({wb_credit, bist_fail}) || wb_credit !== 1'b0 || bist_fail !== 2'b00) begin
      fail($sformatf("after reset wb_credit %b bist_fail %b", wb_credit, bist_fail));
    end
    check_drain = 1'b1;
    check_entries = 1'b1;

    // Fill every address through the write buffer
    $display("bank: fill 256 tiles");
    for (int index = 0; index < 256; index++) begin
      while (outstanding() >= DEPTH) begin
        idle(1);
      end
      step(1'b0, 8'd0, 4'd0, 1'b1, 8'(index), random_tile());
    end
    drain_all();
    $display("bank: %0d writes, %0d credits", writes, credits);

    // Read every address with every rotation from the SRAM
    $display("bank: rotation, 16 values over 256 tiles");
    check_tile = 1'b1;
    last_tile = tile_data;
    for (int rot = 0; rot < 16; rot++) begin
      for (int index = 0; index < 256; index += 16) begin
        step(1'b1, 8'(index + rot), 4'(rot), 1'b0, 8'd0, '0);
      end
    end
    idle(4);

    // Forward a write to a command in the next cycle, under continuous reads
    $display("bank: forwarding at the minimum distance");
    for (int rot = 0; rot < 16; rot++) begin
      while (outstanding() >= DEPTH) begin
        idle(1);
      end
      address = 8'($urandom);
      step(1'b1, address ^ 8'h80, 4'(rot), 1'b1, address, random_tile());
      step(1'b1, address, 4'(rot), 1'b0, 8'd0, '0);
    end
    idle(2);
    drain_all();

    // Keep the SRAM port busy so the buffer fills, then check the youngest entry wins
    $display("bank: youngest match in a full buffer");
    step(1'b1, 8'd1, 4'd0, 1'b0, 8'd0, '0);
    for (int index = 0; index < DEPTH; index++) begin
      address = 8'(16 + index % 3);
      step(1'b1, 8'(16 + (index + 1) % 3), 4'(index), 1'b1, address, random_tile());
    end
    for (int index = 0; index < 12; index++) begin
      step(1'b1, 8'(16 + index % 3), 4'(index), 1'b0, 8'd0, '0);
    end
    if (outstanding() != DEPTH) begin
      fail($sformatf("%0d entries held under continuous reads, expected %0d", outstanding(), DEPTH));
    end
    $display("bank: drain of %0d entries", outstanding());
    drain_all();

    // Fill the buffer with distinct addresses under reads, and read each
    // while the write port carries other values
    $display("bank: every entry of a full buffer held");
    for (int index = 0; index < DEPTH; index++) begin
      step(1'b1, 8'd200, 4'd0, 1'b1, 8'(100 + index), random_tile());
    end
    for (int index = 0; index < 6; index++) begin
      step(1'b1, 8'd201, 4'(index), 1'b0, 8'd0, '0);
    end
    if (outstanding() != DEPTH) begin
      fail($sformatf("%0d entries held under continuous reads, expected %0d", outstanding(), DEPTH));
    end
    for (int index = 0; index < DEPTH; index++) begin
      step(1'b1, 8'(100 + index), 4'(index), 1'b0, 8'd0, '0);
    end
    drain_all();
    for (int index = 0; index < DEPTH; index++) begin
      step(1'b1, 8'(100 + index), 4'(index), 1'b0, 8'd0, '0);
    end
    idle(4);

    // Random traffic over few addresses
    $display("bank: random traffic");
    for (int count = 0; count < 4000; count++) begin
      logic do_command;
      logic do_write;
      do_command = ($urandom % 100) < 70;
      do_write = ($urandom % 100) < 40 && outstanding() < DEPTH;
      step(do_command, 8'($urandom % 6), 4'($urandom), do_write, 8'($urandom % 6), random_tile());
    end
    drain_all();
    $display("bank: %0d reads forwarded (%0d youngest of several), %0d from the SRAM", forwarded, forwarded_youngest, from_sram);

    // Core reset in mid-traffic with a full buffer
    $display("bank: core reset in mid-traffic");
    for (int count = 0; count < 40; count++) begin
      step(1'b1, 8'($urandom % 6), 4'($urandom), outstanding() < DEPTH, 8'($urandom % 6), random_tile());
    end
    base_edges = gated_edges;
    core_reset(8, 1'b1);
    if (gated_edges - base_edges < 8) begin
      fail($sformatf("gated clock gave %0d edges in reset", gated_edges - base_edges));
    end

    // Access in the first cycle that the bank accepts after reset
    $display("bank: access right after reset");
    step(1'b1, 8'd3, 4'd5, 1'b1, 8'd3, random_tile());
    step(1'b1, 8'd3, 4'd10, 1'b0, 8'd0, '0);
    idle(3);
    for (int index = 0; index < 6; index++) begin
      step(1'b1, 8'(index), 4'($urandom), 1'b0, 8'd0, '0);
    end
    drain_all();

    // Gate closes when idle and opens with wake
    $display("bank: clock gating");
    step(1'b0, 8'd0, 4'd0, 1'b0, 8'd0, '0);
    wake = 1'b0;
    idle(6);
    base_edges = gated_edges;
    idle(20);
    if (gated_edges != base_edges) begin
      fail($sformatf("gated clock gave %0d edges while idle", gated_edges - base_edges));
    end
    step(1'b0, 8'd0, 4'd0, 1'b0, 8'd0, '0);
    wake = 1'b1;
    step(1'b1, 8'd4, 4'd7, 1'b1, 8'd9, random_tile());
    step(1'b1, 8'd9, 4'd2, 1'b0, 8'd0, '0);
    wake = 1'b0;
    idle(12);
    if (outstanding() != 0) begin
      fail("write not drained after wake fell");
    end
    base_edges = gated_edges;
    idle(10);
    if (gated_edges != base_edges) begin
      fail("gated clock still running after traffic");
    end
    step(1'b0, 8'd0, 4'd0, 1'b0, 8'd0, '0);
    wake = 1'b1;

    // March C- over all words, with no fails expected
    $display("bank: BIST March C-");
    check_tile = 1'b0;
    for (int index = 0; index < 256; index++) begin
      bist_step(1'b1, 1'b1, 1'b1, 8'(index), 1'b0, 1'b0, 1'b0);
    end
    for (int pass = 0; pass < 4; pass++) begin
      for (int count = 0; count < 256; count++) begin
        int index;
        index = pass < 2 ? count : 255 - count;
        bist_step(1'b1, 1'b1, 1'b0, 8'(index), pass % 2 == 1, 1'b1, 1'b0);
        bist_step(1'b1, 1'b1, 1'b1, 8'(index), pass % 2 == 0, 1'b0, 1'b0);
      end
    end
    for (int index = 0; index < 256; index++) begin
      bist_step(1'b1, 1'b1, 1'b0, 8'(index), 1'b0, 1'b1, 1'b0);
    end
    bist_step(1'b1, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b0);
    idle(6);
    settle();
    if (bist_fail !== 2'b00) begin
      fail($sformatf("March C- on a good memory gave bist_fail %b", bist_fail));
    end

    // Store tiles that make one macro or the other fail
    $display("bank: BIST collar per macro, spare bits and latency");
    bist_step(1'b0, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b0);
    idle(2);
    step(1'b0, 8'd0, 4'd0, 1'b1, 8'd20, '1);
    step(1'b0, 8'd0, 4'd0, 1'b1, 8'd21, {{TILE_BITS - 128{1'b0}}, {128{1'b1}}});
    step(1'b0, 8'd0, 4'd0, 1'b1, 8'd22, {{TILE_BITS - 128{1'b1}}, {128{1'b0}}});
    step(1'b0, 8'd0, 4'd0, 1'b1, 8'd23, '0);
    drain_all();

    // All ones fails only on the spare bits of macro 1
    bist_step(1'b1, 1'b1, 1'b0, 8'd20, 1'b1, 1'b1, 1'b0);
    fail_cycle = cycle + 4;
    bist_step(1'b1, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b0);
    while (cycle < fail_cycle - 1) begin
      idle(1);
    end
    settle();
    if (bist_fail !== 2'b00) begin
      fail($sformatf("bist_fail %b one cycle early", bist_fail));
    end
    idle(1);
    settle();
    if (bist_fail !== 2'b10) begin
      fail($sformatf("spare-bit fail: bist_fail %b, expected 10, 4 cycles after the read", bist_fail));
    end

    // Clear both bits
    bist_step(1'b1, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b1);
    bist_step(1'b1, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b0);
    idle(4);
    settle();
    if (bist_fail !== 2'b00) begin
      fail($sformatf("bist_clr left bist_fail %b", bist_fail));
    end

    // Low half ones fails macro 0 only and stays sticky
    bist_step(1'b1, 1'b1, 1'b0, 8'd21, 1'b0, 1'b1, 1'b0);
    bist_step(1'b1, 1'b1, 1'b0, 8'd23, 1'b0, 1'b1, 1'b0);
    bist_step(1'b1, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b0);
    idle(5);
    settle();
    if (bist_fail !== 2'b01) begin
      fail($sformatf("macro 0 fail: bist_fail %b, expected 01", bist_fail));
    end
    bist_step(1'b1, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b1);
    bist_step(1'b1, 1'b1, 1'b0, 8'd22, 1'b0, 1'b1, 1'b0);
    bist_step(1'b1, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b0);
    idle(5);
    settle();
    if (bist_fail !== 2'b10) begin
      fail($sformatf("macro 1 fail: bist_fail %b, expected 10", bist_fail));
    end

    // First operation in the cycle bist_en rises, from a closed gate, and
    // bist_en falling right after the last read
    $display("bank: BIST from a closed gate");
    bist_step(1'b1, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b1);
    bist_step(1'b0, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b0);
    wake = 1'b0;
    idle(8);
    base_edges = gated_edges;
    bist_step(1'b1, 1'b1, 1'b1, 8'd23, 1'b1, 1'b0, 1'b0);
    bist_step(1'b1, 1'b1, 1'b0, 8'd23, 1'b0, 1'b1, 1'b0);
    bist_step(1'b0, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b0);
    idle(6);
    settle();
    if (bist_fail !== 2'b11) begin
      fail($sformatf("first BIST write lost: bist_fail %b, expected 11", bist_fail));
    end
    idle(4);
    base_edges = gated_edges;
    idle(10);
    if (gated_edges != base_edges) begin
      fail("gated clock still running after BIST");
    end

    // Core reset clears the sticky fail bits
    $display("bank: core reset after BIST");
    core_reset(8, 1'b1);
    idle(1);
    settle();
    if (bist_fail !== 2'b00) begin
      fail($sformatf("reset left bist_fail %b", bist_fail));
    end

    // Keep wake low through a reset and expect the gate to close after it
    // The registered reset holds the gate open up to the first edge after
    // rst_n rises. Edges are counted from the third, a cycle later than
    // needed, to leave margin.
    $display("bank: core reset with wake low");
    core_reset(8, 1'b0);
    idle(2);
    base_edges = gated_edges;
    idle(10);
    if (gated_edges != base_edges) begin
      fail($sformatf("gated clock gave %0d edges after a reset with wake low", gated_edges - base_edges));
    end

    // Read and write once wake is back
    step(1'b0, 8'd0, 4'd0, 1'b0, 8'd0, '0);
    wake = 1'b1;
    check_tile = 1'b1;
    last_tile = tile_data;
    step(1'b0, 8'd0, 4'd0, 1'b1, 8'd5, random_tile());
    step(1'b1, 8'd5, 4'd6, 1'b0, 8'd0, '0);
    drain_all();
    step(1'b1, 8'd5, 4'd9, 1'b0, 8'd0, '0);

    idle(4);
    if (errors == 0) begin
      $display("bank: PASS (%0d cycles, %0d writes, %0d credits)", cycle, writes, credits);
    end else begin
      $fatal(1, "bank: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $fatal(1, "bank: timeout");
  end

endmodule
