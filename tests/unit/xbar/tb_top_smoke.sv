// Top-level smoke testbench
module tb_top_smoke;

  import ibc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_data = '0;
  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [255:0] wr_data = '0;
  logic smp_valid;
  logic smp_ready = 1'b1;
  logic [479:0] smp_data;
  logic [7:0] smp_tag;
  logic smp_last;
  logic smp_err;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // clocks of 1 ns, 10 ns and 40 ns
  always #500 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;
  always #20000 tck = ~tck;

  ibc_top dut (.*);

  // Known pattern of the buffer
  function automatic logic [9:0] luma(int x, int y);
    return 10'((5 * x + 67 * y + 3) % 1024);
  endfunction

  function automatic logic [9:0] chroma(int plane, int cx, int cy);
    return plane == 0 ? 10'((11 * cx + 29 * cy + 100) % 1024) : 10'((13 * cx + 7 * cy + 500) % 1024);
  endfunction

  // fault injection for the bench's own check
  string fault = "none";

  function automatic logic [255:0] write_word(int tx, int ty);
    logic [255:0] word;
    word = '0;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        word[10*(4*r + c) +: 10] = luma(4*tx + c, 4*ty + r);
      end
    end
    if (fault == "pattern" && tx == 2 && ty == 1) begin
      word[0] = !word[0];
    end
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        word[160 + 10*(2*r + c) +: 10] = chroma(0, 2*tx + c, 2*ty + r);
        word[200 + 10*(2*r + c) +: 10] = chroma(1, 2*tx + c, 2*ty + r);
      end
    end
    word[245:240] = 6'(tx);
    word[250:246] = 5'(ty);
    return word;
  endfunction

  function automatic logic [479:0] expected_samples(int x, int y, bit mask, bit err);
    logic [479:0] word;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++) begin
        word[10*(8*r + i) +: 10] = (mask && i >= 4) ? 10'd0 : err ? 10'd512 : luma((x + i) % 256, (y + r) % 128);
      end
    end
    for (int plane = 0; plane < 2; plane++) begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < 4; i++) begin
          word[320 + 80*plane + 10*(4*r + i) +: 10] = (mask && i >= 2) ? 10'd0 : err ? 10'd512 :
            chroma(plane, (x/2 + i) % 128, (y/2 + r) % 64);
        end
      end
    end
    return word;
  endfunction

  // Request words
  function automatic logic [63:0] fetch_word(int block_x, int block_y, int log_width, int log_height,
                                             int vector_x, int vector_y, int tag);
    logic [63:0] word;
    word = '0;
    word[63:62] = OP_FETCH;
    word[61:56] = 6'(block_x / 4);
    word[55:51] = 5'(block_y / 4);
    word[50:48] = 3'(log_width);
    word[47:45] = 3'(log_height);
    word[44:36] = 9'(vector_x);
    word[35:28] = 8'(vector_y);
    word[7:0] = 8'(tag);
    return word;
  endfunction

  function automatic logic [63:0] region_word(int region, bit set);
    logic [63:0] word;
    word = '0;
    word[63:62] = OP_REGION;
    word[61:59] = 3'(region);
    word[58] = set;
    return word;
  endfunction

  // Drivers act on the falling edge and checkers on the rising edge
  int cycle = 0;
  int errors = 0;
  int passed = 0;
  int fetch_edge = -1;
  int reset_edges = -1;
  logic [31:0] status;

  // cycles from rst_n falling to req_ready, wr_ready and smp_valid low
  localparam int RESET_CYCLES = 5;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic send_request(logic [63:0] word);
    req_valid <= 1'b1;
    req_data <= word;
    @(posedge clk);
    while (!req_ready) begin
      @(posedge clk);
    end
    if (word[63:62] == OP_FETCH) begin
      fetch_edge = cycle;
    end
    @(negedge clk);
    req_valid <= 1'b0;
  endtask

  task automatic send_write(logic [255:0] word);
    wr_valid <= 1'b1;
    wr_data <= word;
    @(posedge clk);
    while (!wr_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    wr_valid <= 1'b0;
  endtask

  // Check every window as it leaves, and its distance from the FETCH
  typedef struct {
    int x;
    int y;
    bit mask;
    bit err;
    int tag;
    bit last;
    int latency;
  } window_t;

  window_t expected [$];

  // Windows that leave while rst_n is low are dropped by the reset and not checked.
  always @(posedge clk) begin
    if (rst_n && smp_valid && smp_ready) begin
      if (expected.size() == 0) begin
        $error("window with tag %0d and none expected", smp_tag);
        errors++;
      end else begin
        window_t head;
        logic [479:0] samples;
        head = expected.pop_front();
        samples = expected_samples(head.x, head.y, head.mask, head.err);
        if (smp_data !== samples || smp_tag !== 8'(head.tag) || smp_last !== head.last || smp_err !== head.err) begin
          $error("window at (%0d, %0d) tag %0d wrong: tag %0d last %b err %b", head.x, head.y, head.tag, smp_tag, smp_last, smp_err);
          for (int s = 0; s < 48; s++) begin
            if (smp_data[10*s +: 10] !== samples[10*s +: 10]) begin
              $display("  sample %0d: got %0d, expected %0d", s, smp_data[10*s +: 10], samples[10*s +: 10]);
            end
          end
          errors++;
        end else begin
          passed++;
        end
        if (cycle - fetch_edge != head.latency) begin
          $error("window tag %0d left %0d cycles after its FETCH, expected %0d", head.tag, cycle - fetch_edge, head.latency);
          errors++;
        end
      end
    end
  end

  task automatic expect_window(int x, int y, bit mask, int tag, bit last, int latency, bit err = 1'b0);
    window_t window;
    window.x = x;
    window.y = y;
    window.mask = mask;
    window.err = err;
    window.tag = tag;
    window.last = last;
    window.latency = latency;
    expected.push_back(window);
  endtask

  task automatic wait_windows();
    for (int n = 0; n < 100 && expected.size() != 0; n++) begin
      @(negedge clk);
    end
    if (expected.size() != 0) begin
      $error("%0d windows never came out", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // TAP access, driven on the falling edge of tck
  task automatic tap_step(bit mode, bit data);
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int n = 0; n < 4; n++) begin
      tap_step(n == 3, code[n]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_data(int length, logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int n = 0; n < length; n++) begin
      @(negedge tck);
      tms <= n == length - 1;
      tdi <= data_in[n];
      @(posedge tck);
      data_out[n] = tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault != "none") begin
      $display("tb_top_smoke: fault injected: %s", fault);
    end

    // reset every domain
    $display("tb_top_smoke: reset");
    repeat (10) @(negedge clk);
    trst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    rst_n <= 1'b1;
    for (int n = 0; n < 2000 && !(req_ready && wr_ready); n++) begin
      @(negedge clk);
    end
    if (!(req_ready && wr_ready)) begin
      $error("req_ready and wr_ready never rose after reset");
      errors++;
    end
    if ($isunknown({smp_valid, smp_tag, smp_last, smp_err, ring_out_valid, tdo, tdo_en, scan_out})) begin
      $error("a control output is unknown after reset");
      errors++;
    end

    // Write tiles 0 to 4 of rows 0 to 4 and make region 0 valid
    $display("tb_top_smoke: writing 25 tiles");
    send_request(region_word(0, 1'b1));
    for (int ty = 0; ty < 5; ty++) begin
      for (int tx = 0; tx < 5; tx++) begin
        send_write(write_word(tx, ty));
      end
    end
    repeat (60) @(negedge clk);

    // An 8x4 block at (32, 16) with vector (-27, -13) reads from (5, 3)
    $display("tb_top_smoke: FETCH of an 8x4 block from (5, 3)");
    expect_window(5, 3, 1'b0, 8'h5A, 1'b1, 8);
    send_request(fetch_word(32, 16, 3, 2, -27, -13, 8'h5A));
    wait_windows();

    // A 4x4 block from (6, 2) has its right half masked
    $display("tb_top_smoke: FETCH of a 4x4 block from (6, 2)");
    expect_window(6, 2, 1'b1, 8'h21, 1'b1, 8);
    send_request(fetch_word(32, 16, 2, 2, -26, -14, 8'h21));
    wait_windows();

    // A 16x8 block from (1, 1) returns four windows, one a cycle
    $display("tb_top_smoke: FETCH of a 16x8 block from (1, 1)");
    expect_window(1, 1, 1'b0, 8'h33, 1'b0, 8);
    expect_window(9, 1, 1'b0, 8'h33, 1'b0, 9);
    expect_window(1, 5, 1'b0, 8'h33, 1'b0, 10);
    expect_window(9, 5, 1'b0, 8'h33, 1'b1, 11);
    send_request(fetch_word(16, 0, 4, 3, -15, 1, 8'h33));
    wait_windows();

    repeat (20) @(negedge clk);
    if (smp_valid !== 1'b0) begin
      $error("smp_valid high with nothing fetched");
      errors++;
    end

    // Core reset with a 16x16 FETCH in flight
    $display("tb_top_smoke: core reset in the middle of a 16x16 FETCH");
    for (int row = 0; row < 4; row++) begin
      expect_window(1, 1 + 4 * row, 1'b0, 8'h44, 1'b0, 8 + 2 * row);
      expect_window(9, 1 + 4 * row, 1'b0, 8'h44, row == 3, 9 + 2 * row);
    end
    send_request(fetch_word(16, 0, 4, 4, -15, 1, 8'h44));
    repeat (9) @(negedge clk);
    rst_n <= 1'b0;
    for (int n = 1; n <= 10; n++) begin
      @(negedge clk);
      if (!req_ready && !wr_ready && !smp_valid) begin
        reset_edges = n;
        break;
      end
    end
    $display("tb_top_smoke: req_ready, wr_ready and smp_valid low %0d cycles after rst_n fell", reset_edges);
    if (reset_edges < 0 || reset_edges > RESET_CYCLES) begin
      $error("ready and valid outputs still high %0d cycles after rst_n fell", RESET_CYCLES);
      errors++;
    end
    repeat (8) @(negedge clk);
    expected.delete();
    rst_n <= 1'b1;

    // A FETCH in the first cycle after the reset reads invalid regions, and the stored samples stay
    $display("tb_top_smoke: FETCH in the first cycle after reset");
    for (int n = 0; n < 2000 && !req_ready; n++) begin
      @(negedge clk);
    end
    expect_window(5, 3, 1'b0, 8'h66, 1'b1, 8, 1'b1);
    send_request(fetch_word(32, 16, 3, 2, -27, -13, 8'h66));
    wait_windows();
    expect_window(5, 3, 1'b0, 8'h67, 1'b1, 8);
    send_request(region_word(0, 1'b1));
    send_request(fetch_word(32, 16, 3, 2, -27, -13, 8'h67));
    wait_windows();

    // Ring reset alone while a 16x16 FETCH runs, and a FETCH after it
    $display("tb_top_smoke: ring reset in the middle of a 16x16 FETCH");
    for (int row = 0; row < 4; row++) begin
      expect_window(1, 1 + 4 * row, 1'b0, 8'h68, 1'b0, 8 + 2 * row);
      expect_window(9, 1 + 4 * row, 1'b0, 8'h68, row == 3, 9 + 2 * row);
    end
    send_request(fetch_word(16, 0, 4, 4, -15, 1, 8'h68));
    repeat (4) @(negedge clk);
    ring_rst_n <= 1'b0;
    repeat (30) @(negedge clk);
    ring_rst_n <= 1'b1;
    wait_windows();
    expect_window(5, 3, 1'b0, 8'h69, 1'b1, 8);
    send_request(fetch_word(32, 16, 3, 2, -27, -13, 8'h69));
    wait_windows();

    // BIST through the TAP with a TAP reset in the middle, then every region is invalid again
    $display("tb_top_smoke: BIST through the TAP");
    if (fault == "bist") begin
      force dut.bist_fail[6] = 1'b1;
    end
    repeat (6) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_instruction(IR_IDCODE);
    tap_data(32, '0, status);
    if (status !== IDCODE) begin
      $error("IDCODE reads %h", status);
      errors++;
    end
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'd1, status);
    repeat (200) @(negedge clk);
    if (req_ready !== 1'b0 || wr_ready !== 1'b0) begin
      $error("req_ready or wr_ready high while BIST runs");
      errors++;
    end

    // A TAP reset while BIST runs must leave the run to finish and report
    @(negedge tck);
    trst_n <= 1'b0;
    @(negedge tck);
    trst_n <= 1'b1;
    tap_step(1'b0, 1'b0);
    repeat (3000) @(negedge clk);
    tap_instruction(IR_MBIST_STATUS);
    tap_data(18, '0, status);
    $display("tb_top_smoke: MBIST_STATUS done %b pass %b fail map %h", status[0], status[1], status[17:2]);
    if (status[1:0] !== 2'b11 || status[17:2] !== '0) begin
      $error("BIST status wrong");
      errors++;
    end
    for (int n = 0; n < 2000 && !req_ready; n++) begin
      @(negedge clk);
    end
    expect_window(5, 3, 1'b0, 8'h70, 1'b1, 8, 1'b1);
    send_request(fetch_word(32, 16, 3, 2, -27, -13, 8'h70));
    wait_windows();

    $display("tb_top_smoke: %0d passed, %0d failed", passed, errors);
    if (errors != 0) begin
      $fatal(1, "tb_top_smoke: FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #20000000;
    $fatal(1, "tb_top_smoke: timeout");
  end

endmodule
