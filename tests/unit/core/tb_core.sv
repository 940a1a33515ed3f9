// Request, tracker and write unit bench
module tb_core;
  import ibc_pkg::*;

  localparam int QUEUE_DELAY = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_data = '0;
  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [255:0] wr_data = '0;
  logic out_credit = 1'b0;
  logic [7:0] wb_credit = '0;
  logic cfg_req_en = 1'b1;
  logic cfg_wr_en = 1'b1;
  logic cfg_timeout_en = 1'b1;
  logic [15:0] cfg_timeout = 16'd1024;
  logic cfg_valid = 1'b1;
  logic bist_hold = 1'b0;
  logic bist_clear = 1'b0;

  logic iss_valid;
  logic [7:0] iss_bank;
  logic [63:0] iss_addr;
  logic [3:0] iss_xlo;
  logic [3:0] iss_ylo;
  logic iss_mask;
  logic iss_err;
  logic [7:0] iss_tag;
  logic iss_last;
  logic [7:0] wbus_valid;
  logic [7:0] wbus_addr;
  logic [239:0] wbus_data;
  logic ev_invalid;
  logic ev_malformed;
  logic ev_timeout;
  logic busy;

  logic win_valid;
  logic win_fetch;
  logic [7:0] win_need;
  logic [63:0] win_addr;
  logic [31:0] win_row_hot;
  logic [63:0] win_col_hot;
  logic [7:0] win_touch;
  logic [3:0] win_xlo;
  logic [3:0] win_ylo;
  logic win_mask;
  logic [7:0] win_tag;
  logic win_last;
  logic win_claim;
  logic win_region;
  logic [2:0] win_region_id;
  logic win_region_set;
  logic win_advance;
  logic claim_load;
  logic [5:0] claim_tx;
  logic [4:0] claim_ty;
  logic [3:0] claim_width;
  logic [3:0] claim_height;
  logic clear_valid;
  logic [5:0] clear_tx;
  logic [4:0] clear_ty;
  logic [1:0] write_waiting;
  logic [11:0] waiting_tx;
  logic [9:0] waiting_ty;
  logic window_held;
  logic front_busy;
  logic write_busy;

  always #5 clk = ~clk;

  ibc_front u_front (
    .clk, .rst, .req_valid, .req_ready, .req_data, .cfg_req_en, .cfg_valid, .bist_hold,
    .win_valid, .win_fetch, .win_need, .win_addr, .win_row_hot, .win_col_hot, .win_touch,
    .win_xlo, .win_ylo, .win_mask, .win_tag, .win_last, .win_claim, .win_region, .win_region_id,
    .win_region_set, .win_advance, .claim_load, .claim_tx, .claim_ty, .claim_width, .claim_height,
    .ev_malformed, .front_busy
  );

  ibc_tracker u_tracker (
    .clk, .rst,
    .win_valid, .win_fetch, .win_need, .win_addr, .win_row_hot, .win_col_hot, .win_touch,
    .win_xlo, .win_ylo, .win_mask, .win_tag, .win_last, .win_claim, .win_region, .win_region_id,
    .win_region_set, .win_advance, .claim_load, .claim_tx, .claim_ty, .claim_width, .claim_height,
    .clear_valid, .clear_tx, .clear_ty, .write_waiting, .waiting_tx, .waiting_ty, .out_credit, .cfg_timeout_en,
    .cfg_timeout, .bist_clear,
    .iss_valid, .iss_bank, .iss_addr, .iss_xlo, .iss_ylo, .iss_mask, .iss_err, .iss_tag, .iss_last,
    .ev_invalid, .ev_timeout, .window_held, .front_busy, .write_busy, .busy
  );

  ibc_wdist u_wdist (
    .clk, .rst, .wr_valid, .wr_ready, .wr_data, .cfg_wr_en, .cfg_valid, .bist_hold, .window_held, .wb_credit,
    .wbus_valid, .wbus_addr, .wbus_data, .clear_valid, .clear_tx, .clear_ty, .write_waiting, .waiting_tx, .waiting_ty,
    .write_busy
  );

  // list the expected windows in request order
  typedef struct {
    logic [7:0] need;
    logic [63:0] addr;
    logic [3:0] xlo;
    logic [3:0] ylo;
    logic mask;
    logic err;
    logic [7:0] tag;
    logic last;
    int id;
  } window_t;

  typedef struct {
    int tile;
    int claim;
    int delay;
  } planned_t;

  window_t expected [$];
  logic [63:0] requests [$];
  logic [255:0] writes [$];
  logic [7:0] model_valid = '0;
  int cycle = 0;
  int errors = 0;
  int issued = 0;
  int last_issue_cycle = 0;
  int malformed_events = 0;
  int invalid_events = 0;
  int timeout_events = 0;
  int writes_left = 0;
  int requests_taken = 0;
  int request_cycle = 0;
  int write_cycle = 0;
  int first_issue_cycle = -1;
  int ready_low_cycles = 0;
  int timeouts_before = 0;
  int issue_log [$];

  // request and write history for the ordering check
  bit ordering_check = 1'b0;
  int accept_cycle [int];
  int tile_claims [int][$];
  int tile_writes [int][$];
  planned_t planned [$];

  // model the output queue and bank write buffers
  logic [QUEUE_DELAY-1:0] queue_pipe = '0;
  int queue_level = 0;
  logic sample_stall = 1'b0;
  logic [7:0] drain_stall = '0;
  logic [7:0] buffer_pipe [2];
  int buffer_level [8];

  // compute the windows of a FETCH lane by lane
  task automatic add_fetch(input int x, input int y, input int log_width, input int log_height,
                           input int bvx, input int bvy, input int tag);
    int ref_x;
    int ref_y;
    int columns;
    int rows;
    int lanes;
    int id;
    id = requests_taken + requests.size();
    ref_x = (4 * x + bvx + 256) % 256;
    ref_y = (4 * y + bvy + 128) % 128;
    columns = log_width == 2 ? 1 : (1 << log_width) / 8;
    rows = (1 << log_height) / 4;
    lanes = log_width == 2 ? 4 : 8;
    for (int j = 0; j < rows; j++) begin
      for (int i = 0; i < columns; i++) begin
        window_t w;
        int wx;
        int wy;
        wx = (ref_x + 8 * i) % 256;
        wy = (ref_y + 4 * j) % 128;
        w.need = '0;
        w.addr = '0;
        w.err = 1'b0;
        for (int r = 0; r < 4; r++) begin
          for (int k = 0; k < lanes; k++) begin
            int tx;
            int ty;
            int bank;
            tx = ((wx + k) % 256) / 4;
            ty = ((wy + r) % 128) / 4;
            bank = tx % 4 + 4 * (ty % 2);
            w.need[bank] = 1'b1;
            w.addr[8*bank +: 8] = 8'((ty / 2) * 16 + tx / 4);
            if (!model_valid[tx / 16 + 4 * (ty / 16)]) begin
              w.err = 1'b1;
            end
          end
        end
        w.xlo = 4'(wx);
        w.ylo = 4'(wy);
        w.mask = log_width == 2;
        w.tag = 8'(tag);
        w.last = i == columns - 1 && j == rows - 1;
        w.id = id;
        expected.push_back(w);
      end
    end
    requests.push_back({2'd0, 6'(x), 5'(y), 3'(log_width), 3'(log_height), 9'(bvx), 8'(bvy), 20'd0, 8'(tag)});
  endtask

  task automatic add_claim(input int tx, input int ty, input int width, input int height);
    int id;
    id = requests_taken + requests.size();
    for (int j = 0; j < height; j++) begin
      for (int i = 0; i < width; i++) begin
        tile_claims[(ty + j) % 32 * 64 + (tx + i) % 64].push_back(id);
      end
    end
    requests.push_back({2'd1, 6'(tx), 5'(ty), 4'(width - 1), 4'(height - 1), 43'd0});
  endtask

  task automatic add_region(input int region, input bit set);
    model_valid[region] = set;
    requests.push_back({2'd2, 3'(region), set, 58'd0});
  endtask

  task automatic add_write(input int tx, input int ty);
    writes.push_back({5'd0, 5'(ty), 6'(tx), 240'(tx * 100 + ty)});
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((requests.size() != 0 || writes.size() != 0 || planned.size() != 0 || busy || queue_level != 0) &&
           waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, "traffic did not drain");
    repeat (4) @(posedge clk);
  endtask

  // A window may issue only three edges after a write of each of its tiles that followed the last
  // CLAIM of the tile before its FETCH.
  int expected_id;

  task automatic check_order(input int id, input logic [7:0] banks, input logic [63:0] addr);
    for (int b = 0; b < 8; b++) begin
      if (banks[b]) begin
        int tile;
        int claim;
        bit written;
        int claims [$];
        int writes_of_tile [$];
        tile = (int'(addr[8*b+4 +: 4]) * 2 + b / 4) * 64 + int'(addr[8*b +: 4]) * 4 + b % 4;
        if (tile_claims.exists(tile)) begin
          claims = tile_claims[tile];
        end
        if (tile_writes.exists(tile)) begin
          writes_of_tile = tile_writes[tile];
        end
        claim = -1;
        foreach (claims[n]) begin
          if (claims[n] < id) begin
            claim = claims[n];
          end
        end
        if (claim >= 0) begin
          written = 1'b0;
          foreach (writes_of_tile[n]) begin
            if (writes_of_tile[n] > accept_cycle[claim] && writes_of_tile[n] <= cycle - 3) begin
              written = 1'b1;
            end
          end
          check(written, $sformatf("request %0d read tile %0d,%0d before its write", id, tile % 64, tile / 64));
        end
      end
    end
  endtask

  // Send a planned write once its CLAIM is in and every earlier FETCH that reads the tile has issued.
  always @(negedge clk) begin
    for (int n = 0; n < planned.size(); n++) begin
      if (accept_cycle.exists(planned[n].claim) && cycle > accept_cycle[planned[n].claim] + planned[n].delay) begin
        bit blocked;
        blocked = 1'b0;
        foreach (expected[k]) begin
          if (expected[k].id < planned[n].claim) begin
            for (int b = 0; b < 8; b++) begin
              if (expected[k].need[b] && b == planned[n].tile % 4 + 4 * (planned[n].tile / 64 % 2) &&
                  int'(expected[k].addr[8*b +: 8]) == planned[n].tile / 128 * 16 + planned[n].tile % 64 / 4) begin
                blocked = 1'b1;
              end
            end
          end
        end
        if (!blocked) begin
          add_write(planned[n].tile % 64, planned[n].tile / 64);
          planned.delete(n);
          break;
        end
      end
    end
  end

  // present queued requests and writes
  always @(negedge clk) begin
    req_valid <= requests.size() != 0;
    req_data <= requests.size() != 0 ? requests[0] : '0;
    wr_valid <= writes.size() != 0;
    wr_data <= writes.size() != 0 ? writes[0] : '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (req_valid && req_ready) begin
      void'(requests.pop_front());
      accept_cycle[requests_taken] = cycle;
      requests_taken <= requests_taken + 1;
      request_cycle <= cycle;
    end
    if (req_valid && !req_ready) begin
      ready_low_cycles <= ready_low_cycles + 1;
    end
    if (wr_valid && wr_ready) begin
      write_cycle <= cycle;
      tile_writes[int'(wr_data[250:246]) * 64 + int'(wr_data[245:240])].push_back(cycle);
      void'(writes.pop_front());
    end
  end

  // check every issued window
  always @(posedge clk) begin
    if (iss_valid) begin
      issued <= issued + 1;
      last_issue_cycle <= cycle;
      issue_log.push_back(cycle);
      if (first_issue_cycle < 0) begin
        first_issue_cycle <= cycle;
      end
      if (expected.size() == 0) begin
        check(1'b0, "window issued with none expected");
      end else begin
        window_t w;
        w = expected.pop_front();
        expected_id = w.id;
        check(iss_bank == w.need, $sformatf("banks %b, expected %b (tag %0d, expected %0d)", iss_bank, w.need,
              iss_tag, w.tag));
        for (int b = 0; b < 8; b++) begin
          if (w.need[b]) begin
            check(iss_addr[8*b +: 8] == w.addr[8*b +: 8], $sformatf("bank %0d address %0d, expected %0d",
                  b, iss_addr[8*b +: 8], w.addr[8*b +: 8]));
          end
        end
        check(iss_xlo == w.xlo && iss_ylo == w.ylo, $sformatf("position %0d,%0d, expected %0d,%0d",
              iss_xlo, iss_ylo, w.xlo, w.ylo));
        check(iss_mask == w.mask && iss_err == w.err && iss_tag == w.tag && iss_last == w.last,
              $sformatf("sideband %b%b %0d %b, expected %b%b %0d %b", iss_mask, iss_err, iss_tag, iss_last,
              w.mask, w.err, w.tag, w.last));
      end
    end
    if (iss_valid && ordering_check) begin
      check_order(expected_id, iss_bank, iss_addr);
    end
    if (ev_malformed) begin
      malformed_events <= malformed_events + 1;
    end
    if (ev_invalid) begin
      invalid_events <= invalid_events + 1;
    end
    if (ev_timeout) begin
      timeout_events <= timeout_events + 1;
    end
  end

  // return a credit for each window that leaves the queue
  always @(posedge clk) begin
    queue_pipe <= {queue_pipe[QUEUE_DELAY-2:0], iss_valid};
    out_credit <= 1'b0;
    if (queue_pipe[QUEUE_DELAY-1] && !(queue_level > 0 && !sample_stall)) begin
      queue_level <= queue_level + 1;
    end else if (!queue_pipe[QUEUE_DELAY-1] && queue_level > 0 && !sample_stall) begin
      queue_level <= queue_level - 1;
    end
    if (queue_level > 0 && !sample_stall) begin
      out_credit <= 1'b1;
    end
    check(queue_level <= OUT_QUEUE, "output queue overflow");
  end

  // drain each bank write buffer one entry a cycle
  always @(posedge clk) begin
    buffer_pipe[0] <= wbus_valid;
    buffer_pipe[1] <= buffer_pipe[0];
    for (int b = 0; b < 8; b++) begin
      int level;
      level = buffer_level[b] + int'(buffer_pipe[1][b]);
      wb_credit[b] <= 1'b0;
      if (level > 0 && !drain_stall[b]) begin
        level--;
        wb_credit[b] <= 1'b1;
      end
      buffer_level[b] <= level;
      check(level <= WB_DEPTH, $sformatf("bank %0d write buffer overflow", b));
    end
  end

  int start_cycle;
  int blocks;

  initial begin
    for (int b = 0; b < 8; b++) begin
      buffer_level[b] = 0;
    end
    buffer_pipe[0] = '0;
    buffer_pipe[1] = '0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    $display("reset: regions invalid, ready high");
    check(req_ready && wr_ready, "ready low after reset");

    $display("single fetch into invalid regions returns error windows");
    add_fetch(0, 0, 4, 4, 0, 0, 1);
    wait_idle(200);
    check(first_issue_cycle - request_cycle == 3, $sformatf("first window issued %0d edges after its request",
          first_issue_cycle - request_cycle));
    check(invalid_events == 8, $sformatf("%0d invalid events, expected 8", invalid_events));

    $display("regions valid, fetch shapes and vectors");
    for (int g = 0; g < 8; g++) begin
      add_region(g, 1'b1);
    end
    for (int lw = 2; lw <= 6; lw++) begin
      for (int lh = 2; lh <= 6; lh++) begin
        add_fetch(lw * 7 % 64, lh * 5 % 32, lw, lh, -3 * lw - 1, -2 * lh + 1, lw * 8 + lh);
      end
    end
    wait_idle(2000);

    $display("random fetches with wrap");
    for (int n = 0; n < 300; n++) begin
      int lw;
      int lh;
      lw = $urandom_range(6, 2);
      lh = $urandom_range(4, 2);
      add_fetch($urandom_range(63), $urandom_range(31), lw, lh, $urandom_range(255) - 128,
                $urandom_range(127) - 64, n % 256);
    end
    wait_idle(20000);
    check(expected.size() == 0, "windows missing");

    $display("stream of 16x16 fetch and claim pairs at eight cycles a block");
    blocks = 16;
    for (int n = 0; n < blocks; n++) begin
      add_fetch(0, 0, 4, 4, 8 * n, 16, n);
      add_claim(40 + (n % 4) * 4, 20 + (n / 4) * 4, 4, 4);
    end
    start_cycle = cycle;
    wait_idle(500);
    check(last_issue_cycle - start_cycle <= blocks * 8 + 4, $sformatf("stream took %0d cycles",
          last_issue_cycle - start_cycle));
    $display("  %0d windows, last issue %0d cycles after the first request", blocks * 8,
             last_issue_cycle - start_cycle);
    for (int ty = 20; ty < 36; ty++) begin
      for (int tx = 40; tx < 56; tx++) begin
        add_write(tx, ty % 32);
      end
    end
    wait_idle(2000);

    $display("fetch of a claimed tile waits for its write");
    add_claim(10, 5, 1, 1);
    add_fetch(10, 5, 2, 2, 0, 0, 77);
    repeat (40) @(posedge clk);
    check(expected.size() == 1, "window issued before its write");
    add_write(10, 5);
    wait_idle(200);
    check(expected.size() == 0, "window not issued after its write");
    check(last_issue_cycle - write_cycle == 3, $sformatf("held window issued %0d edges after its write",
          last_issue_cycle - write_cycle));

    $display("hold timeout counted once");
    cfg_timeout <= 16'd20;
    add_claim(12, 6, 1, 1);
    add_fetch(12, 6, 3, 2, 0, 0, 78);
    repeat (80) @(posedge clk);
    check(timeout_events == 1, $sformatf("%0d timeouts, expected 1", timeout_events));
    add_write(12, 6);
    wait_idle(200);
    cfg_timeout <= 16'd1024;

    $display("hold timeout lowered below the wait counted once");
    timeouts_before = timeout_events;
    cfg_timeout <= 16'd1000;
    add_claim(14, 6, 1, 1);
    add_fetch(14, 6, 2, 2, 0, 0, 75);
    repeat (100) @(posedge clk);
    cfg_timeout <= 16'd20;
    repeat (300) @(posedge clk);
    check(timeout_events == timeouts_before + 1, $sformatf("%0d timeouts after TIMEOUT fell below the wait, expected 1",
          timeout_events - timeouts_before));
    add_write(14, 6);
    wait_idle(200);
    check(timeout_events == timeouts_before + 1, $sformatf("%0d timeouts for the window after its write, expected 1",
          timeout_events - timeouts_before));

    $display("hold timeout of 0 written into a wait does not count");
    timeouts_before = timeout_events;
    cfg_timeout <= 16'd1000;
    add_claim(15, 6, 1, 1);
    add_fetch(15, 6, 2, 2, 0, 0, 76);
    repeat (100) @(posedge clk);
    cfg_timeout <= 16'd0;
    repeat (500) @(posedge clk);
    add_write(15, 6);
    wait_idle(200);
    check(timeout_events == timeouts_before, "a TIMEOUT of 0 counted a wait of 600 cycles");
    cfg_timeout <= 16'd1024;

    $display("write overtakes its queued claim");
    add_fetch(0, 0, 6, 6, 0, 64, 80);
    add_claim(30, 10, 16, 16);
    add_fetch(30, 10, 3, 2, 0, 0, 81);
    repeat (3) @(posedge clk);
    add_write(31, 11);
    add_write(45, 25);
    repeat (20) @(posedge clk);
    check(expected.size() > 2, "long fetch finished too early");
    for (int ty = 10; ty < 26; ty++) begin
      for (int tx = 30; tx < 46; tx++) begin
        if (!(tx == 31 && ty == 11) && !(tx == 45 && ty == 25)) begin
          add_write(tx, ty);
        end
      end
    end
    add_fetch(31, 11, 2, 2, 0, 0, 82);
    add_fetch(45, 25, 2, 2, 0, 0, 83);
    wait_idle(3000);
    check(expected.size() == 0, "fetch after the claim still waits");

    $display("claim stream at one a cycle");
    for (int n = 0; n < 12; n++) begin
      add_claim(n, 30, 1, 1);
    end
    start_cycle = cycle;
    while (requests.size() != 0) begin
      @(posedge clk);
    end
    check(request_cycle - start_cycle <= 12, $sformatf("12 claims took %0d cycles", request_cycle - start_cycle));
    for (int n = 0; n < 12; n++) begin
      add_write(n, 30);
    end
    wait_idle(200);

    $display("claims queued behind a held window with a rider");
    ready_low_cycles = 0;
    add_claim(51, 2, 1, 1);
    add_fetch(49, 2, 4, 2, 0, 0, 84);
    add_claim(51, 3, 1, 1);
    add_claim(52, 3, 1, 1);
    add_claim(53, 3, 1, 1);
    add_claim(54, 3, 1, 1);
    repeat (12) @(posedge clk);
    check(ready_low_cycles > 0, "fourth queued claim accepted");
    add_write(52, 3);
    add_write(53, 3);
    repeat (12) @(posedge clk);
    check(expected.size() == 1, "held window issued early");
    add_write(51, 2);
    add_fetch(52, 3, 2, 2, 0, 0, 85);
    add_fetch(53, 3, 2, 2, 0, 0, 86);
    add_fetch(51, 3, 2, 2, 0, 0, 87);
    add_fetch(54, 3, 2, 2, 0, 0, 88);
    repeat (40) @(posedge clk);
    check(expected.size() == 2, $sformatf("%0d windows left, expected the two unwritten tiles", expected.size()));
    add_write(51, 3);
    repeat (20) @(posedge clk);
    check(expected.size() == 1, $sformatf("%0d windows left, expected one", expected.size()));
    add_write(54, 3);
    wait_idle(200);
    check(expected.size() == 0, "claimed tile still pending after its write");

    // Bank 0 cannot drain, so its last two writes wait in the distributor.
    // The last one answers a CLAIM of its tile, and a new CLAIM of that tile
    // rides on the 8x16 FETCH. It must wait for the older write without
    // holding the window, and the tile is then pending until its next write.
    $display("riding claim with an older write of its tile lets its window issue");
    add_claim(20, 22, 1, 1);
    wait_idle(100);
    drain_stall[0] <= 1'b1;
    for (int n = 0; n < WB_DEPTH + 2; n++) begin
      add_write(4 * (n % 16), 20 + 2 * (n / 16));
    end
    repeat (40) @(posedge clk);
    check(!wr_ready, "write distributor not full behind bank 0");
    issue_log.delete();
    add_fetch(3, 0, 3, 4, 0, 0, 101);
    add_claim(20, 22, 1, 1);
    add_fetch(20, 22, 2, 2, 0, 0, 102);
    repeat (30) @(posedge clk);
    check(issue_log.size() >= 4, $sformatf("%0d of the 4 windows issued while the CLAIM waits", issue_log.size()));
    if (issue_log.size() >= 4) begin
      check(issue_log[3] == issue_log[0] + 3, $sformatf("4 windows issued over %0d cycles",
            issue_log[3] - issue_log[0] + 1));
    end
    drain_stall[0] <= 1'b0;
    repeat (40) @(posedge clk);
    check(expected.size() == 1, "the older write cleared the tile of the riding CLAIM");
    add_write(20, 22);
    wait_idle(300);
    check(expected.size() == 0, "FETCH behind the waiting CLAIM never issued");

    $display("write in the cycle after its claim");
    add_claim(60, 8, 1, 1);
    while (requests.size() != 0) begin
      @(posedge clk);
      #1;
    end
    add_write(60, 8);
    @(posedge clk);
    @(posedge clk);
    check(write_cycle - request_cycle == 1, $sformatf("write followed its claim by %0d cycles",
          write_cycle - request_cycle));
    add_fetch(60, 8, 2, 2, 0, 0, 89);
    wait_idle(200);
    check(expected.size() == 0, "tile pending after a write that met its claim");

    $display("random claims, writes and fetches");
    tile_claims.delete();
    tile_writes.delete();
    ordering_check = 1'b1;
    issued = 0;
    for (int n = 0; n < 600; n++) begin
      if ($urandom_range(99) < 35) begin
        int tx;
        int ty;
        int width;
        int height;
        int id;
        tx = $urandom_range(63);
        ty = $urandom_range(31);
        width = $urandom_range(4, 1);
        height = $urandom_range(4, 1);
        id = requests_taken + requests.size();
        add_claim(tx, ty, width, height);
        for (int j = 0; j < height; j++) begin
          for (int i = 0; i < width; i++) begin
            planned.push_back('{(ty + j) % 32 * 64 + (tx + i) % 64, id, $urandom_range(60)});
          end
        end
      end else begin
        add_fetch($urandom_range(63), $urandom_range(31), $urandom_range(5, 2), $urandom_range(4, 2),
                  $urandom_range(255) - 128, $urandom_range(127) - 64, n % 256);
      end
    end
    fork
      begin
        while (requests.size() != 0 || planned.size() != 0) begin
          sample_stall <= $urandom_range(9) == 0;
          drain_stall <= $urandom_range(3) == 0 ? 8'($urandom) : '0;
          repeat ($urandom_range(8, 1)) @(posedge clk);
        end
        sample_stall <= 1'b0;
        drain_stall <= '0;
      end
    join_none
    wait_idle(200000);
    check(expected.size() == 0, "windows missing");
    ordering_check = 1'b0;
    $display("  %0d windows checked against the write order", issued);

    $display("write accepted before a claim of its tile");
    tile_claims.delete();
    tile_writes.delete();
    ordering_check = 1'b1;
    drain_stall[3] <= 1'b1;
    for (int n = 0; n < WB_DEPTH; n++) begin
      add_write(3, 2 * n % 32);
    end
    add_write(7, 4);
    repeat (30) @(posedge clk);
    add_claim(7, 4, 1, 1);
    repeat (10) @(posedge clk);
    drain_stall[3] <= 1'b0;
    repeat (30) @(posedge clk);
    add_fetch(7, 4, 2, 2, 0, 0, 79);
    repeat (40) @(posedge clk);
    check(expected.size() == 1, "older write cleared a later claim");
    add_write(7, 4);
    wait_idle(200);
    check(expected.size() == 0, "claimed tile still pending after its write");

    $display("write accepted before a claim that rides behind a held window");
    add_claim(20, 10, 1, 1);
    drain_stall[3] <= 1'b1;
    for (int n = 0; n < WB_DEPTH; n++) begin
      add_write(3, 2 * n % 32);
    end
    add_write(11, 6);
    repeat (30) @(posedge clk);
    add_fetch(20, 9, 3, 3, 0, 0, 96);
    add_claim(11, 6, 1, 1);
    repeat (10) @(posedge clk);
    check(expected.size() == 1, "window with the rider not held");
    drain_stall[3] <= 1'b0;
    repeat (30) @(posedge clk);
    add_write(20, 10);
    add_fetch(11, 6, 2, 2, 0, 0, 97);
    repeat (40) @(posedge clk);
    check(expected.size() == 1, "older write marked a queued claim");
    add_write(11, 6);
    wait_idle(200);
    check(expected.size() == 0, "claimed tile still pending after its write");
    ordering_check = 1'b0;

    $display("region clear riding with the last window");
    invalid_events = 0;
    add_fetch(20, 4, 5, 4, 0, 0, 98);
    add_region(1, 1'b0);
    add_fetch(20, 4, 5, 4, 0, 0, 99);
    add_region(1, 1'b1);
    add_fetch(20, 4, 5, 4, 0, 0, 100);
    wait_idle(200);
    check(invalid_events == 16, $sformatf("%0d invalid events, expected 16", invalid_events));

    $display("window into an invalid region skips the pending check");
    add_claim(20, 20, 2, 2);
    add_region(5, 1'b0);
    add_fetch(20, 20, 3, 3, 0, 0, 90);
    wait_idle(200);
    check(expected.size() == 0, "error window held");
    add_region(5, 1'b1);
    add_fetch(20, 20, 3, 3, 0, 0, 91);
    wait_idle(200);
    check(expected.size() == 0, "region clear left tiles pending");

    $display("malformed requests dropped");
    malformed_events = 0;
    requests.push_back({2'd3, 62'd0});
    requests.push_back({2'd0, 6'd0, 5'd0, 3'd7, 3'd2, 9'd0, 8'd0, 28'd0});
    requests.push_back({2'd0, 6'd0, 5'd0, 3'd2, 3'd1, 9'd0, 8'd0, 28'd0});
    add_fetch(1, 1, 3, 2, 0, 0, 92);
    wait_idle(200);
    check(malformed_events == 3, $sformatf("%0d malformed events, expected 3", malformed_events));

    $display("issue stops when the output queue is full");
    sample_stall <= 1'b1;
    issued = 0;
    add_fetch(0, 0, 6, 3, 0, 0, 93);
    repeat (60) @(posedge clk);
    check(issued == OUT_QUEUE, $sformatf("%0d windows issued into a stalled queue", issued));
    sample_stall <= 1'b0;
    wait_idle(200);

    $display("write waits for a write buffer credit");
    drain_stall[3] <= 1'b1;
    for (int n = 0; n < WB_DEPTH + 4; n++) begin
      add_write(3, 2 * n % 32);
    end
    repeat (60) @(posedge clk);
    check(buffer_level[3] == WB_DEPTH, $sformatf("bank 3 holds %0d writes", buffer_level[3]));
    check(!wr_ready && busy, "write channel not stalled");
    drain_stall[3] <= 1'b0;
    wait_idle(200);

    $display("ready follows the enables");
    cfg_req_en <= 1'b0;
    bist_hold <= 1'b1;
    repeat (2) @(posedge clk);
    check(!req_ready && !wr_ready, "ready high while held");
    bist_hold <= 1'b0;
    repeat (2) @(posedge clk);
    check(!req_ready && wr_ready, "request ready high while disabled");
    cfg_req_en <= 1'b1;
    repeat (2) @(posedge clk);

    $display("BIST clear drops regions and pending state");
    add_claim(2, 2, 1, 1);
    wait_idle(100);
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    model_valid = '0;
    invalid_events = 0;
    add_fetch(2, 2, 2, 2, 0, 0, 94);
    wait_idle(100);
    check(invalid_events == 1, "regions still valid after BIST clear");
    for (int g = 0; g < 8; g++) begin
      add_region(g, 1'b1);
    end
    add_fetch(2, 2, 2, 2, 0, 0, 95);
    wait_idle(100);
    check(expected.size() == 0, "pending state survived BIST clear");

    if (errors == 0) begin
      $display("PASS: %0d requests", requests_taken);
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "unit bench failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2000000;
    $fatal(1, "timeout at cycle %0d", cycle);
  end

endmodule
