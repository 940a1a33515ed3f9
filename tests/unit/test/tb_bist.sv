// BIST start and March bench
`timescale 1ns / 1ps

module tb_bist;

  import ibc_pkg::*;

  localparam realtime CLK_HALF = 0.5ns;
  localparam int BANK_FAIL_CYCLES = 6;
  localparam int STAGES = BANK_FAIL_CYCLES - 1;
  localparam int MACROS = 16;
  localparam int RESET_DELAYS [5] = '{2, 20, 60, 150, 400};

  // Clocks and core reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_sync;
  logic rst;

  always #(CLK_HALF) clk = !clk;

  ibc_rst_sync u_core_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n_sync)
  );

  assign rst = !rst_n_sync;

  // TAP and BIST controller
  tap_driver tap ();

  logic        start_req;
  logic        start_ack;
  logic        core_idle = 1'b1;
  logic        bist_hold;
  logic        bist_active;
  logic        bist_clear;
  logic        bist_en;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_clr;
  logic [15:0] bist_fail;
  logic        done;
  logic        pass;
  logic [15:0] fail_map;

  ibc_tap u_tap (
    .tck(tap.tck),
    .trst_n(tap.trst_n),
    .tms(tap.tms),
    .tdi(tap.tdi),
    .tdo(tap.tdo),
    .tdo_en(tap.tdo_en),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .start_req(start_req),
    .start_ack(start_ack),
    .bist_done(done),
    .bist_pass(pass),
    .bist_fail_map(fail_map)
  );

  ibc_mbist u_mbist (
    .clk(clk),
    .rst(rst),
    .trst_n(tap.trst_n),
    .start_req(start_req),
    .start_ack(start_ack),
    .core_idle(core_idle),
    .bist_hold(bist_hold),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clr(bist_clr),
    .bist_fail(bist_fail),
    .done(done),
    .pass(pass),
    .fail_map(fail_map)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Model the banks
  // The slowest top allowed: one register on the broadcast, a compare shown
  // on bist_fail BANK_FAIL_CYCLES after the port cycle, one register back
  logic [12:0]  broadcast;
  logic [127:0] memory[MACROS][256];
  logic [15:0]  fail_update[STAGES];
  logic         clear_update[STAGES];
  logic [15:0]  bank_fail;
  bit           fault_stuck_high = 1'b0;
  bit           fault_stuck_low = 1'b0;
  bit           fault_alias = 1'b0;
  bit           fault_coupling = 1'b0;

  always @(posedge clk) begin
    broadcast <= {bist_en, bist_ce, bist_we, bist_addr, bist_data, bist_clr};
  end

  always @(posedge clk) begin
    logic       port_en;
    logic       port_ce;
    logic       port_we;
    logic [7:0] port_addr;
    logic       port_data;
    logic       port_clr;
    logic [15:0] mismatch;
    bist_fail <= bank_fail;
    {port_en, port_ce, port_we, port_addr, port_data, port_clr} = broadcast;
    mismatch = '0;
    if (rst) begin
      bank_fail = '0;
      for (int i = 0; i < STAGES; i++) begin
        fail_update[i] = '0;
        clear_update[i] = 1'b0;
      end
    end else begin
      if (clear_update[STAGES - 1]) bank_fail = '0;
      bank_fail = bank_fail | fail_update[STAGES - 1];
      for (int i = STAGES - 1; i > 0; i--) begin
        fail_update[i] = fail_update[i - 1];
        clear_update[i] = clear_update[i - 1];
      end
      if (port_en && port_ce && port_we) begin
        for (int m = 0; m < MACROS; m++) begin
          memory[m][port_addr] = {128{port_data}};
        end
        if (fault_alias && port_addr == 8'd17) memory[9][200] = {128{port_data}};
        if (fault_stuck_high) memory[5][3][77] = 1'b1;
        if (fault_stuck_low) memory[12][255][0] = 1'b0;
        if (fault_coupling && port_addr == 8'd0 && !port_data) memory[3][255][9] = 1'b1;
      end
      if (port_en && port_ce && !port_we) begin
        for (int m = 0; m < MACROS; m++) begin
          mismatch[m] = memory[m][port_addr] !== {128{port_data}};
        end
      end
      fail_update[0] = mismatch;
      clear_update[0] = port_en && port_clr;
    end
  end

  // Reference March C- sequence
  typedef struct packed {
    logic       we;
    logic [7:0] addr;
    logic       data;
  } march_op_t;

  march_op_t reference[$];

  function automatic void build_reference();
    int elements[6][2] = '{'{2, -1}, '{0, 3}, '{1, 2}, '{0, 3}, '{1, 2}, '{0, -1}};
    bit down[6] = '{0, 0, 0, 1, 1, 0};
    reference.delete();
    for (int e = 0; e < 6; e++) begin
      for (int w = 0; w < 256; w++) begin
        for (int o = 0; o < 2; o++) begin
          int code;
          march_op_t op;
          code = elements[e][o];
          if (code < 0) continue;
          op.we = code >= 2;
          op.data = (code == 1) || (code == 3);
          op.addr = down[e] ? 8'(255 - w) : 8'(w);
          reference.push_back(op);
        end
      end
    end
  endfunction

  // Operation monitor
  int   operations = 0;
  int   sequence_errors = 0;
  int   runs_started = 0;
  int   clears_seen = 0;
  int   start_cycle;
  int   done_cycle;
  int   cycle = 0;
  bit   clr_seen = 1'b0;
  bit   busy_violation = 1'b0;
  logic done_before = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      operations = 0;
      clr_seen = 1'b0;
    end else begin
      if (u_mbist.start) begin
        runs_started++;
        operations = 0;
        clr_seen = 1'b0;
        start_cycle = cycle;
      end
      if (bist_clr) clr_seen = 1'b1;
      if (bist_en && !core_idle) busy_violation = 1'b1;
      if (bist_ce) begin
        check(bist_en === 1'b1, "operation without bist_en");
        check(clr_seen, "operation before bist_clr");
        if (operations < reference.size()) begin
          if (reference[operations] != {bist_we, bist_addr, bist_data}
              || bist_cmp !== !bist_we) begin
            sequence_errors++;
          end
        end
        operations++;
      end
      if (bist_clear) begin
        clears_seen++;
        check(operations == 2560, $sformatf("bist_clear after %0d operations", operations));
        check(bist_hold === 1'b1, "bist_hold fell before bist_clear");
      end
      if (done && !done_before) done_cycle = cycle;
      done_before = done;
    end
  end

  // Traffic model: busy for a while after hold rises
  int busy_cycles = 0;

  always @(posedge clk) begin
    if (bist_hold && busy_cycles > 0) begin
      busy_cycles--;
      core_idle <= 1'b0;
    end else begin
      core_idle <= 1'b1;
    end
  end

  // TAP tasks
  logic [3:0]  captured;
  logic [63:0] data_out;

  task automatic load_start();
    tap.shift_ir(IR_MBIST_CTRL, captured);
    tap.shift_dr(1, 64'h1, data_out);
  endtask

  task automatic read_status(output logic [17:0] status);
    tap.shift_ir(IR_MBIST_STATUS, captured);
    tap.shift_dr(18, '0, data_out);
    status = data_out[17:0];
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n = 1'b1;
  endtask

  // Run one BIST and return the status
  task automatic run_bist(output logic [17:0] status);
    load_start();
    tap.idle(90);
    read_status(status);
  endtask

  // Wait for done to be set by the run of a start just loaded
  task automatic wait_done(input string what);
    int waited;
    waited = 0;
    while (done !== 1'b0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    while (done !== 1'b1 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check(done === 1'b1, $sformatf("%s: done not set", what));
  endtask

  // Reset the core a number of cycles after done, with tck running or
  // stopped, and expect the run's result to stay
  task automatic reset_after_done(input int delay, input bit tck_running, input logic [17:0] expected);
    string what;
    logic [17:0] result;
    what = $sformatf("core reset %0d cycles after done, tck ", delay);
    if (tck_running) what = {what, "running"};
    else what = {what, "stopped"};
    load_start();
    fork
      begin
        wait_done(what);
        repeat (delay) @(posedge clk);
        core_reset(8);
        repeat (20) @(posedge clk);
      end
      begin
        if (tck_running) tap.idle(90);
      end
    join
    check({fail_map, pass, done} === expected, $sformatf("%s: controller holds 0x%05h, expected 0x%05h", what,
          {fail_map, pass, done}, expected));
    read_status(result);
    check(result == expected, $sformatf("%s: status 0x%05h, expected 0x%05h", what, result, expected));
  endtask

  logic [17:0] status;
  logic [17:0] expected;
  int          starts_before;
  int          trial_runs = 0;
  int          trial_clear = 0;

  initial begin
    build_reference();
    check(reference.size() == 2560, "reference is not 2,560 operations");

    $display("tb_bist: reset both domains");
    fork
      tap.reset_by_trst();
      repeat (20) @(posedge clk);
    join
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    check(bist_hold === 1'b0 && bist_en === 1'b0 && done === 1'b0, "BIST outputs are not clear after reset");
    check(!$isunknown({start_ack, bist_active, bist_clear, bist_ce, bist_cmp, bist_clr, pass, fail_map}),
          "a BIST control output is unknown after reset");
    check(!$isunknown({start_req, tap.tdo_en}), "a TAP control output is unknown after reset");

    $display("tb_bist: a clean run passes");
    run_bist(status);
    check(status == 18'h00003, $sformatf("clean run status 0x%05h", status));
    check(sequence_errors == 0, $sformatf("%0d operations differ from March C-", sequence_errors));
    check(clears_seen == 1, "bist_clear did not pulse once");
    $display("tb_bist: start to done takes %0d clk cycles", done_cycle - start_cycle);
    check(done_cycle - start_cycle < 10000, "BIST took 10,000 cycles or more");

    $display("tb_bist: BIST waits for traffic to finish");
    busy_cycles = 300;
    run_bist(status);
    check(status == 18'h00003, $sformatf("run behind traffic status 0x%05h", status));
    check(!busy_violation, "bist_en rose while the core was busy");
    $display("tb_bist: start to done behind 300 busy cycles takes %0d clk cycles", done_cycle - start_cycle);

    $display("tb_bist: faulty macros show in the fail map");
    fault_stuck_high = 1'b1;
    fault_stuck_low = 1'b1;
    fault_alias = 1'b1;
    run_bist(status);
    check(status == {16'b0001_0010_0010_0000, 1'b0, 1'b1}, $sformatf("faulty run status 0x%05h", status));
    fault_stuck_high = 1'b0;
    fault_stuck_low = 1'b0;
    fault_alias = 1'b0;

    // Only the last read of the run finds this coupling fault
    $display("tb_bist: a fault found by the last read still shows");
    fault_coupling = 1'b1;
    run_bist(status);
    check(status == {16'h0008, 1'b0, 1'b1}, $sformatf("coupling fault status 0x%05h", status));
    fault_coupling = 1'b0;
    run_bist(status);
    check(status == 18'h00003, $sformatf("run after faults status 0x%05h", status));

    $display("tb_bist: a start that meets a core reset never shows an older pass");
    for (int offset = 0; offset < 160; offset += 3) begin
      run_bist(status);
      check(status == 18'h00003, $sformatf("pass before trial %0d gave 0x%05h", offset, status));
      fault_stuck_high = 1'b1;
      starts_before = runs_started;
      fork
        begin
          load_start();
          tap.idle(90);
        end
        begin
          // Count from the edge that enters Update-DR, half a tck cycle
          // before the start leaves
          @(posedge tap.tck iff u_tap.state == u_tap.EXIT1_DR);
          #(offset * 1ns);
          core_reset(8);
        end
      join
      read_status(status);
      if (status == '0) begin
        trial_clear++;
      end else begin
        trial_runs++;
        check(status == {16'h0020, 1'b0, 1'b1}, $sformatf("trial %0d status 0x%05h", offset, status));
        check(runs_started == starts_before + 1, "a trial reported a result without a run");
      end
      check(start_req === 1'b0, $sformatf("start request still high after trial %0d", offset));
      check(bist_hold === 1'b0, $sformatf("BIST still holding traffic after trial %0d", offset));
      run_bist(status);
      check(status == {16'h0020, 1'b0, 1'b1}, $sformatf("start after trial %0d gave 0x%05h", offset, status));
      fault_stuck_high = 1'b0;
    end
    $display("tb_bist: %0d trials ran, %0d were stopped or refused", trial_runs, trial_clear);
    check(trial_runs > 0 && trial_clear > 0, "the trials did not cover both outcomes");

    $display("tb_bist: a start loaded during a core reset is acknowledged, not run");
    starts_before = runs_started;
    @(posedge clk);
    rst_n = 1'b0;
    load_start();
    tap.idle(10);
    check(start_req === 1'b0, "start request did not complete its handshake in core reset");
    rst_n = 1'b1;
    tap.idle(90);
    read_status(status);
    check(status == '0, $sformatf("start during core reset gave status 0x%05h", status));
    check(runs_started == starts_before, "a start during core reset was run");
    check(start_req === 1'b0, "start request did not complete after core reset");
    check(done === 1'b0, "a start refused in core reset left done set");
    run_bist(status);
    check(status == 18'h00003, $sformatf("start after core reset gave 0x%05h", status));

    $display("tb_bist: two starts loaded during a core reset are both refused");
    starts_before = runs_started;
    @(posedge clk);
    rst_n = 1'b0;
    load_start();
    tap.idle(1);
    load_start();
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    tap.idle(120);
    check(runs_started == starts_before, $sformatf("%0d runs from two starts loaded in core reset",
          runs_started - starts_before));
    check(start_req === 1'b0 && start_ack === 1'b0, "handshake not at rest after two starts in core reset");
    read_status(status);
    check(status == '0, $sformatf("two starts in core reset gave status 0x%05h", status));
    run_bist(status);
    check(status == 18'h00003, $sformatf("start after two refused starts gave 0x%05h", status));

    $display("tb_bist: a core reset after a run has ended keeps its result");
    foreach (RESET_DELAYS[n]) begin
      reset_after_done(RESET_DELAYS[n], 1'b1, 18'h00003);
      reset_after_done(RESET_DELAYS[n], 1'b0, 18'h00003);
    end
    fault_stuck_high = 1'b1;
    reset_after_done(20, 1'b1, {16'h0020, 1'b0, 1'b1});
    reset_after_done(20, 1'b0, {16'h0020, 1'b0, 1'b1});
    fault_stuck_high = 1'b0;

    // Done must fall while trst_n is still low. The clear comes at the third
    // clk edge after the fall (two synchronizer edges, then the edge that
    // finds the start of the reset), so four edges leave one spare.
    $display("tb_bist: a TAP reset that starts while idle clears done and keeps pass and the fail map");
    fault_stuck_high = 1'b1;
    run_bist(status);
    fault_stuck_high = 1'b0;
    check({fail_map, pass, done} === {16'h0020, 1'b0, 1'b1}, "no result before the TAP reset while idle");
    tap.tck = 1'b0;
    @(posedge clk);
    #0.3ns;
    tap.trst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1ns;
    check(done === 1'b0, "done still set 4 clk cycles after a TAP reset that started while idle");
    check({fail_map, pass} === {16'h0020, 1'b0},
          $sformatf("a TAP reset while idle changed pass and fail map to %b 0x%04h", pass, fail_map));
    #20ns;
    tap.trst_n = 1'b1;
    tap.idle(1);
    repeat (20) @(posedge clk);
    expected = {16'h0020, 1'b0, 1'b0};
    check({fail_map, pass, done} === expected, $sformatf("0x%05h after a TAP reset while idle, expected 0x%05h",
          {fail_map, pass, done}, expected));
    read_status(status);
    check(status == '0, $sformatf("status 0x%05h after a TAP reset while idle", status));

    $display("tb_bist: a core reset alone keeps the result, and a later TAP reset clears done");
    fault_stuck_high = 1'b1;
    run_bist(status);
    fault_stuck_high = 1'b0;
    core_reset(8);
    repeat (20) @(posedge clk);
    expected = {16'h0020, 1'b0, 1'b1};
    check({fail_map, pass, done} === expected, $sformatf("a core reset alone changed the result to 0x%05h",
          {fail_map, pass, done}));
    tap.reset_by_trst();
    repeat (20) @(posedge clk);
    expected = {16'h0020, 1'b0, 1'b0};
    check({fail_map, pass, done} === expected,
          $sformatf("0x%05h after a core reset and a later TAP reset, expected 0x%05h", {fail_map, pass, done},
                    expected));

    $display("tb_bist: the core reset and the TAP reset together clear the result");
    fault_stuck_high = 1'b1;
    run_bist(status);
    fault_stuck_high = 1'b0;
    @(posedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    tap.trst_n = 1'b0;
    #20ns;
    tap.trst_n = 1'b1;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check({fail_map, pass, done} === '0, $sformatf("both resets together left 0x%05h", {fail_map, pass, done}));
    tap.idle(6);
    read_status(status);
    check(status == '0, $sformatf("status 0x%05h after both resets", status));
    run_bist(status);
    check(status == 18'h00003, $sformatf("start after both resets gave 0x%05h", status));

    $display("tb_bist: a core reset stops a run");
    load_start();
    tap.idle(20);
    check(bist_en === 1'b1, "BIST is not running");
    core_reset(8);
    repeat (10) @(posedge clk);
    check(bist_en === 1'b0 && bist_hold === 1'b0, "core reset did not stop the run");
    tap.idle(90);
    read_status(status);
    check(status == '0, $sformatf("stopped run gave status 0x%05h", status));
    run_bist(status);
    check(status == 18'h00003, $sformatf("start after a stopped run gave 0x%05h", status));

    $display("tb_bist: a TAP reset lets a run finish");
    starts_before = runs_started;
    load_start();
    tap.idle(20);
    check(bist_en === 1'b1, "BIST is not running before trst_n");
    tap.reset_by_trst();
    tap.idle(80);
    check(runs_started == starts_before + 1, "TAP reset changed the number of runs");
    check(clears_seen > 0 && operations == 2560, "the run did not finish after trst_n");
    read_status(status);
    check(status == 18'h00003, $sformatf("run across trst_n gave 0x%05h", status));

    // Keep tck running while trst_n is low across the end of the run, so
    // that the TAP's synchronizer already holds done when trst_n rises
    $display("tb_bist: trst_n held low across the end of a run");
    fault_stuck_high = 1'b1;
    starts_before = runs_started;
    load_start();
    tap.idle(20);
    check(bist_en === 1'b1 && done === 1'b0, "BIST is not running before trst_n is held low");
    tap.trst_n = 1'b0;
    for (int n = 0; n < 100 && done !== 1'b1; n++) begin
      tap.idle(1);
    end
    check(done === 1'b1, "done not set at the end of a run with trst_n held low");
    check(operations == 2560 && runs_started == starts_before + 1, "the run did not finish with trst_n held low");
    tap.idle(3);
    expected = {16'h0020, 1'b0, 1'b1};
    check({fail_map, pass, done} === expected,
          $sformatf("0x%05h with trst_n still low after the run, expected 0x%05h", {fail_map, pass, done},
                    expected));
    tap.trst_n = 1'b1;
    tap.idle(1);
    read_status(status);
    check(status == expected,
          $sformatf("status 0x%05h after trst_n was held low across the end of a run, expected 0x%05h", status,
                    expected));
    fault_stuck_high = 1'b0;

    $display("tb_bist: a TAP reset clears the status and never starts BIST");
    starts_before = runs_started;
    for (int i = 0; i < 20; i++) begin
      tap.reset_by_trst();
      tap.idle(i);
      read_status(status);
      check(status == '0, $sformatf("status after trst_n %0d is 0x%05h", i, status));
    end
    tap.idle(100);
    check(runs_started == starts_before, "a TAP reset started BIST");

    $display("tb_bist: a TAP reset in the middle of the handshake");
    for (int i = 0; i < 6; i++) begin
      starts_before = runs_started;
      load_start();
      tap.idle(i);
      tap.reset_by_trst();
      tap.idle(100);
      check(runs_started <= starts_before + 1, "one start ran twice");
      check(start_ack === 1'b0 && start_req === 1'b0, "handshake did not return to rest after trst_n");
      run_bist(status);
      check(status == 18'h00003, $sformatf("start after a TAP reset in the handshake gave 0x%05h", status));
    end

    $display("tb_bist: a start in the first tck cycle after trst_n");
    tap.trst_n = 1'b0;
    #20ns;
    tap.trst_n = 1'b1;
    tap.idle(1);
    run_bist(status);
    check(status == 18'h00003, $sformatf("first start after trst_n gave 0x%05h", status));

    if (errors == 0) begin
      $display("tb_bist: PASS");
    end else begin
      $fatal(1, "tb_bist: %0d errors", errors);
    end
    $finish;
  end

endmodule
