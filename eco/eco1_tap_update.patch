ECO 1 of release 1.0: IEEE 1149.1 update timing of the TAP (release 1.1)

The instruction register and the start request of MBIST_CTRL change on the
falling edge of tck, and the benches follow. Apply with patch -p1 to a copy of
rtl/, tb/ and tests/unit/test/, as make does under build/eco1/src.

diff --git a/rtl/ibc_tap.sv b/rtl/ibc_tap.sv
index 6e0a604..b53b30c 100644
--- a/rtl/ibc_tap.sv
+++ b/rtl/ibc_tap.sv
@@ -88,7 +88,10 @@ module ibc_tap
     end
   end
 
-  always_ff @(posedge tck or negedge tap_rst_n) begin
+  // Update the instruction on the falling edge
+  // IEEE 1149.1 changes the instruction in Update-IR and Test-Logic-Reset on
+  // the falling edge of tck, half a cycle after the state is entered.
+  always_ff @(negedge tck or negedge tap_rst_n) begin
     if (!tap_rst_n) begin
       instruction <= IR_IDCODE;
     end else if (state == TEST_LOGIC_RESET) begin
@@ -150,20 +153,23 @@ module ibc_tap
   end
 
   // Request start from clk
+  // MBIST_CTRL's update stage acts on the falling edge in Update-DR, so the
+  // request leaves at once when no handshake is in progress, even if tck then
+  // stays low. A start loaded during a handshake waits in start_pending.
   logic start_pending;
 
-  always_ff @(posedge tck or negedge tap_rst_n) begin
+  always_ff @(negedge tck or negedge tap_rst_n) begin
     if (!tap_rst_n) begin
       start_pending <= 1'b0;
       start_req <= 1'b0;
     end else begin
-      if (load_start) begin
+      if (load_start & (start_req | ack_sync)) begin
         start_pending <= 1'b1;
       end else if (start_pending & !start_req & !ack_sync) begin
         start_pending <= 1'b0;
       end
 
-      if (start_pending & !start_req & !ack_sync) begin
+      if ((load_start | start_pending) & !start_req & !ack_sync) begin
         start_req <= 1'b1;
       end else if (start_req & ack_sync) begin
         start_req <= 1'b0;
diff --git a/tb/ibc_tb.sv b/tb/ibc_tb.sv
index 7f2e7f5..cf367ee 100644
--- a/tb/ibc_tb.sv
+++ b/tb/ibc_tb.sv
@@ -1009,6 +1009,39 @@ module ibc_tb;
     status = out[17:0];
   endtask
 
+  // Stop tck at its next falling edge. Call right after a rising edge.
+  task automatic tap_stop_clock();
+    tck_stopped = 1;
+    if (tck) @(negedge tck);
+  endtask
+
+  // Set tms for the first rising edge, then let tck run again. The quarter
+  // period keeps tms away from the clock generator's edge times.
+  task automatic tap_restart_clock(bit mode);
+    #(TCK_PERIOD_NS / 4.0);
+    tms = mode;
+    tdi = 0;
+    #(TCK_PERIOD_NS / 4.0);
+    tck_stopped = 0;
+    @(posedge tck);
+    tap_state = tap_next(tap_state, mode);
+  endtask
+
+  // from Run-Test/Idle through Shift-DR into Update-DR, and stop tck low
+  // after the falling edge there
+  task automatic tap_shift_dr_to_update(bit [63:0] data_in, int length, output bit [63:0] data_out);
+    bit [127:0] modes;
+    bit [127:0] out;
+    modes = 128'b1;
+    modes[length + 2] = 1;
+    modes[length + 3] = 1;
+    tap_run(modes, 128'(data_in) << 3, length + 4, out);
+    data_out = 64'(out >> 3);
+    if (tap_state != UPD_DR) fail("TAP model not in Update-DR");
+    tap_stop_clock();
+    tap_update_time = $realtime;
+  endtask
+
   // ---------------------------------------------------------------------------
   // Test steps
 
@@ -2114,6 +2147,134 @@ module ibc_tb;
     bist_with_tck_stopped();
   endtask
 
+  // A start whose tck stops low after the falling edge in Update-DR must run
+  // and finish before tck runs again.
+  task automatic start_with_tck_low_in_update();
+    localparam real HOLD_NS = 4000.0;
+    int hold_cycles;
+    int fall_cycle;
+    int low_cycles;
+    bit [63:0] out;
+    $display("tap_update: start, then tck held low in Update-DR for %0.0f ns", HOLD_NS);
+
+    tap_load_ir(IR_MBIST_CTRL);
+    tap_shift_dr_to_update(64'd1, 1, out);
+    if (out[0] !== 1'b0) fail("MBIST_CTRL captured 1, expected 0");
+
+    // watch req_ready while tck is low
+    hold_cycles = int'(HOLD_NS / period_ns);
+    fall_cycle = -1;
+    low_cycles = 0;
+    for (int n = 1; n <= hold_cycles; n++) begin
+      @(posedge clk);
+      if (req_ready !== 1'b1) begin
+        if (fall_cycle < 0) fall_cycle = n;
+        low_cycles++;
+      end
+    end
+    if (fall_cycle < 0) begin
+      fail("no BIST run while tck was held low after the falling edge in Update-DR (req_ready never fell)");
+    end
+    else begin
+      $display("tap_update: req_ready fell %0d clk cycles after the falling edge in Update-DR, low for %0d cycles",
+               fall_cycle, low_cycles);
+    end
+
+    // Allow 3 cycles to the synchronized start, 1 for the start phase and 4
+    // for the settle phase in which req_ready falls.
+    if (fall_cycle > 8) begin
+      fail($sformatf("req_ready fell %0d clk cycles after the falling edge in Update-DR", fall_cycle));
+    end
+    if (req_ready !== 1'b1) fail("req_ready still low at the end of the tck hold");
+
+    // restart tck, leave Update-DR and read the status once
+    $display("tap_update: tck restarted, first MBIST_STATUS read");
+    tap_restart_clock(0);
+    tap_load_ir(IR_MBIST_STATUS);
+    tap_shift_dr(64'd0, 18, out);
+    $display("tap_update: first MBIST_STATUS read 0x%05h", out[17:0]);
+    if (out[17:0] !== 18'h00003) begin
+      fail($sformatf("first MBIST_STATUS read 0x%05h after tck was held low in Update-DR, expected 0x00003",
+                     out[17:0]));
+    end
+    model.bist_complete();
+  endtask
+
+  // A second start with tck running shows that the start handshake is idle.
+  task automatic start_with_tck_running();
+    bit done;
+    int cycles;
+    realtime started;
+    $display("tap_update: second start with tck running");
+    bist_start();
+    started = tap_update_time;
+    tap_load_ir(IR_MBIST_STATUS);
+    bist_poll_done(done);
+    if (done) fail("MBIST_STATUS still done right after the second start");
+    run_bist("second start with tck running", 1, cycles);
+    cycles = int'(($realtime - started) / period_ns);
+    $display("tap_update: second run read back %0d clk cycles after its Update-DR", cycles);
+    model.bist_complete();
+  endtask
+
+  // A 10 ns trst_n pulse with tck stopped in Shift-DR must leave the TAP in
+  // Test-Logic-Reset with IDCODE selected.
+  task automatic short_tap_reset();
+    bit [127:0] steps_out;
+    bit [63:0] out;
+    $display("tap_update: 10 ns trst_n pulse with tck stopped in Shift-DR");
+    tap_load_ir(IR_BYPASS);
+    tap_run(128'b001, '0, 3, steps_out);
+    if (tap_state != SH_DR) fail("TAP model not in Shift-DR");
+    tap_stop_clock();
+
+    // pulse trst_n between the tck edges
+    #(TCK_PERIOD_NS / 4.0);
+    if (tdo_en !== 1'b1) fail("tdo_en low in Shift-DR before the trst_n pulse");
+    trst_n = 0;
+    #10.0;
+    trst_n = 1;
+    tap_state = TLR;
+    #(TCK_PERIOD_NS / 4.0);
+    if (tdo_en !== 1'b0) fail("tdo_en still high after a 10 ns trst_n pulse");
+
+    // leave Test-Logic-Reset and read IDCODE without loading an instruction
+    tap_restart_clock(0);
+    tap_shift_dr(64'd0, 32, out);
+    $display("tap_update: data register after the trst_n pulse read 0x%08h", out[31:0]);
+    if (out[31:0] !== 32'h1BC1_0001) begin
+      fail($sformatf("after a 10 ns trst_n pulse the data register read 0x%08h, expected IDCODE 0x1BC10001",
+                     out[31:0]));
+    end
+  endtask
+
+  // A ring reset of exactly two ring_clk cycles must restore TIMEOUT.
+  task automatic short_ring_reset();
+    $display("tap_update: 20 ns ring_rst_n pulse");
+    ring_write(8'h02, 16'd300);
+    ring_expect(8'h02, 16'd300, "TIMEOUT before the ring reset");
+
+    // fall and rise on falling edges of ring_clk, so two rising edges see it low
+    @(negedge ring_clk);
+    ring_rst_n = 0;
+    #(2.0 * RING_PERIOD_NS);
+    ring_rst_n = 1;
+
+    // the node drops words at the first four edges after its reset
+    ring_wait(4);
+    ring_expect(8'h02, 16'd1024, "TIMEOUT after a 20 ns ring reset");
+    ring_expect(8'h01, 16'h0007, "CTRL after a 20 ns ring reset");
+  endtask
+
+  task automatic test_tap_update();
+    tap_check_on = 1;
+    tap_reset_by_tms();
+    start_with_tck_low_in_update();
+    start_with_tck_running();
+    short_tap_reset();
+    short_ring_reset();
+  endtask
+
   task automatic test_bist_resets();
     int cycles;
     int value;
@@ -2797,7 +2958,11 @@ module ibc_tb;
       "errors": test_errors();
       "resets": test_resets();
       "ring": test_ring();
-      "tap": test_tap();
+      "tap": begin
+        test_tap();
+        test_tap_update();
+      end
+      "tap_update": test_tap_update();
       "bist_resets": test_bist_resets();
       "idle": test_idle();
       "cases": test_cases();
diff --git a/tests/unit/test/tap_driver.sv b/tests/unit/test/tap_driver.sv
index 6069bcb..2f618c3 100644
--- a/tests/unit/test/tap_driver.sv
+++ b/tests/unit/test/tap_driver.sv
@@ -6,7 +6,8 @@ interface tap_driver;
   localparam time HALF_PERIOD = 20ns;
 
   logic tck = 1'b0;
-  logic trst_n = 1'b0;
+  // Start trst_n high, so that the first reset is an edge in every simulator
+  logic trst_n = 1'b1;
   logic tms = 1'b1;
   logic tdi = 1'b0;
   logic tdo;
diff --git a/tests/unit/test/tb_bist.sv b/tests/unit/test/tb_bist.sv
index 6e58ed7..0ae9e2f 100644
--- a/tests/unit/test/tb_bist.sv
+++ b/tests/unit/test/tb_bist.sv
@@ -339,7 +339,9 @@ module tb_bist;
           tap.idle(90);
         end
         begin
-          @(posedge tap.tck iff u_tap.load_start);
+          // Count from the edge that enters Update-DR, half a tck cycle
+          // before the start leaves
+          @(posedge tap.tck iff u_tap.state == u_tap.EXIT1_DR);
           #(offset * 1ns);
           core_reset(8);
         end
diff --git a/tests/unit/test/tb_tap.sv b/tests/unit/test/tb_tap.sv
index 9f5a717..dc1c25f 100644
--- a/tests/unit/test/tb_tap.sv
+++ b/tests/unit/test/tb_tap.sv
@@ -178,6 +178,35 @@ module tb_tap;
     tap.shift_dr(32, '0, data_out);
     check(data_out[31:0] == IDCODE, $sformatf("IDCODE after tms reset 0x%08h", data_out[31:0]));
 
+    $display("tb_tap: the instruction changes on the falling edge in Update-IR");
+    tap.tick(1'b1, 1'b0, unused);
+    tap.tick(1'b1, 1'b0, unused);
+    tap.tick(1'b0, 1'b0, unused);
+    tap.tick(1'b0, 1'b0, unused);
+    for (int i = 0; i < 4; i++) begin
+      tap.tick(i == 3, IR_MBIST_STATUS[i], captured[i]);
+    end
+    tap.tick(1'b1, 1'b0, unused);
+    check(model_state == 15, "not in Update-IR");
+    check(dut.instruction == IR_IDCODE, "the instruction changed on the rising edge that enters Update-IR");
+
+    // drop tck by hand for the falling edge in Update-IR
+    tap.tck = 1'b0;
+    #1ns;
+    check(dut.instruction == IR_MBIST_STATUS, "the instruction did not change on the falling edge in Update-IR");
+    tap.tick(1'b0, 1'b0, unused);
+
+    $display("tb_tap: IDCODE on the falling edge in Test-Logic-Reset reached through tms");
+    tap.tick(1'b1, 1'b0, unused);
+    tap.tick(1'b1, 1'b0, unused);
+    tap.tick(1'b1, 1'b0, unused);
+    check(dut.state == dut.TEST_LOGIC_RESET, "tms did not reach Test-Logic-Reset");
+    check(dut.instruction == IR_MBIST_STATUS, "IDCODE taken on the rising edge that enters Test-Logic-Reset");
+    tap.tck = 1'b0;
+    #1ns;
+    check(dut.instruction == IR_IDCODE, "IDCODE not taken on the falling edge in Test-Logic-Reset");
+    tap.tick(1'b0, 1'b0, unused);
+
     $display("tb_tap: trst_n acts without tck in Shift-DR");
     tap.tick(1'b1, 1'b0, unused);
     tap.tick(1'b0, 1'b0, unused);
