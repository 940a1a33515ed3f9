// Four-state reset testbench
`timescale 1ns / 1ps
module tb_xprop;

  import ibc_pkg::SCAN_CHAINS;

  localparam int RESET_CYCLES = 16;
  localparam int CONFIG_WAIT_CYCLES = 1000;
  localparam int WINDOW_WAIT_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  wire req_ready;
  logic [63:0] req_data = '0;
  logic wr_valid = 1'b0;
  wire wr_ready;
  logic [255:0] wr_data = '0;
  wire smp_valid;
  logic smp_ready = 1'b1;
  wire [479:0] smp_data;
  wire [7:0] smp_tag;
  wire smp_last;
  wire smp_err;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire tdo_en;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  ibc_top dut (.*);

  always #0.5 clk = !clk;
  always #5 ring_clk = !ring_clk;
  always #20 tck = !tck;

  // Gather the control outputs
  // The partitions' outputs are read through their instances, which the
  // netlist keeps under the same names as the RTL.
  localparam int WATCHED = 39;
  logic [WATCHED-1:0] watched;
  string watched_name [WATCHED];

  assign watched[0] = req_ready;
  assign watched[1] = wr_ready;
  assign watched[2] = smp_valid;
  assign watched[3] = smp_last;
  assign watched[4] = smp_err;
  assign watched[12:5] = smp_tag;
  assign watched[13] = ring_out_valid;
  assign watched[14] = tdo_en;
  assign watched[15] = dut.u_bank0.wb_credit;
  assign watched[16] = dut.u_bank1.wb_credit;
  assign watched[17] = dut.u_bank2.wb_credit;
  assign watched[18] = dut.u_bank3.wb_credit;
  assign watched[19] = dut.u_bank4.wb_credit;
  assign watched[20] = dut.u_bank5.wb_credit;
  assign watched[21] = dut.u_bank6.wb_credit;
  assign watched[22] = dut.u_bank7.wb_credit;
  assign watched[24:23] = dut.u_bank0.bist_fail;
  assign watched[26:25] = dut.u_bank1.bist_fail;
  assign watched[28:27] = dut.u_bank2.bist_fail;
  assign watched[30:29] = dut.u_bank3.bist_fail;
  assign watched[32:31] = dut.u_bank4.bist_fail;
  assign watched[34:33] = dut.u_bank5.bist_fail;
  assign watched[36:35] = dut.u_bank6.bist_fail;
  assign watched[38:37] = dut.u_bank7.bist_fail;

  initial begin
    watched_name[0] = "req_ready";
    watched_name[1] = "wr_ready";
    watched_name[2] = "smp_valid";
    watched_name[3] = "smp_last";
    watched_name[4] = "smp_err";
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      watched_name[5 + bit_index] = $sformatf("smp_tag[%0d]", bit_index);
      watched_name[15 + bit_index] = $sformatf("u_bank%0d.wb_credit", bit_index);
    end
    watched_name[13] = "ring_out_valid";
    watched_name[14] = "tdo_en";
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      watched_name[23 + bit_index] = $sformatf("u_bank%0d.bist_fail[%0d]", bit_index / 2, bit_index % 2);
    end
  end

  // Check every output between clock edges once the resets have acted
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles [WATCHED];
  int unknown_total = 0;
  int problems = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int index = 0; index < WATCHED; index++) begin
        if (watched[index] !== 1'b0 && watched[index] !== 1'b1) begin
          if (unknown_cycles[index] == 0) begin
            $display("xprop: %s is unknown at %0.1f ns", watched_name[index], $realtime);
          end
          unknown_cycles[index]++;
          unknown_total++;
        end
      end
    end
  end

  // Count the windows that leave
  int windows = 0;

  always @(negedge clk) begin
    if (checking && smp_valid === 1'b1 && smp_ready === 1'b1) windows++;
  end

  // Send one request
  task automatic send_request(logic [63:0] word);
    @(negedge clk);
    req_valid = 1'b1;
    req_data = word;
    while (req_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    req_valid = 1'b0;
    req_data = '0;
  endtask

  // Send one reconstructed tile
  task automatic send_write(int tile_x, int tile_y, logic [239:0] tile);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_data = {5'd0, 5'(tile_y), 6'(tile_x), tile};
    while (wr_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    wr_valid = 1'b0;
    wr_data = '0;
  endtask

  // Build request words
  function automatic logic [63:0] fetch(int x, int y, int log_width, int log_height, int tag);
    return {2'd0, 6'(x), 5'(y), 3'(log_width), 3'(log_height), 9'd0, 8'd0, 20'd0, 8'(tag)};
  endfunction

  function automatic logic [63:0] claim(int tile_x, int tile_y);
    return {2'd1, 6'(tile_x), 5'(tile_y), 4'd0, 4'd0, 43'd0};
  endfunction

  function automatic logic [63:0] region(int index, bit set);
    return {2'd2, 3'(index), set, 58'd0};
  endfunction

  // Send one ring word
  task automatic ring_word(logic [15:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Step the TAP once
  task automatic tap_step(bit mode);
    @(negedge tck);
    tms = mode;
    @(posedge tck);
  endtask

  // Pulse one reset while the others stay high
  task automatic pulse_core_reset();
    $display("xprop: core reset alone");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Wait for both ready outputs
  task automatic wait_for_ready(string after);
    int cycles = 0;
    while (!(req_ready === 1'b1 && wr_ready === 1'b1) && cycles < CONFIG_WAIT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= CONFIG_WAIT_CYCLES) begin
      $display("xprop: req_ready and wr_ready still low %0d cycles after %s", cycles, after);
      problems++;
    end else begin
      $display("xprop: ready %0d cycles after %s", cycles, after);
    end
  endtask

  initial begin
    for (int index = 0; index < WATCHED; index++) unknown_cycles[index] = 0;

    // Reset every domain
    $display("xprop: resets low");
    repeat (RESET_CYCLES) @(negedge clk);
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop: resets released at %0.1f ns, checking %0d outputs", $realtime, WATCHED);

    // Wait for the configuration from the ring
    wait_for_ready("the resets");

    // Run a little traffic through every output
    send_request(region(0, 1'b1));
    send_write(0, 0, {8{30'h1555_5555}});
    send_write(1, 0, {8{30'h2AAA_AAAA}});
    send_request(claim(2, 0));
    send_write(2, 0, {8{30'h0F0F_0F0F}});
    send_request(fetch(0, 0, 3, 2, 8'h11));
    send_request(fetch(16, 0, 3, 2, 8'h22));
    send_request(fetch(1, 0, 2, 3, 8'h33));
    repeat (WINDOW_WAIT_CYCLES) @(posedge clk);
    $display("xprop: %0d windows returned, 4 expected", windows);
    if (windows != 4) problems++;

    // Read the ring's ID register and shift the TAP's IDCODE
    ring_word({1'b0, 7'h1C, 8'h00});
    ring_word(16'h0000);
    repeat (4) @(negedge ring_clk);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    repeat (32) tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    $display("xprop: ring read and TAP shift done");

    // Reset each domain alone
    pulse_core_reset();
    wait_for_ready("the core reset");
    $display("xprop: ring reset alone");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    $display("xprop: TAP reset alone");
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (4) @(negedge tck);
    send_request(fetch(0, 0, 3, 2, 8'h44));
    repeat (40) @(posedge clk);

    // Report
    checking = 1'b0;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("xprop: %s unknown in %0d of %0d cycles", watched_name[index], unknown_cycles[index],
                 checked_cycles);
      end
    end
    $display("xprop: %0d outputs over %0d cycles, %0d unknown samples", WATCHED, checked_cycles,
             unknown_total);
    if (unknown_total != 0 || problems != 0) $fatal(1, "xprop: FAIL");
    $display("xprop: PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $fatal(1, "xprop: FAIL, timeout");
  end

endmodule
