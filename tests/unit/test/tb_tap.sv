// TAP controller bench
`timescale 1ns / 1ps

module tb_tap;

  import ibc_pkg::*;

  tap_driver tap ();

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        start_req;
  logic        start_ack = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_pass = 1'b0;
  logic [15:0] bist_fail_map = '0;

  ibc_tap dut (
    .tck(tap.tck),
    .trst_n(tap.trst_n),
    .tms(tap.tms),
    .tdi(tap.tdi),
    .tdo(tap.tdo),
    .tdo_en(tap.tdo_en),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .start_req(start_req),
    .start_ack(start_ack),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail_map(bist_fail_map)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Acknowledge the start request like the clk side does, which lowers
  // done on the same edge
  always @(start_req) begin
    #30ns;
    start_ack = start_req;
    if (start_req) bist_done = 1'b0;
  end

  // Clear done a few clk cycles after trst_n falls, like the clk side does
  // for a TAP reset that starts with no run in progress. During a run done
  // is already low, so the stub clears it every time. Checks that end a run
  // inside the reset raise done after this.
  always @(negedge tap.trst_n) begin
    #4ns;
    bist_done = 1'b0;
  end

  // Reference state machine
  int model_state;
  int next_state[16][2] = '{
    '{1, 0}, '{1, 2}, '{3, 9}, '{4, 5}, '{4, 5}, '{6, 8}, '{6, 7}, '{4, 8},
    '{1, 2}, '{10, 0}, '{11, 12}, '{11, 12}, '{13, 15}, '{13, 14}, '{11, 15}, '{1, 2}
  };

  always @(posedge tap.tck or negedge tap.trst_n) begin
    if (!tap.trst_n) begin
      model_state <= 0;
    end else begin
      model_state <= next_state[model_state][tap.tms];
    end
  end

  // tdo may change only while tck is low
  always @(tap.tdo or tap.tdo_en) begin
    if (tap.trst_n === 1'b1 && tap.tck !== 1'b0) begin
      check(0, "tdo or tdo_en changed while tck was high");
    end
  end

  // tdo_en follows Shift-IR and Shift-DR from the falling edge
  always @(negedge tap.tck) begin
    #1ns;
    if (tap.trst_n) begin
      check(tap.tdo_en === (model_state == 4 || model_state == 11), "tdo_en does not match the shift states");
    end
  end

  logic [3:0]  captured;
  logic [63:0] data_out;
  logic        unused;
  int          state_mismatches = 0;

  initial begin
    $display("tb_tap: reset with trst_n");
    tap.reset_by_trst();
    check(tap.tdo_en === 1'b0, "tdo_en is not low after reset");
    check(start_req === 1'b0, "start_req is not low after reset");

    $display("tb_tap: IDCODE selected after reset");
    tap.shift_dr(32, '0, data_out);
    check(data_out[31:0] == IDCODE, $sformatf("IDCODE read 0x%08h", data_out[31:0]));

    $display("tb_tap: Capture-IR loads 0001");
    tap.shift_ir(IR_BYPASS, captured);
    check(captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));

    $display("tb_tap: BYPASS delays by one bit and captures 0");
    tap.shift_dr(17, 64'h0_1A5A5, data_out);
    check(data_out[0] == 1'b0, "BYPASS did not capture 0");
    check(data_out[16:1] == 16'hA5A5, $sformatf("BYPASS passed 0x%04h", data_out[16:1]));

    $display("tb_tap: unused codes select BYPASS");
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) continue;
      tap.shift_ir(code[3:0], captured);
      tap.shift_dr(9, 64'h0_196, data_out);
      check(data_out[8:0] == 9'h12C, $sformatf("code %b did not select BYPASS: %h", code[3:0], data_out[8:0]));
    end

    $display("tb_tap: IDCODE with a pause in the middle");
    tap.shift_ir(IR_IDCODE, captured);
    tap.shift_dr_paused(32, 13, '0, data_out);
    check(data_out[31:0] == IDCODE, $sformatf("paused IDCODE read 0x%08h", data_out[31:0]));

    $display("tb_tap: MBIST_CTRL captures 0 and starts on 1");
    tap.shift_ir(IR_MBIST_CTRL, captured);
    tap.shift_dr(1, 64'h0, data_out);
    check(data_out[0] == 1'b0, "MBIST_CTRL did not capture 0");
    tap.idle(4);
    check(start_req === 1'b0, "a 0 in MBIST_CTRL raised start_req");
    tap.shift_dr(1, 64'h1, data_out);
    check(data_out[0] == 1'b0, "MBIST_CTRL did not capture 0");
    tap.idle(1);
    check(start_req === 1'b1, "a 1 in MBIST_CTRL did not raise start_req");
    tap.idle(6);
    check(start_req === 1'b0, "start_req did not fall after the acknowledge");

    $display("tb_tap: MBIST_STATUS copies when done rises");
    tap.shift_ir(IR_MBIST_STATUS, captured);
    tap.shift_dr(18, '0, data_out);
    check(data_out[17:0] == '0, $sformatf("status before done 0x%05h", data_out[17:0]));
    bist_fail_map = 16'h8421;
    bist_pass = 1'b0;
    #10ns;
    bist_done = 1'b1;
    tap.idle(4);
    bist_fail_map = 16'hFFFF;
    tap.shift_dr(18, '0, data_out);
    check(data_out[17:0] == {16'h8421, 1'b0, 1'b1}, $sformatf("status after done 0x%05h", data_out[17:0]));

    $display("tb_tap: loading a start clears the status");
    tap.shift_ir(IR_MBIST_CTRL, captured);
    tap.shift_dr(1, 64'h1, data_out);
    tap.shift_ir(IR_MBIST_STATUS, captured);
    tap.shift_dr(18, '0, data_out);
    check(data_out[17:0] == '0, $sformatf("status after a start 0x%05h", data_out[17:0]));

    $display("tb_tap: a new done copies again");
    bist_done = 1'b0;
    tap.idle(4);
    bist_fail_map = 16'h0000;
    bist_pass = 1'b1;
    bist_done = 1'b1;
    tap.idle(4);
    tap.shift_dr(18, '0, data_out);
    check(data_out[17:0] == 18'h00003, $sformatf("status after pass 0x%05h", data_out[17:0]));

    $display("tb_tap: trst_n clears the status, and the done cleared by the reset is not copied");
    check(bist_done === 1'b1, "done is not high before trst_n");
    tap.reset_by_trst();
    check(bist_done === 1'b0, "the clk side stub did not clear done at trst_n");
    tap.idle(4);
    tap.shift_ir(IR_MBIST_STATUS, captured);
    for (int n = 0; n < 2; n++) begin
      tap.shift_dr(18, '0, data_out);
      check(data_out[17:0] == '0, $sformatf("status 0x%05h at read %0d after trst_n, expected clear",
            data_out[17:0], n + 1));
    end

    $display("tb_tap: a done that rises after trst_n is copied");
    bist_done = 1'b0;
    tap.idle(4);
    bist_done = 1'b1;
    tap.idle(4);
    tap.shift_dr(18, '0, data_out);
    check(data_out[17:0] == 18'h00003, $sformatf("status after a later done 0x%05h", data_out[17:0]));

    // Drive done high only at the last rising edge of tck before trst_n
    // rises, which leaves the done synchronizer as it can power up: first
    // stage high, second stage low.
    $display("tb_tap: a done caught by one synchronizer stage at the end of trst_n is not new");
    bist_done = 1'b0;
    bist_pass = 1'b1;
    bist_fail_map = 16'h0000;
    tap.tck = 1'b0;
    #5ns;
    tap.trst_n = 1'b0;
    tap.idle(3);
    bist_done = 1'b1;
    tap.idle(1);
    tap.tck = 1'b0;
    #10ns;
    tap.trst_n = 1'b1;
    bist_done = 1'b0;
    #10ns;
    tap.idle(4);
    tap.shift_ir(IR_MBIST_STATUS, captured);
    for (int n = 0; n < 3; n++) begin
      tap.shift_dr(18, '0, data_out);
      check(data_out[17:0] == '0, $sformatf("status 0x%05h at read %0d after trst_n with done in one stage",
            data_out[17:0], n + 1));
    end

    // The clk side clears done when the reset starts, so a done that rises
    // while trst_n is low belongs to a run that ended inside the reset.
    $display("tb_tap: a done that rises while trst_n is low is copied after it");
    bist_pass = 1'b0;
    bist_fail_map = 16'h0102;
    tap.tck = 1'b0;
    #5ns;
    tap.trst_n = 1'b0;
    tap.idle(3);
    bist_done = 1'b1;
    tap.idle(1);
    tap.tck = 1'b0;
    #10ns;
    tap.trst_n = 1'b1;
    #10ns;
    tap.idle(4);
    tap.shift_ir(IR_MBIST_STATUS, captured);
    tap.shift_dr(18, '0, data_out);
    check(data_out[17:0] == 18'h00409, $sformatf("status 0x%05h after a run ended during trst_n, expected 0x00409",
          data_out[17:0]));

    // Raise done after trst_n rises and before the first tck edge. The
    // synchronizer then shows it high at the third edge, which arms the copy
    // all the same.
    $display("tb_tap: a done high at the third tck edge after trst_n is copied at the fourth");
    bist_done = 1'b0;
    bist_pass = 1'b1;
    bist_fail_map = 16'h4000;
    tap.idle(2);
    tap.tck = 1'b0;
    #20ns;
    tap.trst_n = 1'b0;
    #10ns;
    tap.trst_n = 1'b1;
    #5ns;
    bist_done = 1'b1;
    #5ns;
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      tap.tick(1'b1, 1'b0, unused);
      if (edge_number == 2) begin
        check(dut.done_sync === 1'b1, "done not high in the synchronizer before the third tck edge after trst_n");
      end
      if (edge_number < 4) begin
        check(dut.status == '0, $sformatf("status 0x%05h copied at tck edge %0d after trst_n, before the fourth",
              dut.status, edge_number));
      end
    end
    check(dut.status == 18'h10003, $sformatf("status 0x%05h at the fourth tck edge after trst_n, expected 0x10003",
          dut.status));
    tap.idle(1);

    // Fill both synchronizer stages with done, then pulse trst_n with tck
    // stopped. The stub clears done inside the pulse, so only the stale
    // copy in the synchronizer is high when tck starts again.
    $display("tb_tap: a stale done in both synchronizer stages is not copied after trst_n");
    bist_done = 1'b1;
    bist_pass = 1'b1;
    bist_fail_map = 16'h0000;
    tap.idle(3);
    tap.tck = 1'b0;
    #10ns;
    tap.trst_n = 1'b0;
    #10ns;
    tap.trst_n = 1'b1;
    #5ns;
    check(bist_done === 1'b0, "the clk side stub did not clear done inside the trst_n pulse");
    check(dut.done_sync === 1'b1 && dut.u_status_sync.metastable[0] === 1'b1,
          "the synchronizer does not hold a stale done after trst_n");
    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
      tap.tick(1'b1, 1'b0, unused);
      check(dut.status == '0, $sformatf("stale done copied at tck edge %0d after trst_n: status 0x%05h",
            edge_number, dut.status));
    end
    tap.idle(1);
    tap.shift_ir(IR_MBIST_STATUS, captured);
    tap.shift_dr(18, '0, data_out);
    check(data_out[17:0] == '0, $sformatf("status 0x%05h after trst_n with a stale done in the synchronizer",
          data_out[17:0]));

    $display("tb_tap: the next done after those resets is copied");
    bist_pass = 1'b0;
    bist_fail_map = 16'h0102;
    bist_done = 1'b0;
    tap.idle(4);
    bist_done = 1'b1;
    tap.idle(4);
    tap.shift_dr(18, '0, data_out);
    check(data_out[17:0] == {16'h0102, 1'b0, 1'b1}, $sformatf("status 0x%05h after a later done", data_out[17:0]));

    $display("tb_tap: Test-Logic-Reset through tms selects IDCODE");
    tap.reset_by_tms();
    tap.shift_dr(32, '0, data_out);
    check(data_out[31:0] == IDCODE, $sformatf("IDCODE after tms reset 0x%08h", data_out[31:0]));

    $display("tb_tap: the instruction changes on the falling edge in Update-IR");
    tap.tick(1'b1, 1'b0, unused);
    tap.tick(1'b1, 1'b0, unused);
    tap.tick(1'b0, 1'b0, unused);
    tap.tick(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap.tick(i == 3, IR_MBIST_STATUS[i], captured[i]);
    end
    tap.tick(1'b1, 1'b0, unused);
    check(model_state == 15, "not in Update-IR");
    check(dut.instruction == IR_IDCODE, "the instruction changed on the rising edge that enters Update-IR");

    // drop tck by hand for the falling edge in Update-IR
    tap.tck = 1'b0;
    #1ns;
    check(dut.instruction == IR_MBIST_STATUS, "the instruction did not change on the falling edge in Update-IR");
    tap.tick(1'b0, 1'b0, unused);

    $display("tb_tap: IDCODE on the falling edge in Test-Logic-Reset reached through tms");
    tap.tick(1'b1, 1'b0, unused);
    tap.tick(1'b1, 1'b0, unused);
    tap.tick(1'b1, 1'b0, unused);
    check(dut.state == dut.TEST_LOGIC_RESET, "tms did not reach Test-Logic-Reset");
    check(dut.instruction == IR_MBIST_STATUS, "IDCODE taken on the rising edge that enters Test-Logic-Reset");
    tap.tck = 1'b0;
    #1ns;
    check(dut.instruction == IR_IDCODE, "IDCODE not taken on the falling edge in Test-Logic-Reset");
    tap.tick(1'b0, 1'b0, unused);

    $display("tb_tap: trst_n acts without tck in Shift-DR");
    tap.tick(1'b1, 1'b0, unused);
    tap.tick(1'b0, 1'b0, unused);
    tap.tick(1'b0, 1'b0, unused);
    tap.tick(1'b0, 1'b0, unused);
    check(tap.tdo_en === 1'b1, "tdo_en is not high in Shift-DR");
    #5ns;
    tap.trst_n = 1'b0;
    #1ns;
    check(tap.tdo_en === 1'b0, "trst_n did not clear tdo_en at once");
    check(dut.state == dut.TEST_LOGIC_RESET, "trst_n did not reset the state at once");
    #20ns;
    tap.trst_n = 1'b1;
    #20ns;
    tap.idle(1);

    $display("tb_tap: scan shift holds the reset off");
    tap.shift_ir(IR_BYPASS, captured);
    tap.tick(1'b1, 1'b0, unused);
    test_mode = 1'b1;
    scan_en = 1'b1;
    tap.trst_n = 1'b0;
    #1ns;
    check(dut.state == dut.SELECT_DR, "trst_n reset the TAP during scan shift");
    check(dut.instruction == IR_BYPASS, "trst_n reset the instruction during scan shift");
    scan_en = 1'b0;
    #1ns;
    check(dut.state == dut.TEST_LOGIC_RESET, "trst_n did not act in capture");
    test_mode = 1'b0;
    tap.trst_n = 1'b1;
    tap.idle(1);

    $display("tb_tap: random tms walk against the reference");
    for (int i = 0; i < 4000; i++) begin
      tap.tick($urandom_range(0, 1), $urandom_range(0, 1), unused);
      if (int'(dut.state) != model_state) begin
        state_mismatches++;
      end
    end
    check(state_mismatches == 0, $sformatf("%0d state mismatches in the tms walk", state_mismatches));

    if (errors == 0) begin
      $display("tb_tap: PASS");
    end else begin
      $fatal(1, "tb_tap: %0d errors", errors);
    end
    $finish;
  end

endmodule
