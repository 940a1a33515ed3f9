// Register ring node bench
`timescale 1ns / 1ps

module tb_ring;

  import ibc_pkg::*;

  localparam realtime CLK_HALF = 0.5ns;
  localparam realtime RING_HALF = 5.007ns;
  localparam realtime RING_PERIOD = 2 * RING_HALF;
  localparam logic [6:0] OTHER_NODE = 7'h05;

  // Bounds in ring_clk cycles that the node keeps. The ring reset bound
  // counts from the first edge that the node takes after the reset.
  localparam real WRITE_BOUND = 7.0;
  localparam real SNAPSHOT_BOUND = 10.0;
  localparam real CORE_RESET_BOUND = 8.0;
  localparam real RING_RESET_BOUND = 1.5;
  localparam int STALE_IDLE = 8;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_n_sync;
  logic rst;

  always #(CLK_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  ibc_rst_sync u_core_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n_sync)
  );

  assign rst = !rst_n_sync;

  // Device under test
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        ev_invalid = 1'b0;
  logic        ev_malformed = 1'b0;
  logic        ev_timeout = 1'b0;
  logic        bist_running = 1'b0;
  logic        cfg_req_en;
  logic        cfg_wr_en;
  logic        cfg_timeout_en;
  logic [15:0] cfg_timeout;
  logic        cfg_valid;

  ibc_ring dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst(rst),
    .test_mode(1'b0),
    .ev_invalid(ev_invalid),
    .ev_malformed(ev_malformed),
    .ev_timeout(ev_timeout),
    .bist_running(bist_running),
    .cfg_req_en(cfg_req_en),
    .cfg_wr_en(cfg_wr_en),
    .cfg_timeout_en(cfg_timeout_en),
    .cfg_timeout(cfg_timeout),
    .cfg_valid(cfg_valid)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Ring monitor
  // Checks that every word leaves one cycle later and that only the data
  // word of a read frame for this node is replaced
  bit          monitor_on = 1'b0;
  logic        previous_valid = 1'b0;
  logic [15:0] previous_data;
  bit          previous_replaced = 1'b0;
  bit          model_expect_data = 1'b0;
  logic [15:0] model_header;
  logic [15:0] last_read;
  realtime     last_read_time;
  int          words_checked = 0;

  always @(posedge ring_clk) begin
    if (monitor_on) begin
      check(ring_out_valid === previous_valid, "ring_out_valid does not follow ring_in_valid by one cycle");
      if (previous_valid && previous_replaced) begin
        last_read = ring_out_data;
        words_checked++;
      end else if (previous_valid) begin
        check(ring_out_data === previous_data, $sformatf("word 0x%04h left as 0x%04h", previous_data, ring_out_data));
        words_checked++;
      end
    end

    previous_valid = ring_in_valid;
    previous_data = ring_in_data;
    previous_replaced = 1'b0;
    if (ring_in_valid) begin
      if (model_expect_data) begin
        previous_replaced = !model_header[15] && model_header[14:8] == RING_NODE;
        if (previous_replaced) begin
          last_read_time = $realtime;
        end
      end else begin
        model_header = ring_in_data;
      end
      model_expect_data = !model_expect_data;
    end
  end

  // Drive one ring word after the next edge
  task automatic send_word(input logic valid, input logic [15:0] data);
    @(posedge ring_clk);
    #1ns;
    ring_in_valid = valid;
    ring_in_data = valid ? data : 16'hxxxx;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) send_word(1'b0, '0);
  endtask

  realtime write_time;

  task automatic ring_write(input logic [6:0] node, input logic [7:0] address, input logic [15:0] data,
                            input int gap);
    send_word(1'b1, {1'b1, node, address});
    ring_idle(gap);
    send_word(1'b1, data);
    @(posedge ring_clk);
    write_time = $realtime;
    #1ns;
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_read(input logic [6:0] node, input logic [7:0] address, input int gap,
                           output logic [15:0] value);
    send_word(1'b1, {1'b0, node, address});
    ring_idle(gap);
    send_word(1'b1, 16'hD00D);
    ring_idle(2);
    value = last_read;
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    ring_read(RING_NODE, address, 0, value);
    check(value === expected, $sformatf("%s read 0x%04h, expected 0x%04h", name, value, expected));
  endtask

  // Time of the last change seen by the core
  realtime config_change_time = 0.0;

  logic [19:0] config_seen = '0;

  always @(posedge clk) begin
    if ({cfg_valid, cfg_req_en, cfg_wr_en, cfg_timeout_en, cfg_timeout} !== config_seen) begin
      config_change_time = $realtime;
    end
    config_seen = {cfg_valid, cfg_req_en, cfg_wr_en, cfg_timeout_en, cfg_timeout};
  end

  // Wait until the core sees a configuration, return ring cycles taken
  task automatic wait_config(input logic [2:0] control, input logic [15:0] timeout, input realtime since,
                             output real cycles);
    realtime limit;
    limit = $realtime + 100 * RING_PERIOD;
    while (!(cfg_valid === 1'b1 && {cfg_timeout_en, cfg_wr_en, cfg_req_en} === control && cfg_timeout === timeout)
           && $realtime < limit) begin
      @(posedge clk);
    end
    #0.2ns;
    cycles = (config_change_time - since) / RING_PERIOD;
    check($realtime < limit, $sformatf("core never saw control %b timeout %0d", control, timeout));
  endtask

  // Event model on clk
  bit   events_on = 1'b0;
  int   event_percent = 30;
  int   model_count[3];
  logic [47:0] history[$];

  always @(posedge clk) begin
    if (events_on) begin
      ev_invalid <= ($urandom_range(0, 99) < event_percent);
      ev_malformed <= ($urandom_range(0, 99) < event_percent);
      ev_timeout <= ($urandom_range(0, 99) < event_percent);
    end else begin
      ev_invalid <= 1'b0;
      ev_malformed <= 1'b0;
      ev_timeout <= 1'b0;
    end
  end

  always @(posedge clk) begin
    logic [2:0] pulses;
    pulses = {ev_timeout, ev_malformed, ev_invalid};
    for (int i = 0; i < 3; i++) begin
      if (pulses[i] && !rst && model_count[i] < 65535) begin
        model_count[i]++;
      end
    end
    history.push_back({16'(model_count[2]), 16'(model_count[1]), 16'(model_count[0])});
  end

  task automatic model_clear(input int index);
    model_count[index] = 0;
  endtask

  // Model count after the clk edge at or before a time
  function automatic int model_count_at(input int index, input realtime at);
    int cycle;
    cycle = int'($floor((at - CLK_HALF) / (2 * CLK_HALF)));
    if (cycle < 0) return 0;
    if (cycle >= history.size()) cycle = history.size() - 1;
    return int'(history[cycle][16 * index +: 16]);
  endfunction

  // Counter read must lie within the model's last SNAPSHOT_BOUND cycles
  task automatic check_counter(input int index);
    logic [15:0] value;
    int low;
    int high;
    ring_read(RING_NODE, 8'(3 + index), 0, value);
    low = model_count_at(index, last_read_time - SNAPSHOT_BOUND * RING_PERIOD);
    high = model_count_at(index, last_read_time);
    check(int'(value) >= low && int'(value) <= high,
          $sformatf("counter %0d read %0d, model %0d to %0d", index, value, low, high));
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n = 1'b1;
  endtask

  real      cycles;
  real      worst_cycles;
  realtime  release_time;
  logic [15:0] value;
  bit   cfg_valid_dropped;
  int   dropped_edges;

  always @(posedge clk) begin
    if (monitor_on && cfg_valid === 1'b0 && rst_n === 1'b1 && rst === 1'b0 && ring_rst_n === 1'b1) begin
      cfg_valid_dropped = 1'b1;
    end
  end

  initial begin
    $display("tb_ring: reset both domains");
    repeat (5) @(posedge ring_clk);
    check(ring_out_valid === 1'b0, "ring_out_valid is not low in reset");
    check(cfg_valid === 1'b0, "cfg_valid is not low in reset");
    check(!$isunknown({cfg_req_en, cfg_wr_en, cfg_timeout_en, cfg_timeout}), "configuration unknown in reset");
    ring_rst_n = 1'b1;
    #33ns;
    rst_n = 1'b1;
    release_time = $realtime;
    wait_config(3'b111, TIMEOUT_DEFAULT, release_time, cycles);
    $display("tb_ring: defaults reached the core %0.1f ring cycles after rst_n rose", cycles);
    repeat (4) @(posedge ring_clk);
    monitor_on = 1'b1;

    $display("tb_ring: register defaults");
    read_expect(8'h00, RING_ID, "ID");
    read_expect(8'h01, 16'h0007, "CTRL");
    read_expect(8'h02, TIMEOUT_DEFAULT, "TIMEOUT");
    read_expect(8'h03, 16'h0000, "CNT_INVALID");
    read_expect(8'h06, 16'h0000, "STATUS");
    read_expect(8'h07, 16'h0000, "address 0x07");
    read_expect(8'hFF, 16'h0000, "address 0xFF");

    $display("tb_ring: frames for other nodes pass unchanged");
    ring_write(OTHER_NODE, 8'h01, 16'h0000, 0);
    ring_read(OTHER_NODE, 8'h00, 1, value);
    ring_write({RING_NODE[6:1], !RING_NODE[0]}, 8'h02, 16'h0001, 2);
    read_expect(8'h01, 16'h0007, "CTRL after other nodes");
    read_expect(8'h02, TIMEOUT_DEFAULT, "TIMEOUT after other nodes");

    $display("tb_ring: header and data separated by idle cycles");
    ring_write(RING_NODE, 8'h02, 16'd300, 3);
    wait_config(3'b111, 16'd300, write_time, cycles);
    $display("tb_ring: TIMEOUT write reached the core in %0.1f ring cycles", cycles);
    check(cycles <= WRITE_BOUND, "TIMEOUT write took too long");
    ring_read(RING_NODE, 8'h02, 4, value);
    check(value == 16'd300, $sformatf("TIMEOUT read 0x%04h after a gap", value));

    $display("tb_ring: CTRL writes reach the core");
    worst_cycles = 0.0;
    for (int i = 0; i < 24; i++) begin
      logic [2:0] control;
      control = 3'(i);
      ring_write(RING_NODE, 8'h01, {13'h1FFF, control}, i % 3);
      wait_config(control, 16'd300, write_time, cycles);
      if (cycles > worst_cycles) worst_cycles = cycles;
      read_expect(8'h01, {13'd0, control}, "CTRL");
      ring_idle(i % 5);
    end
    $display("tb_ring: worst CTRL latency %0.1f ring cycles", worst_cycles);
    check(worst_cycles <= WRITE_BOUND, "a CTRL write took too long");

    $display("tb_ring: a write while the previous one is still crossing");
    worst_cycles = 0.0;
    for (int i = 0; i < 12; i++) begin
      logic [2:0] control;
      control = (i % 2 != 0) ? 3'b101 : 3'b110;
      ring_write(RING_NODE, 8'h02, 16'(400 + i), 0);
      ring_idle(i % 4);
      ring_write(RING_NODE, 8'h01, {13'd0, control}, 0);
      wait_config(control, 16'(400 + i), write_time, cycles);
      if (cycles > worst_cycles) worst_cycles = cycles;
    end
    $display("tb_ring: worst latency behind another write %0.1f ring cycles", worst_cycles);
    check(worst_cycles <= WRITE_BOUND, "a write behind another took too long");
    ring_write(RING_NODE, 8'h02, 16'd300, 0);
    ring_write(RING_NODE, 8'h01, 16'h0007, 0);
    wait_config(3'b111, 16'd300, write_time, cycles);

    $display("tb_ring: back-to-back frames with traffic for other nodes");
    for (int i = 0; i < 40; i++) begin
      send_word(1'b1, {1'b0, OTHER_NODE, 8'(i)});
      send_word(1'b1, 16'(i * 7));
      send_word(1'b1, {1'b0, RING_NODE, 8'h00});
      send_word(1'b1, 16'hFFFF);
      @(posedge ring_clk);
      #1ns;
      ring_in_valid = 1'b0;
      @(posedge ring_clk);
      #2ns;
      check(last_read === RING_ID, $sformatf("back-to-back ID read 0x%04h", last_read));
    end

    $display("tb_ring: counters follow events");
    for (int i = 0; i < 3; i++) model_clear(i);
    events_on = 1'b1;
    for (int i = 0; i < 60; i++) begin
      check_counter(i % 3);
      ring_idle(i % 4);
    end
    events_on = 1'b0;
    ring_idle(20);
    read_expect(8'h03, 16'(model_count[0]), "CNT_INVALID after events stop");
    read_expect(8'h04, 16'(model_count[1]), "CNT_MALFORMED after events stop");
    read_expect(8'h05, 16'(model_count[2]), "CNT_TIMEOUT after events stop");

    $display("tb_ring: a write clears one counter only");
    ring_write(RING_NODE, 8'h04, 16'h1234, 0);
    model_clear(1);
    ring_idle(20);
    read_expect(8'h04, 16'h0000, "CNT_MALFORMED after clear");
    read_expect(8'h03, 16'(model_count[0]), "CNT_INVALID after clearing another");
    check(cfg_timeout === 16'd300, "clearing a counter changed the configuration");

    $display("tb_ring: counters stop at 0xFFFF");
    @(posedge clk);
    force ev_timeout = 1'b1;
    repeat (70000) @(posedge clk);
    release ev_timeout;
    ring_idle(20);
    read_expect(8'h05, 16'hFFFF, "CNT_TIMEOUT saturated");
    ring_write(RING_NODE, 8'h05, 16'h0000, 0);
    model_clear(2);
    ring_idle(20);
    read_expect(8'h05, 16'h0000, "CNT_TIMEOUT after clear");

    $display("tb_ring: STATUS shows BIST running");
    bist_running = 1'b1;
    ring_idle(4);
    read_expect(8'h06, 16'h0002, "STATUS with BIST running");
    bist_running = 1'b0;
    ring_idle(4);
    read_expect(8'h06, 16'h0000, "STATUS after BIST");

    $display("tb_ring: core reset alone with ring traffic");
    ring_write(RING_NODE, 8'h01, 16'h0005, 0);
    ring_write(RING_NODE, 8'h02, 16'd77, 0);
    wait_config(3'b101, 16'd77, write_time, cycles);
    events_on = 1'b1;
    ring_idle(10);
    events_on = 1'b0;
    fork
      core_reset(400);
      begin
        ring_idle(5);
        read_expect(8'h06, 16'h0001, "STATUS in core reset");
        check(cfg_valid === 1'b0, "cfg_valid is high in core reset");
        read_expect(8'h01, 16'h0005, "CTRL in core reset");
      end
    join
    for (int i = 0; i < 3; i++) model_clear(i);
    release_time = $realtime;
    fork
      wait_config(3'b101, 16'd77, release_time, cycles);
      begin
        ring_idle(STALE_IDLE);
        read_expect(8'h03, 16'h0000, "CNT_INVALID after core reset");
      end
    join
    $display("tb_ring: configuration back %0.1f ring cycles after rst_n rose", cycles);
    check(cycles <= CORE_RESET_BOUND, "configuration took too long after a core reset");
    ring_idle(20);
    read_expect(8'h06, 16'h0000, "STATUS after core reset");

    $display("tb_ring: short core resets at every phase of a write");
    worst_cycles = 0.0;
    for (int offset = 0; offset < 260; offset++) begin
      logic [15:0] timeout;
      timeout = 16'(1000 + offset);
      fork
        ring_write(RING_NODE, 8'h02, timeout, 0);
        begin
          repeat (offset % 130) @(posedge clk);
          core_reset(offset < 130 ? 8 : 23);
          release_time = $realtime;
        end
      join
      wait_config(3'b101, timeout, release_time, cycles);
      if (cycles > worst_cycles) worst_cycles = cycles;
    end
    $display("tb_ring: worst configuration return %0.1f ring cycles after rst_n rose", worst_cycles);
    check(worst_cycles <= CORE_RESET_BOUND, "configuration took too long after a short core reset");

    $display("tb_ring: ring reset alone in the middle of a frame");
    for (int i = 0; i < 3; i++) model_clear(i);
    events_on = 1'b1;
    cfg_valid_dropped = 1'b0;
    send_word(1'b1, {1'b1, RING_NODE, 8'h02});
    @(posedge ring_clk);
    #1ns;
    ring_in_valid = 1'b0;
    monitor_on = 1'b0;
    ring_rst_n = 1'b0;
    ring_idle(4);
    check(ring_out_valid === 1'b0, "ring_out_valid is not low in ring reset");
    model_expect_data = 1'b0;
    previous_valid = 1'b0;
    @(posedge ring_clk);
    #1ns;
    ring_rst_n = 1'b1;
    release_time = $realtime;

    // Offer words from the release on and send a header once the node
    // leaves reset, so it lands on the first edge that the node takes
    ring_in_valid = 1'b1;
    ring_in_data = 16'h5555;
    dropped_edges = 0;
    fork
      begin
        @(negedge dut.ring_rst);
      end
      forever begin
        @(posedge ring_clk);
        dropped_edges++;
      end
    join_any
    disable fork;
    #1ns;
    monitor_on = 1'b1;
    model_expect_data = 1'b0;
    previous_valid = 1'b0;
    ring_in_data = {1'b0, RING_NODE, 8'h02};
    @(posedge ring_clk);
    $display("tb_ring: the node drops words at the first %0d edges after ring_rst_n rises", dropped_edges);
    check(ring_out_valid === 1'b0, "a word was passed while the node was in reset");
    #1ns;
    ring_in_data = 16'hBEEF;
    @(posedge ring_clk);
    #1ns;
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    #2ns;
    check(last_read === TIMEOUT_DEFAULT, $sformatf("first read after ring reset gave 0x%04h", last_read));
    wait_config(3'b111, TIMEOUT_DEFAULT, release_time, cycles);
    $display("tb_ring: defaults reached the core %0.1f ring cycles after ring_rst_n rose", cycles);
    check(cycles <= dropped_edges + RING_RESET_BOUND, "defaults took too long after a ring reset");
    read_expect(8'h01, 16'h0007, "CTRL after ring reset");
    events_on = 1'b0;
    ring_idle(20);
    read_expect(8'h03, 16'(model_count[0]), "CNT_INVALID kept across a ring reset");
    check(!cfg_valid_dropped, "cfg_valid fell during a ring reset");

    $display("tb_ring: %0d ring words checked", words_checked);
    if (errors == 0) begin
      $display("tb_ring: PASS");
    end else begin
      $fatal(1, "tb_ring: %0d errors", errors);
    end
    $finish;
  end

endmodule
