// Crossbar unit testbench
module tb_xbar;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic iss_valid = 1'b0;
  logic [7:0] iss_bank = '0;
  logic [63:0] iss_addr = '0;
  logic [3:0] iss_xlo = '0;
  logic [3:0] iss_ylo = '0;
  logic iss_mask = 1'b0;
  logic iss_err = 1'b0;
  logic [7:0] iss_tag = '0;
  logic iss_last = 1'b0;

  logic [7:0] wbus_valid = '0;
  logic [7:0] wbus_addr = '0;
  logic [239:0] wbus_data = '0;

  logic [7:0] cmd_valid;
  logic [63:0] cmd_addr;
  logic [31:0] cmd_rot;
  logic [7:0] wb_valid;
  logic [63:0] wb_addr;
  logic [1919:0] wb_data;
  logic [1919:0] tile_data;

  logic smp_valid;
  logic [479:0] smp_data;
  logic [7:0] smp_tag;
  logic smp_last;
  logic smp_err;
  logic smp_ready = 1'b1;
  logic out_credit;
  logic busy;

  always #500 clk = ~clk;

  ibc_xbar dut (
    .clk        (clk),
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
    .busy       (busy)
  );

  // Reference buffer, filled at random
  logic [9:0] luma [128][256];
  logic [9:0] cb [64][128];
  logic [9:0] cr [64][128];

  // Bank memories built from the reference buffer
  logic [239:0] memory [8][256];

  // fault injection for the bench's own check
  string fault = "none";

  function automatic logic [239:0] tile_word(int tx, int ty);
    logic [239:0] word;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        word[10*(4*r + c) +: 10] = luma[4*ty + r][4*tx + c];
      end
    end
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        word[160 + 10*(2*r + c) +: 10] = cb[2*ty + r][2*tx + c];
        word[200 + 10*(2*r + c) +: 10] = cr[2*ty + r][2*tx + c];
      end
    end
    return word;
  endfunction

  // Rotate a tile as the bank does: lane k of lane row r holds tile column (xoff + k) mod 4 and
  // tile row (yoff + r) mod 4, chroma by the upper offset bits.
  function automatic logic [239:0] rotate(logic [239:0] word, logic [3:0] rot);
    logic [239:0] rotated;
    int xoff;
    int yoff;
    xoff = int'(rot[1:0]);
    yoff = int'(rot[3:2]);
    if (fault == "rotation") begin
      xoff = (xoff + 1) % 4;
    end
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) begin
        rotated[10*(4*r + k) +: 10] = word[10*(4*((yoff + r) % 4) + (xoff + k) % 4) +: 10];
      end
    end
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 2; k++) begin
        rotated[160 + 10*(2*r + k) +: 10] = word[160 + 10*(2*((yoff/2 + r) % 2) + (xoff/2 + k) % 2) +: 10];
        rotated[200 + 10*(2*r + k) +: 10] = word[200 + 10*(2*((yoff/2 + r) % 2) + (xoff/2 + k) % 2) +: 10];
      end
    end
    return rotated;
  endfunction

  // Bank model: command register, SRAM read, rotation into the output register
  logic [7:0] bank_cmd_valid;
  logic [7:0] bank_cmd_addr [8];
  logic [3:0] bank_cmd_rot [8];
  logic [7:0] bank_read_valid;
  logic [239:0] bank_read_word [8];
  logic [3:0] bank_read_rot [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_ff @(posedge clk) begin
      bank_cmd_valid[b] <= cmd_valid[b];
      bank_cmd_addr[b] <= cmd_addr[8*b +: 8];
      bank_cmd_rot[b] <= cmd_rot[4*b +: 4];
      bank_read_valid[b] <= bank_cmd_valid[b];
      if (bank_cmd_valid[b]) begin
        bank_read_word[b] <= memory[b][bank_cmd_addr[b]];
        bank_read_rot[b] <= bank_cmd_rot[b];
      end
      if (bank_read_valid[b]) begin
        tile_data[240*b +: 240] <= rotate(bank_read_word[b], bank_read_rot[b]);
      end
    end
  end

  // Expected windows, computed straight from the reference buffer
  typedef struct {
    logic [479:0] data;
    logic [7:0] tag;
    logic last;
    logic err;
    int issued;
  } window_t;

  window_t expected [$];

  function automatic logic [479:0] expected_samples(int x, int y, bit mask, bit err);
    logic [479:0] word;
    logic [9:0] value;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++) begin
        value = luma[(y + r) % 128][(x + i) % 256];
        if (mask && i >= 4) begin
          value = 10'd0;
        end else if (err) begin
          value = 10'd512;
        end
        word[10*(8*r + i) +: 10] = value;
      end
    end
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 4; i++) begin
        for (int plane = 0; plane < 2; plane++) begin
          if (plane == 0) begin
            value = cb[(y/2 + r) % 64][(x/2 + i) % 128];
          end else begin
            value = cr[(y/2 + r) % 64][(x/2 + i) % 128];
          end
          if (mask && i >= 2) begin
            value = 10'd0;
          end else if (err) begin
            value = 10'd512;
          end
          word[320 + 80*plane + 10*(4*r + i) +: 10] = value;
        end
      end
    end
    return word;
  endfunction

  // Counters and checks
  int cycle = 0;
  int errors = 0;
  int passed = 0;
  int credits = ibc_pkg::OUT_QUEUE;
  int in_flight = 0;
  int latency_checked = 0;
  int credit_stalls = 0;
  bit check_latency = 1'b0;

  // Drivers act on the falling edge and checkers on the rising edge, so they never race.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // compare every window taken at the output
  always @(posedge clk) begin
    if (!rst && smp_valid && smp_ready) begin
      if (expected.size() == 0) begin
        $error("cycle %0d: window with tag %0d and none expected", cycle, smp_tag);
        errors++;
      end else begin
        window_t head;
        head = expected.pop_front();
        if (smp_data !== head.data || smp_tag !== head.tag || smp_last !== head.last || smp_err !== head.err) begin
          $error("cycle %0d: window tag %0d mismatch", cycle, head.tag);
          for (int s = 0; s < 48; s++) begin
            if (smp_data[10*s +: 10] !== head.data[10*s +: 10]) begin
              $display("  sample %0d: got %0d, expected %0d", s, smp_data[10*s +: 10], head.data[10*s +: 10]);
            end
          end
          errors++;
        end else begin
          passed++;
        end
        // A window on the issue port in cycle 3 is taken in cycle 8.
        if (check_latency) begin
          if (cycle - head.issued != 5) begin
            $error("cycle %0d: window tag %0d taken %0d cycles after issue, expected 5", cycle, head.tag, cycle - head.issued);
            errors++;
          end
          latency_checked++;
        end
      end
    end
  end

  // Track credits as the tracker does. Busy must be high from issue up to and including the cycle
  // of the credit pulse.
  always @(posedge clk) begin
    if (!rst) begin
      if ((in_flight > 0 || iss_valid) && !busy) begin
        $error("cycle %0d: busy low with %0d windows in flight", cycle, in_flight);
        errors++;
      end
      if (out_credit) begin
        credits++;
        in_flight--;
      end
      if (credits > ibc_pkg::OUT_QUEUE) begin
        $error("cycle %0d: more credits returned than windows issued", cycle);
        errors++;
      end
    end
  end

  // Write bus: west banks in the same cycle, east banks one cycle later
  logic [7:0] last_wbus_valid = '0;
  logic [7:0] last_wbus_addr;
  logic [239:0] last_wbus_data;

  always @(posedge clk) begin
    logic [7:0] expect_valid;
    last_wbus_valid <= rst ? 8'd0 : wbus_valid;
    last_wbus_addr <= wbus_addr;
    last_wbus_data <= wbus_data;
    if (!rst) begin
      expect_valid = (wbus_valid & 8'h33) | (last_wbus_valid & 8'hCC);
      if (wb_valid !== expect_valid) begin
        $error("cycle %0d: wb_valid %b, expected %b", cycle, wb_valid, expect_valid);
        errors++;
      end
      for (int b = 0; b < 8; b++) begin
        if (expect_valid[b]) begin
          if (b % 4 < 2 && (wb_addr[8*b +: 8] !== wbus_addr || wb_data[240*b +: 240] !== wbus_data)) begin
            $error("cycle %0d: bank %0d write address or data wrong", cycle, b);
            errors++;
          end
          if (b % 4 >= 2 && (wb_addr[8*b +: 8] !== last_wbus_addr || wb_data[240*b +: 240] !== last_wbus_data)) begin
            $error("cycle %0d: bank %0d write address or data wrong", cycle, b);
            errors++;
          end
        end
      end
    end
  end

  // Issue one window as the tracker would
  task automatic issue_window(int x, int y, bit mask, bit err, int tag, bit last);
    logic [7:0] banks;
    logic [63:0] addresses;
    window_t window;
    int lanes;
    banks = '0;
    addresses = '0;
    lanes = mask ? 4 : 8;
    for (int i = 0; i < lanes; i++) begin
      for (int r = 0; r < 4; r++) begin
        int tx;
        int ty;
        int b;
        tx = ((x + i) % 256) / 4;
        ty = ((y + r) % 128) / 4;
        b = tx % 4 + 4 * (ty % 2);
        banks[b] = 1'b1;
        addresses[8*b +: 8] = {4'(ty / 2), 4'(tx / 4)};
      end
    end
    while (credits == 0) begin
      credit_stalls++;
      iss_valid <= 1'b0;
      @(negedge clk);
    end
    credits--;
    in_flight++;
    iss_valid <= 1'b1;
    iss_bank <= banks;
    iss_addr <= addresses;
    iss_xlo <= 4'(x);
    iss_ylo <= 4'(y);
    iss_mask <= mask;
    iss_err <= err;
    iss_tag <= 8'(tag);
    iss_last <= last;
    window.data = expected_samples(x, y, mask, err);
    window.tag = 8'(tag);
    window.last = last;
    window.err = err;
    window.issued = cycle;
    expected.push_back(window);
    @(negedge clk);
    iss_valid <= 1'b0;
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || in_flight != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0 || in_flight != 0) begin
      $error("%0d windows never came out, %0d credits missing", expected.size(), in_flight);
      errors++;
    end
  endtask

  task automatic reset_cycles(int count);
    rst <= 1'b1;
    iss_valid <= 1'b0;
    wbus_valid <= '0;
    repeat (count) @(negedge clk);
    rst <= 1'b0;
    expected.delete();
    credits = ibc_pkg::OUT_QUEUE;
    in_flight = 0;
  endtask

  int tag = 0;

  initial begin
    int x;
    int y;
    void'($value$plusargs("fault=%s", fault));
    if (fault != "none") begin
      $display("tb_xbar: fault injected: %s", fault);
    end

    // fill the buffer and the banks
    for (int row = 0; row < 128; row++) begin
      for (int column = 0; column < 256; column++) begin
        luma[row][column] = 10'($urandom);
      end
    end
    for (int row = 0; row < 64; row++) begin
      for (int column = 0; column < 128; column++) begin
        cb[row][column] = 10'($urandom);
        cr[row][column] = 10'($urandom);
      end
    end
    for (int ty = 0; ty < 32; ty++) begin
      for (int tx = 0; tx < 64; tx++) begin
        memory[tx % 4 + 4 * (ty % 2)][{4'(ty / 2), 4'(tx / 4)}] = tile_word(tx, ty);
      end
    end

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    if (smp_valid !== 1'b0 || out_credit !== 1'b0 || busy !== 1'b0) begin
      $error("outputs not idle after reset");
      errors++;
    end

    // Every xlo, ylo and mask, back to back, once inside the buffer and once across its wrap
    $display("tb_xbar: every xlo/ylo/mask combination, back to back");
    check_latency = 1'b1;
    for (int wrap = 0; wrap < 2; wrap++) begin
      for (int mask = 0; mask < 2; mask++) begin
        for (int ylo = 0; ylo < 16; ylo++) begin
          for (int xlo = 0; xlo < 16; xlo++) begin
            x = wrap ? 240 + xlo : 16 * $urandom_range(0, 14) + xlo;
            y = wrap ? 112 + ylo : 16 * $urandom_range(0, 6) + ylo;
            issue_window(x, y, mask[0], 1'b0, tag % 256, xlo == 15);
            tag++;
          end
        end
      end
    end
    drain(50);
    check_latency = 1'b0;
    $display("tb_xbar: %0d windows checked, %0d with exact latency", passed, latency_checked);
    if (latency_checked != 1024) begin
      $error("latency checked on %0d windows, expected 1024", latency_checked);
      errors++;
    end

    // Random windows, error windows, gaps and output stalls
    $display("tb_xbar: random windows with output stalls");
    fork
      begin
        for (int n = 0; n < 3000; n++) begin
          if ($urandom_range(0, 3) == 0) begin
            @(negedge clk);
          end
          issue_window($urandom_range(0, 255), $urandom_range(0, 127), $urandom_range(0, 3) == 0,
                       $urandom_range(0, 7) == 0, tag % 256, $urandom_range(0, 7) == 0);
          tag++;
        end
      end
      begin
        for (int n = 0; n < 4000; n++) begin
          smp_ready <= $urandom_range(0, 2) != 0;
          @(negedge clk);
        end
        smp_ready <= 1'b1;
      end
      begin
        for (int n = 0; n < 4000; n++) begin
          if ($urandom_range(0, 2) == 0) begin
            wbus_valid <= 8'd1 << $urandom_range(0, 7);
            wbus_addr <= 8'($urandom);
            wbus_data <= {8{30'($urandom)}};
          end else begin
            wbus_valid <= '0;
          end
          @(negedge clk);
        end
        wbus_valid <= '0;
      end
    join
    drain(200);
    $display("tb_xbar: %0d windows checked so far, issue held %0d cycles for credits", passed, credit_stalls);
    if (credit_stalls == 0) begin
      $error("the output queue never filled");
      errors++;
    end

    // Reset in the middle of traffic, then a window in the first cycle after it
    $display("tb_xbar: reset with windows in flight");
    smp_ready <= 1'b0;
    for (int n = 0; n < 6; n++) begin
      issue_window($urandom_range(0, 255), $urandom_range(0, 127), 1'b0, 1'b0, tag % 256, 1'b0);
      tag++;
    end
    reset_cycles(2);
    smp_ready <= 1'b1;
    if (smp_valid !== 1'b0 || busy !== 1'b0) begin
      $error("smp_valid or busy still high after reset");
      errors++;
    end
    check_latency = 1'b1;
    issue_window(37, 90, 1'b0, 1'b0, 7, 1'b1);
    drain(20);
    check_latency = 1'b0;
    repeat (2) @(negedge clk);
    if (busy !== 1'b0) begin
      $error("busy high when idle");
      errors++;
    end

    $display("tb_xbar: %0d passed, %0d failed", passed, errors);
    if (errors != 0) begin
      $fatal(1, "tb_xbar: FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #20000000;
    $fatal(1, "tb_xbar: timeout");
  end

endmodule
