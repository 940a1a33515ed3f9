// Bank partition testbench
module ibc_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ibc_pkg::*;

  localparam int DEPTH = WB_DEPTH;
  localparam int RESET_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int ERROR_LIMIT = 20;
  localparam int DRAIN_LIMIT = 200;

  // ports
  logic clk;
  logic rst_n;
  logic wake;
  logic cmd_valid;
  logic [7:0] cmd_addr;
  logic [3:0] cmd_rot;
  wire [TILE_BITS-1:0] tile_data;
  logic wb_valid;
  logic [7:0] wb_addr;
  logic [TILE_BITS-1:0] wb_data;
  wire wb_credit;
  logic bist_en;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_cmp;
  logic bist_clr;
  wire [1:0] bist_fail;
  logic scan_en;
  logic test_mode;
  logic [BANK_CHAINS-1:0] scan_in;
  wire [BANK_CHAINS-1:0] scan_out;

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

  // one cycle of port inputs
  typedef struct packed {
    logic reset;
    logic cmd_valid;
    logic [7:0] cmd_addr;
    logic [3:0] cmd_rot;
    logic wb_valid;
    logic [7:0] wb_addr;
    logic [TILE_BITS-1:0] wb_data;
    logic bist_en;
    logic bist_ce;
    logic bist_we;
    logic [7:0] bist_addr;
    logic bist_data;
    logic bist_cmp;
    logic bist_clr;
  } port_cycle_t;

  localparam port_cycle_t QUIET = '0;

  // write buffer entry of the reference model
  typedef struct packed {
    logic [7:0] addr;
    logic [TILE_BITS-1:0] data;
    int cycle;
  } entry_t;

  // expected result of one read
  typedef struct packed {
    logic valid;
    logic known;
    logic [TILE_BITS-1:0] value;
    logic has_alternative;
    logic [TILE_BITS-1:0] alternative;
    logic [7:0] addr;
    logic [3:0] rot;
    logic forwarded;
  } read_t;

  string test_name;
  string phase;
  int seed;
  real period_ns;
  int error_count;
  int cycle;
  logic [31:0] random_state;

  // scoreboard counts, read by the stimulus
  int credits_seen;
  int tile_checks;
  int forwarded_checks;
  int credit_checks;
  int fail_checks;
  int fail_rises;
  int max_occupancy;
  bit [4095:0] rotations_read;

  // reference model
  logic [WORD_BITS-1:0] sram_model [BANK_WORDS];
  bit known [BANK_WORDS];
  bit uncertain [BANK_WORDS];
  logic [WORD_BITS-1:0] alternative [BANK_WORDS];
  bit alternative_known [BANK_WORDS];
  entry_t buffer_model [$];
  read_t read_pipe [2];
  read_t tile_expected;
  logic credit_expected;
  logic [1:0] fail_state;
  logic [1:0] fail_delay [4];
  int judge_from;
  logic last_rst_n;
  logic last_cmd_valid;
  logic last_wake;
  logic last_bist_en;

  // stimulus state
  port_cycle_t pending;
  int writes_sent;
  int credit_base;

  // Print a mismatch and stop once the limit is reached
  function automatic void report_error(input string message);
    error_count++;
    $display("ERROR cycle %0d [%s] %s", cycle, phase, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [TILE_BITS-1:0] random_tile();
    logic [WORD_BITS-1:0] word;
    for (int part = 0; part < WORD_BITS / 32; part++) begin
      word[part*32 +: 32] = next_random();
    end
    return word[TILE_BITS-1:0];
  endfunction

  // Rotate a tile word by {yoff, xoff}
  function automatic logic [TILE_BITS-1:0] rotate(input logic [TILE_BITS-1:0] tile, input logic [3:0] rot);
    logic [TILE_BITS-1:0] result;
    int xoff;
    int yoff;
    int source;
    xoff = int'(rot[1:0]);
    yoff = int'(rot[3:2]);
    for (int row = 0; row < 4; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        source = 4 * ((yoff + row) % 4) + (xoff + lane) % 4;
        result[10*(4*row + lane) +: 10] = tile[10*source +: 10];
      end
    end
    for (int row = 0; row < 2; row++) begin
      for (int lane = 0; lane < 2; lane++) begin
        source = 2 * ((yoff / 2 + row) % 2) + (xoff / 2 + lane) % 2;
        result[160 + 10*(2*row + lane) +: 10] = tile[160 + 10*source +: 10];
        result[200 + 10*(2*row + lane) +: 10] = tile[200 + 10*source +: 10];
      end
    end
    return result;
  endfunction

  // Look up what a read of an address returns now
  function automatic read_t model_read(input logic [7:0] addr, input logic [3:0] rot);
    read_t result;
    result = '0;
    result.valid = 1'b1;
    result.addr = addr;
    result.rot = rot;
    for (int index = buffer_model.size() - 1; index >= 0; index--) begin
      if (buffer_model[index].addr == addr) begin
        result.known = 1'b1;
        result.forwarded = 1'b1;
        result.value = rotate(buffer_model[index].data, rot);
        return result;
      end
    end
    result.known = known[addr];
    result.value = rotate(sram_model[addr][TILE_BITS-1:0], rot);
    if (uncertain[addr]) begin
      result.known = known[addr] && alternative_known[addr];
      result.has_alternative = 1'b1;
      result.alternative = rotate(alternative[addr][TILE_BITS-1:0], rot);
    end
    return result;
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    $display("ERROR watchdog after %0d cycles in phase %s", WATCHDOG_CYCLES, phase);
    $display("BENCH FAIL");
    $finish;
  end

  // Scoreboard
  always @(posedge clk) begin : scoreboard
    read_t result;
    entry_t drained;
    logic drain;
    logic traffic;
    logic [1:0] mismatch;
    logic [WORD_BITS-1:0] pattern;

    // check the outputs of this cycle
    if (cycle >= judge_from) begin
      credit_checks++;
      if (wb_credit !== credit_expected) begin
        report_error($sformatf("wb_credit: expected %b, seen %b", credit_expected, wb_credit));
      end
      if (wb_credit === 1'b1) credits_seen <= credits_seen + 1;
      fail_checks++;
      if (bist_fail !== fail_delay[3]) begin
        report_error($sformatf("bist_fail: expected %b, seen %b", fail_delay[3], bist_fail));
      end
      if (tile_expected.valid && tile_expected.known) begin
        tile_checks++;
        if (tile_expected.forwarded) forwarded_checks++;
        if (tile_data === tile_expected.value) begin
          if (tile_expected.has_alternative) uncertain[tile_expected.addr] = 1'b0;
        end else if (tile_expected.has_alternative && tile_data === tile_expected.alternative) begin
          if (uncertain[tile_expected.addr]) begin
            sram_model[tile_expected.addr] = alternative[tile_expected.addr];
            uncertain[tile_expected.addr] = 1'b0;
          end
        end else begin
          report_error($sformatf("tile_data of address %0d, rotation %0d: expected %h, seen %h",
                                 tile_expected.addr, tile_expected.rot, tile_expected.value, tile_data));
        end
      end
    end

    // keep the stimulus to the partition's port rules
    traffic = cmd_valid | wb_valid;
    if (traffic && !last_wake) report_error("stimulus: traffic without wake in the cycle before");
    if (last_wake && !traffic) report_error("stimulus: wake without traffic in the next cycle");
    if (traffic && (!rst_n || !last_rst_n)) report_error("stimulus: traffic before the partition leaves reset");
    if (bist_en && (traffic || buffer_model.size() != 0)) report_error("stimulus: BIST with traffic or writes outstanding");

    // drain the oldest entry in a cycle with an empty command register
    drain = last_rst_n && !last_cmd_valid && buffer_model.size() != 0 && buffer_model[0].cycle <= cycle - 2;
    credit_expected = drain;
    if (drain) begin
      drained = buffer_model.pop_front();
      if (!rst_n) begin
        alternative[drained.addr] = sram_model[drained.addr];
        alternative_known[drained.addr] = known[drained.addr];
        uncertain[drained.addr] = 1'b1;
      end else begin
        uncertain[drained.addr] = 1'b0;
      end
      sram_model[drained.addr] = {{(WORD_BITS - TILE_BITS){1'b0}}, drained.data};
      known[drained.addr] = 1'b1;
    end

    // advance the read pipeline, three cycles from port to tile_data
    if (read_pipe[1].valid) tile_expected = read_pipe[1];
    read_pipe[1] = read_pipe[0];
    read_pipe[0] = '0;
    if (bist_en) tile_expected.valid = 1'b0;

    // read before this cycle's write
    if (cmd_valid === 1'b1 && rst_n) begin
      result = model_read(cmd_addr, cmd_rot);
      read_pipe[0] = result;
      rotations_read[{cmd_addr, cmd_rot}] = 1'b1;
    end

    // write into the buffer
    if (wb_valid === 1'b1 && rst_n) begin
      buffer_model.push_back('{addr: wb_addr, data: wb_data, cycle: cycle});
      if (buffer_model.size() > max_occupancy) max_occupancy = buffer_model.size();
      if (buffer_model.size() > DEPTH) begin
        report_error($sformatf("stimulus: %0d writes outstanding", buffer_model.size()));
      end
    end

    // March operation or fail clear
    if (bist_en === 1'b1 && rst_n) begin
      pattern = {WORD_BITS{bist_data}};
      if (bist_clr) fail_state = 2'b00;
      if (bist_ce && bist_we) begin
        sram_model[bist_addr] = pattern;
        known[bist_addr] = 1'b1;
        uncertain[bist_addr] = 1'b0;
      end else if (bist_ce && bist_cmp) begin
        if (!known[bist_addr] || uncertain[bist_addr]) report_error("stimulus: compare of an unknown word");
        mismatch[0] = sram_model[bist_addr][127:0] != pattern[127:0];
        mismatch[1] = sram_model[bist_addr][255:128] != pattern[255:128];
        if ((mismatch & ~fail_state) != 2'b00) fail_rises++;
        fail_state = fail_state | mismatch;
      end
    end

    // reset drops the buffer, and tile_data keeps its value unless a read was one cycle from loading it
    if (!rst_n) begin
      if (last_rst_n !== 1'b0) judge_from = cycle + 5;
      if (read_pipe[1].valid) tile_expected = '0;
      buffer_model.delete();
      read_pipe[0] = '0;
      read_pipe[1] = '0;
      fail_state = 2'b00;
    end

    // show each fail state four cycles after its operation
    fail_delay[3] = fail_delay[2];
    fail_delay[2] = fail_delay[1];
    fail_delay[1] = fail_delay[0];
    fail_delay[0] = fail_state;

    last_rst_n = rst_n;
    last_cmd_valid = cmd_valid;
    last_wake = wake;
    last_bist_en = bist_en;
    cycle <= cycle + 1;
  end

  // Drive one cycle, with wake raised for the cycle after it
  task automatic tick(input port_cycle_t next);
    @(posedge clk);
    rst_n <= !pending.reset;
    cmd_valid <= pending.cmd_valid;
    cmd_addr <= pending.cmd_addr;
    cmd_rot <= pending.cmd_rot;
    wb_valid <= pending.wb_valid;
    wb_addr <= pending.wb_addr;
    wb_data <= pending.wb_data;
    bist_en <= pending.bist_en;
    bist_ce <= pending.bist_ce;
    bist_we <= pending.bist_we;
    bist_addr <= pending.bist_addr;
    bist_data <= pending.bist_data;
    bist_cmp <= pending.bist_cmp;
    bist_clr <= pending.bist_clr;
    wake <= next.cmd_valid | next.wb_valid;
    pending = next;
    if (next.wb_valid) writes_sent++;
  endtask

  function automatic int outstanding();
    return writes_sent - (credits_seen - credit_base);
  endfunction

  function automatic bit can_write();
    return outstanding() < DEPTH;
  endfunction

  task automatic quiet(input int cycles);
    repeat (cycles) tick(QUIET);
  endtask

  // Command and write in one cycle, either one optional
  task automatic step(input bit do_read, input logic [7:0] read_addr, input logic [3:0] rot,
                      input bit do_write, input logic [7:0] write_addr, input logic [TILE_BITS-1:0] data);
    port_cycle_t next;
    next = QUIET;
    if (do_write && !can_write()) report_error("stimulus: write without a credit");
    next.cmd_valid = do_read;
    next.cmd_addr = read_addr;
    next.cmd_rot = rot;
    next.wb_valid = do_write;
    next.wb_addr = write_addr;
    next.wb_data = data;
    tick(next);
  endtask

  task automatic read(input logic [7:0] addr, input logic [3:0] rot);
    step(1'b1, addr, rot, 1'b0, 8'd0, '0);
  endtask

  task automatic wait_credit();
    int waited;
    waited = 0;
    while (!can_write()) begin
      tick(QUIET);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        report_error("no write credit returned");
        return;
      end
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [TILE_BITS-1:0] data);
    wait_credit();
    step(1'b0, 8'd0, 4'd0, 1'b1, addr, data);
  endtask

  task automatic drain_all();
    int waited;
    waited = 0;
    while (outstanding() != 0) begin
      tick(QUIET);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        report_error($sformatf("%0d writes never credited", outstanding()));
        return;
      end
    end
    quiet(4);
  endtask

  // Hold rst_n low, then leave the one cycle in which the partition still drops traffic
  task automatic reset_partition(input int cycles);
    port_cycle_t next;
    next = QUIET;
    next.reset = 1'b1;
    repeat (cycles) tick(next);
    tick(QUIET);
    writes_sent = 0;
    credit_base = credits_seen;
  endtask

  task automatic begin_phase(input string name);
    phase = name;
    $display("cycle %0d: %s", cycle, name);
  endtask

  // Write every address with random data
  task automatic fill_all();
    begin_phase("fill every address");
    for (int addr = 0; addr < BANK_WORDS; addr++) begin
      write(8'(addr), random_tile());
    end
    drain_all();
  endtask

  task automatic bist_cycle(input bit enable, input bit ce, input bit we, input logic [7:0] addr,
                            input bit data, input bit cmp, input bit clr);
    port_cycle_t next;
    next = QUIET;
    next.bist_en = enable;
    next.bist_ce = ce;
    next.bist_we = we;
    next.bist_addr = addr;
    next.bist_data = data;
    next.bist_cmp = cmp;
    next.bist_clr = clr;
    tick(next);
  endtask

  task automatic bist_write(input logic [7:0] addr, input bit data);
    bist_cycle(1'b1, 1'b1, 1'b1, addr, data, 1'b0, 1'b0);
  endtask

  task automatic bist_compare(input logic [7:0] addr, input bit data);
    bist_cycle(1'b1, 1'b1, 1'b0, addr, data, 1'b1, 1'b0);
  endtask

  // Drive write, compare and data in cycles without bist_ce, which the partition must ignore
  task automatic bist_hold(input int cycles);
    repeat (cycles) begin
      bist_cycle(1'b1, 1'b0, 1'b1, 8'(random_below(BANK_WORDS)), 1'(random_below(2)), 1'b1, 1'b0);
    end
  endtask

  task automatic bist_clear();
    bist_cycle(1'b1, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b1);
    bist_hold(5);
  endtask

  // Compare one word and clear the fail bit in the next cycle
  task automatic bist_compare_clear(input logic [7:0] addr, input bit data);
    bist_compare(addr, data);
    bist_cycle(1'b1, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b1);
  endtask

  // Fill the buffer while commands every cycle keep it from draining
  task automatic fill_buffer_under_reads(input logic [7:0] hot_addr, output logic [7:0] addresses [DEPTH]);
    logic [7:0] read_addr;
    drain_all();
    for (int index = 0; index < 3; index++) begin
      read(8'(random_below(BANK_WORDS)), 4'(random_below(16)));
    end
    for (int index = 0; index < DEPTH; index++) begin
      addresses[index] = (index % 4 == 0 || index == DEPTH - 1) ? hot_addr : 8'(random_below(BANK_WORDS));
      read_addr = (index % 2 == 0) ? hot_addr : addresses[random_below(index + 1)];
      step(1'b1, read_addr, 4'(random_below(16)), 1'b1, addresses[index], random_tile());
    end
  endtask

  // Every address with all sixteen rotations
  task automatic run_reads();
    fill_all();

    begin_phase("every address with all rotations");
    for (int addr = 0; addr < BANK_WORDS; addr++) begin
      for (int rot = 0; rot < 16; rot++) begin
        read(8'(addr), 4'(rot));
      end
    end
    quiet(6);

    begin_phase("reads with gaps");
    for (int count = 0; count < 64; count++) begin
      read(8'(random_below(BANK_WORDS)), 4'(random_below(16)));
      quiet(random_below(4));
    end

    begin_phase("idle with wake low");
    quiet(300);

    begin_phase("reads after idle");
    for (int addr = 0; addr < BANK_WORDS; addr++) begin
      read(8'(addr), 4'(random_below(16)));
    end
    quiet(6);
  endtask

  // Forwarding, credits and wake timing
  task automatic run_hazards();
    logic [7:0] addr;
    logic [7:0] hot_addr;
    logic [7:0] addresses [DEPTH];

    fill_all();

    begin_phase("forwarding at the minimum distance");
    for (int count = 0; count < 32; count++) begin
      wait_credit();
      addr = 8'(random_below(BANK_WORDS));
      step(1'b1, addr, 4'(count % 16), 1'b1, addr, random_tile());
      read(addr, 4'((count + 5) % 16));
      if (count % 4 == 3) quiet(random_below(6));
    end
    drain_all();

    begin_phase("write, then a command with wake dropped");
    for (int count = 0; count < 8; count++) begin
      addr = 8'(random_below(BANK_WORDS));
      write(addr, random_tile());
      read(addr, 4'(random_below(16)));
      quiet(12);
    end
    drain_all();

    begin_phase("youngest of several writes in a full buffer");
    hot_addr = 8'(random_below(BANK_WORDS));
    fill_buffer_under_reads(hot_addr, addresses);
    for (int count = 0; count < 24; count++) begin
      read((count % 2 == 0) ? hot_addr : addresses[random_below(DEPTH)], 4'(random_below(16)));
    end

    begin_phase("full buffer drains when commands stop");
    quiet(DEPTH + 8);
    for (int index = 0; index < DEPTH; index++) begin
      read(addresses[index], 4'(random_below(16)));
    end
    quiet(6);

    begin_phase("write, then a long idle and a read");
    for (int count = 0; count < 4; count++) begin
      addr = 8'(random_below(BANK_WORDS));
      write(addr, random_tile());
      quiet(100);
      read(addr, 4'(random_below(16)));
      quiet(6);
    end

    begin_phase("full buffer left to drain with wake low");
    hot_addr = 8'(random_below(BANK_WORDS));
    fill_buffer_under_reads(hot_addr, addresses);
    quiet(100);
    for (int index = 0; index < DEPTH; index++) begin
      read(addresses[index], 4'(random_below(16)));
    end
    quiet(6);

    begin_phase("credits under sparse commands");
    for (int count = 0; count < 200; count++) begin
      addr = 8'(random_below(8));
      step(count % 3 != 0, 8'(random_below(8)), 4'(random_below(16)), can_write(), addr, random_tile());
    end
    drain_all();
    for (int index = 0; index < 8; index++) begin
      read(8'(index), 4'(random_below(16)));
    end
    quiet(6);
  endtask

  // Resets in mid-traffic, each followed by an access in the first cycle taken
  task automatic first_access(input logic [7:0] addr);
    step(1'b1, addr, 4'(random_below(16)), 1'b1, addr, random_tile());
    read(addr, 4'(random_below(16)));
    read(8'(random_below(BANK_WORDS)), 4'(random_below(16)));
    quiet(6);
  endtask

  task automatic run_resets();
    logic [7:0] addr;
    logic [7:0] hot_addr;
    logic [7:0] addresses [DEPTH];

    fill_all();

    begin_phase("reset with reads and writes in flight");
    for (int count = 0; count < 12; count++) begin
      addr = 8'(random_below(16));
      step(1'b1, 8'(random_below(16)), 4'(random_below(16)), 1'b1, addr, random_tile());
    end
    reset_partition(RESET_CYCLES);
    begin_phase("access in the first cycle after reset");
    first_access(8'(random_below(16)));
    drain_all();
    for (int index = 0; index < 16; index++) begin
      read(8'(index), 4'(random_below(16)));
    end
    quiet(6);

    begin_phase("reset with a full buffer");
    hot_addr = 8'(random_below(BANK_WORDS));
    fill_buffer_under_reads(hot_addr, addresses);
    read(hot_addr, 4'(random_below(16)));
    reset_partition(RESET_CYCLES + 2);
    begin_phase("access in the first cycle after a full buffer was dropped");
    first_access(addresses[3]);
    drain_all();
    quiet(30);
    for (int index = 0; index < DEPTH; index++) begin
      read(addresses[index], 4'(random_below(16)));
    end
    quiet(6);

    begin_phase("tile_data held through reset");
    addr = 8'(random_below(BANK_WORDS));
    write(addr, random_tile());
    read(addr, 4'd9);
    quiet(4);
    reset_partition(RESET_CYCLES);
    quiet(20);

    begin_phase("reset after a long idle");
    quiet(100);
    reset_partition(RESET_CYCLES);
    begin_phase("command alone in the first cycle after reset");
    read(8'(random_below(BANK_WORDS)), 4'(random_below(16)));
    quiet(6);
    first_access(8'(random_below(BANK_WORDS)));
    drain_all();

    begin_phase("reset right after a single write");
    addr = 8'(random_below(BANK_WORDS));
    write(addr, random_tile());
    reset_partition(RESET_CYCLES);
    read(addr, 4'(random_below(16)));
    quiet(6);
    drain_all();

    // The entry draining in the cycle rst_n falls may or may not reach the SRAM, so either tile passes
    begin_phase("reset while the buffer drains");
    for (int index = 0; index < 6; index++) begin
      write(8'(100 + index), random_tile());
    end
    reset_partition(RESET_CYCLES);
    for (int index = 0; index < 6; index++) begin
      read(8'(100 + index), 4'(random_below(16)));
    end
    quiet(6);
  endtask

  // Set a fail bit from a word written through the write port
  task automatic expect_fail(input logic [7:0] addr, input bit data);
    bist_compare(addr, data);
    bist_hold(6);
    bist_clear();
  endtask

  task automatic run_bist();
    logic [TILE_BITS-1:0] tile;
    logic [7:0] low_addr;
    logic [7:0] high_addr;
    logic [7:0] ones_addr;
    logic [7:0] zero_addr;

    fill_all();

    begin_phase("words for the collar compare");
    low_addr = 8'd240;
    high_addr = 8'd241;
    ones_addr = 8'd242;
    zero_addr = 8'd243;
    for (int bit_index = 0; bit_index < TILE_BITS; bit_index++) begin
      tile = '0;
      tile[bit_index] = 1'b1;
      write(8'(bit_index), tile);
    end
    tile = random_tile();
    tile[TILE_BITS-1:128] = '0;
    write(low_addr, tile);
    tile = random_tile();
    tile[127:0] = '0;
    write(high_addr, tile);
    write(ones_addr, '1);
    write(zero_addr, '0);
    drain_all();

    begin_phase("compare and clear on each macro");
    bist_hold(2);
    bist_cycle(1'b1, 1'b1, 1'b0, low_addr, 1'b0, 1'b0, 1'b0);
    bist_compare(zero_addr, 1'b0);
    bist_hold(6);
    expect_fail(low_addr, 1'b0);
    expect_fail(high_addr, 1'b0);
    expect_fail(ones_addr, 1'b1);
    expect_fail(zero_addr, 1'b1);
    bist_write(zero_addr, 1'b1);
    bist_compare(zero_addr, 1'b1);
    bist_hold(6);

    begin_phase("fail bits stay set until cleared");
    bist_compare(low_addr, 1'b0);
    bist_compare(high_addr, 1'b0);
    bist_hold(20);
    bist_clear();

    begin_phase("single-bit compares");
    for (int bit_index = 0; bit_index < TILE_BITS; bit_index++) begin
      bist_compare_clear(8'(bit_index), 1'b0);
    end
    bist_hold(6);

    begin_phase("March C- over every word");
    for (int addr = 0; addr < BANK_WORDS; addr++) begin
      bist_write(8'(addr), 1'b0);
    end
    for (int addr = 0; addr < BANK_WORDS; addr++) begin
      bist_compare(8'(addr), 1'b0);
      bist_write(8'(addr), 1'b1);
    end
    for (int addr = 0; addr < BANK_WORDS; addr++) begin
      bist_compare(8'(addr), 1'b1);
      bist_write(8'(addr), 1'b0);
    end
    for (int addr = BANK_WORDS - 1; addr >= 0; addr--) begin
      bist_compare(8'(addr), 1'b0);
      bist_write(8'(addr), 1'b1);
    end
    for (int addr = BANK_WORDS - 1; addr >= 0; addr--) begin
      bist_compare(8'(addr), 1'b1);
      bist_write(8'(addr), 1'b0);
    end
    for (int addr = 0; addr < BANK_WORDS; addr++) begin
      bist_compare(8'(addr), 1'b0);
    end
    bist_hold(8);
    bist_write(8'd50, 1'b1);
    bist_hold(2);
    quiet(6);

    begin_phase("reads after BIST");
    for (int addr = 0; addr < BANK_WORDS; addr++) begin
      read(8'(addr), 4'(random_below(16)));
    end
    quiet(6);
    for (int addr = 0; addr < 32; addr++) begin
      write(8'(addr), random_tile());
      read(8'(addr), 4'(random_below(16)));
    end
    drain_all();

    // Drop bist_en right after the compare, so that only the partition's own clock hold finishes it
    begin_phase("compare in the last cycle of bist_en");
    bist_hold(2);
    bist_compare(8'd5, 1'b0);
    quiet(12);

    begin_phase("bist_fail cleared by reset");
    bist_hold(2);
    bist_compare(8'd6, 1'b1);
    bist_hold(6);
    reset_partition(RESET_CYCLES);
    first_access(8'd6);
    drain_all();
  endtask

  // Random traffic with idle stretches and a reset
  task automatic run_random();
    int command_percent;
    int write_percent;
    int length;
    logic [7:0] hot_addresses [4];
    bit do_write;

    fill_all();
    for (int index = 0; index < 4; index++) hot_addresses[index] = 8'(random_below(BANK_WORDS));

    begin_phase("random traffic");
    for (int burst = 0; burst < 40; burst++) begin
      command_percent = 25 * random_below(5);
      write_percent = 25 * random_below(5);
      length = 16 + random_below(120);
      if (burst == 20) begin
        begin_phase("random reset");
        reset_partition(RESET_CYCLES + random_below(4));
        begin_phase("random traffic after reset");
      end
      for (int count = 0; count < length; count++) begin
        do_write = random_below(100) < write_percent && can_write();
        step(random_below(100) < command_percent,
             (random_below(2) == 0) ? hot_addresses[random_below(4)] : 8'(random_below(BANK_WORDS)),
             4'(random_below(16)),
             do_write,
             (random_below(2) == 0) ? hot_addresses[random_below(4)] : 8'(random_below(BANK_WORDS)),
             random_tile());
      end
    end
    drain_all();

    begin_phase("reads after random traffic");
    for (int addr = 0; addr < BANK_WORDS; addr++) begin
      read(8'(addr), 4'(random_below(16)));
    end
    quiet(6);
  endtask

  // Check that every kind of check of the run was reached
  task automatic require(input bit condition, input string what);
    if (!condition) report_error($sformatf("run incomplete: %s", what));
  endtask

  initial begin : stimulus
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ 32'(seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'd1;
    phase = "reset";
    error_count = 0;
    cycle = 0;
    credits_seen = 0;
    tile_checks = 0;
    forwarded_checks = 0;
    credit_checks = 0;
    fail_checks = 0;
    fail_rises = 0;
    max_occupancy = 0;
    rotations_read = '0;
    for (int addr = 0; addr < BANK_WORDS; addr++) begin
      known[addr] = 1'b0;
      uncertain[addr] = 1'b0;
      alternative_known[addr] = 1'b0;
    end
    read_pipe[0] = '0;
    read_pipe[1] = '0;
    tile_expected = '0;
    credit_expected = 1'b0;
    fail_state = 2'b00;
    for (int index = 0; index < 4; index++) fail_delay[index] = 2'b00;
    judge_from = 32'h7FFF_FFFF;
    last_rst_n = 1'b1;
    last_cmd_valid = 1'b0;
    last_wake = 1'b0;
    last_bist_en = 1'b0;
    writes_sent = 0;
    credit_base = 0;

    // inputs at time zero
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
    pending = QUIET;
    pending.reset = 1'b1;

    $display("run %s, seed %0d, clk period %0.3f ns, write buffer depth %0d", test_name, seed, period_ns, DEPTH);
    reset_partition(RESET_CYCLES + 2);

    case (test_name)
      "bank_reads": begin
        run_reads();
        require(rotations_read == '1, "not every address was read with every rotation");
      end
      "bank_hazards": begin
        run_hazards();
        require(max_occupancy == DEPTH, "the write buffer was never full");
        require(forwarded_checks > 0, "no forwarded read was checked");
      end
      "bank_resets": begin
        run_resets();
        require(max_occupancy == DEPTH, "no reset met a full write buffer");
      end
      "bank_bist": begin
        run_bist();
        require(fail_rises >= TILE_BITS + 6, "too few fail bits were set");
      end
      "bank_random": run_random();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase

    // Report between clock edges, so that no check runs after the verdict
    @(negedge clk);
    require(tile_checks > 0, "no tile_data was checked");
    require(credits_seen > 0, "no credit was seen");
    $display("checked %0d tile words (%0d forwarded), %0d credit cycles, %0d fail cycles; %0d credits, %0d cycles",
             tile_checks, forwarded_checks, credit_checks, fail_checks, credits_seen, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

endmodule
