// Greybull-IBC top-level testbench
module ibc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ibc_pkg::*;
  import ibc_ref::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 40.0;
  localparam real WATCHDOG_NS = 120000.0;
  localparam int HANG_CYCLES = 5000;
  localparam int RESULT_RESET_DELAYS [5] = '{2, 20, 60, 150, 400};

  // ports
  logic clk;
  logic rst_n;
  logic req_valid;
  wire req_ready;
  logic [63:0] req_data;
  logic wr_valid;
  wire wr_ready;
  logic [255:0] wr_data;
  wire smp_valid;
  logic smp_ready;
  wire [SMP_BITS-1:0] smp_data;
  wire [7:0] smp_tag;
  wire smp_last;
  wire smp_err;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  wire tdo;
  wire tdo_en;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  ibc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_tag(smp_tag),
    .smp_last(smp_last),
    .smp_err(smp_err),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  longint edge_count = 0;
  string test_name;
  int seed;
  bit verbose;
  real period_ns;
  int error_count;
  ibc_model model;
  ibc_random rng;

  // result of a whole BIST run, and the end of a planted SRAM fault
  bit [17:0] bist_expected;
  realtime fault_end_ns;

  // failures
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) $display("ERROR edge %0d: %s", edge_count, message);
    if (error_count == 30) $display("ERROR further messages suppressed");
  endfunction

  task automatic finish_bench();
    if (model.expected.size() != 0) fail($sformatf("%0d windows never returned", model.expected.size()));
    $display("windows checked %0d, FETCHes completed %0d, tiles skipped as unknown %0d",
             model.windows_checked, model.fetches_done, model.skipped_tiles);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // clocks
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    #0.23;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #1.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // tck can be stopped, and then rests low
  bit tck_stopped = 0;

  initial begin
    tck = 0;
    #3.71;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (!tck_stopped || tck) tck = ~tck;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
    finish_bench();
  end

  // ---------------------------------------------------------------------------
  // Stimulus state used by the tests and the clk-side driver

  typedef struct {
    bit [63:0] word;
    bit auto_write;
  } request_entry_t;

  typedef struct {
    int tile;
    tile_word_t data;
    bit free;
    longint earliest;
    bit breaks_rule;
    int label;
  } write_entry_t;

  typedef enum {GEN_NONE, GEN_WORKLOAD, GEN_RANDOM} generator_t;
  typedef enum {READY_ALWAYS, READY_RANDOM, READY_NEVER} ready_policy_t;

  request_entry_t request_queue [$];
  write_entry_t write_queue [$];
  int writes_queued [TILES];
  generator_t generator;
  ready_policy_t ready_policy;
  int ready_percent;
  int auto_write_delay;
  bit driver_on;
  bit free_writes;

  // handshake state of the driver
  bit request_taken;
  bit request_auto_write;
  bit write_taken;
  int write_tile;
  bit write_breaks_rule;
  int write_label;
  bit sample_held;
  logic [SMP_BITS-1:0] held_data;
  logic [7:0] held_tag;
  logic held_last;
  logic held_err;

  // records for figures and timing checks
  longint fetch_first_edge [int];
  longint fetch_last_edge [int];
  int recent_latency;
  int workload_fetches [$];
  bit record_windows;
  longint window_edges [$];
  int writes_accepted;
  int requests_accepted;
  longint reset_fall_edge;
  bit reset_seen_low;
  longint last_progress_edge;

  // workload generator
  int workload_blocks_left;
  int workload_cell;
  bit workload_claim_next;
  int workload_tag;

  // random generator
  int random_requests_left;

  function automatic void push_request(bit [63:0] word, bit auto_write = 0);
    request_entry_t entry;
    entry.word = word;
    entry.auto_write = auto_write;
    request_queue.push_back(entry);
  endfunction

  function automatic void push_write(int tile, bit free = 1, longint earliest = 0);
    write_entry_t entry;
    entry.tile = tile;
    entry.data = rng.tile();
    entry.free = free;
    entry.earliest = earliest;
    entry.breaks_rule = 0;
    entry.label = -1;
    writes_queued[tile]++;
    write_queue.push_back(entry);
  endfunction

  // tiles covered by a block at luma (x, y), as a superset of what it reads
  function automatic bit block_readable(int x, int y, int width, int height, bit allow_claimed);
    int t;
    for (int ty = y / 4; ty <= (y + height - 1) / 4; ty++) begin
      for (int tx = x / 4; tx <= (x + width - 1) / 4; tx++) begin
        t = tile_index(tx, ty);
        if (!model.region_valid[tile_region(t)]) return 0;
        if (model.claimed[t] && !allow_claimed) return 0;
        if (!model.claimed[t] && (!model.known(t) || writes_queued[t] != 0)) return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit rectangle_claimable(int tx0, int ty0, int width, int height);
    int t;
    for (int j = 0; j < height; j++) begin
      for (int i = 0; i < width; i++) begin
        t = tile_index(tx0 + i, ty0 + j);
        if (model.claimed[t] || writes_queued[t] != 0) return 0;
      end
    end
    return 1;
  endfunction

  // cells of 4x4 tiles, walked CTU by CTU
  function automatic void workload_cell_origin(int cell_number, output int tx0, output int ty0);
    int region;
    int position;
    region = (cell_number / 16) % REGIONS;
    position = cell_number % 16;
    tx0 = 16 * (region % 4) + 4 * (position % 4);
    ty0 = 16 * (region / 4) + 4 * (position / 4);
  endfunction

  function automatic bit generate_workload(output bit [63:0] word, output bit auto_write);
    int x;
    int y;
    int tx0;
    int ty0;
    auto_write = 0;
    word = '0;
    if (workload_blocks_left == 0) return 0;
    workload_cell_origin(workload_cell, tx0, ty0);
    if (workload_claim_next) begin
      if (!rectangle_claimable(tx0, ty0, 4, 4)) return 0;
      word = ibc_words::claim(rng, tx0, ty0, 4, 4);
      auto_write = 1;
      workload_claim_next = 0;
      workload_cell++;
      workload_blocks_left--;
      return 1;
    end
    for (int attempt = 0; attempt < 64; attempt++) begin
      x = rng.below(256);
      y = rng.below(128);
      if (block_readable(x, y, 16, 16, 0)) begin
        word = ibc_words::fetch_to(rng, tx0, ty0, x, y, 4, 4, workload_tag);
        workload_tag = (workload_tag + 1) % 256;
        workload_claim_next = 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit generate_random(output bit [63:0] word, output bit auto_write);
    int choice;
    int x;
    int y;
    int log_width;
    int log_height;
    int width;
    int height;
    int region;
    int valid_regions;
    auto_write = 0;
    word = '0;
    if (random_requests_left == 0) return 0;
    choice = rng.below(100);
    if (choice < 55) begin
      log_width = 2 + rng.below(5);
      log_height = 2 + rng.below(5);
      if (rng.below(3) != 0) begin
        log_width = 2 + rng.below(3);
        log_height = 2 + rng.below(3);
      end
      width = 1 << log_width;
      height = 1 << log_height;
      for (int attempt = 0; attempt < 32; attempt++) begin
        x = rng.below(256);
        y = rng.below(128);
        if (block_readable(x, y, width, height, rng.below(4) == 0)) begin
          word = ibc_words::fetch_to(rng, rng.below(64), rng.below(32), x, y, log_width, log_height, rng.below(256));
          random_requests_left--;
          return 1;
        end
      end
      // a block into an invalid region, if any
      for (int attempt = 0; attempt < 8; attempt++) begin
        x = rng.below(256);
        y = rng.below(128);
        if (!model.region_valid[x / 64 + 4 * (y / 64)]) begin
          word = ibc_words::fetch_to(rng, rng.below(64), rng.below(32), x, y, log_width, log_height, rng.below(256));
          random_requests_left--;
          return 1;
        end
      end
      return 0;
    end
    if (choice < 90) begin
      width = 1 + rng.below(4);
      height = 1 + rng.below(4);
      x = rng.below(64);
      y = rng.below(32);
      if (!rectangle_claimable(x, y, width, height)) return 0;
      word = ibc_words::claim(rng, x, y, width, height);
      auto_write = 1;
      random_requests_left--;
      return 1;
    end
    if (choice < 93) begin
      region = rng.below(REGIONS);
      valid_regions = 0;
      foreach (model.region_valid[g]) valid_regions += model.region_valid[g];
      if (model.region_valid[region] && valid_regions <= 5) return 0;
      word = ibc_words::region(rng, region, !model.region_valid[region]);
      random_requests_left--;
      return 1;
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Directed cases from the protocol models: expected windows and their check

  localparam int TILE_A = 0;
  localparam int TILE_B = 1;
  localparam int CASE_VERSIONS = 64;

  // one window that a case expects, in order of return
  class case_window;
    int tag;
    bit last;
    bit err;
    bit masked;
    int x;
    int y;
    int cycle;
    int lo [2];
    int hi [2];
    int after [2];

    function new();
      cycle = -1;
      foreach (lo[letter]) begin
        lo[letter] = -1;
        hi[letter] = -1;
        after[letter] = -1;
      end
    endfunction

    // tile A or B holds one of its named writes first to final
    function void sees(int letter, int first, int final_number = -1);
      lo[letter] = first;
      hi[letter] = final_number < 0 ? first : final_number;
    endfunction

    // the window must leave after the named write was transferred
    function void after_write(int letter, int number);
      after[letter] = number;
    endfunction
  endclass

  string case_name = "";
  longint case_base;
  int case_tile [2];
  tile_word_t case_data [2][CASE_VERSIONS];
  longint case_write_edge [2][CASE_VERSIONS];
  int case_first_version [2];
  case_window case_windows [$];
  longint case_last_edge [256];
  bit case_free_order [256];
  int case_windows_seen;
  int case_requests_seen;

  function automatic string case_letter(int letter);
    return letter == TILE_A ? "A" : "B";
  endfunction

  // queue a named write of tile A or B
  function automatic void case_write(int letter, int number, bit breaks_rule = 0);
    write_entry_t entry;
    entry.tile = case_tile[letter];
    entry.data = rng.tile();
    entry.free = 1;
    entry.earliest = 0;
    entry.breaks_rule = breaks_rule;
    entry.label = letter * CASE_VERSIONS + number;
    case_data[letter][number] = entry.data;
    writes_queued[entry.tile]++;
    write_queue.push_back(entry);
  endfunction

  // expect one window of a FETCH, counted left to right and then top to bottom
  function automatic case_window case_expect(bit [63:0] word, int index, bit err, int cycle = -1);
    case_window window;
    int width;
    int columns;
    int rows;
    width = 1 << word[50:48];
    columns = width == 4 ? 1 : width / 8;
    rows = (1 << word[47:45]) / 4;
    window = new();
    window.tag = int'(word[7:0]);
    window.last = index == columns * rows - 1;
    window.err = err;
    window.masked = width == 4;
    window.x = (4 * int'(word[61:56]) + int'($signed(word[44:36])) + 8 * (index % columns) + 512) % 256;
    window.y = (4 * int'(word[55:51]) + int'($signed(word[35:28])) + 4 * (index / columns) + 256) % 128;
    window.cycle = cycle;
    case_windows.push_back(window);
    return window;
  endfunction

  function automatic void case_request_taken(bit [63:0] word, longint at_edge);
    case_requests_seen++;
    if (word[63:62] == OP_FETCH && case_free_order[word[7:0]]) begin
      model.widen_back(model.request_seq, case_tile[TILE_A], case_first_version[TILE_A]);
    end
    if (verbose) $display("cases: request %h at cycle %0d", word, at_edge - case_base);
  endfunction

  function automatic void case_write_taken(int label, longint at_edge);
    case_write_edge[label / CASE_VERSIONS][label % CASE_VERSIONS] = at_edge;
    if (case_name != "") begin
      $display("cases: write %s%0d at cycle %0d", case_letter(label / CASE_VERSIONS), label % CASE_VERSIONS,
               at_edge - case_base);
    end
  endfunction

  // find where a lane of a case window lies in its tile and in the sample word
  function automatic void case_lane(case_window window, int lane, output int tile, output int tile_bit,
                                    output int word_bit, output bit masked_lane);
    if (lane < 32) begin
      luma_lane(window.x, window.y, lane / 8, lane % 8, tile, tile_bit);
      word_bit = 10 * lane;
      masked_lane = window.masked && lane % 8 >= 4;
    end
    else begin
      chroma_lane(window.x, window.y, (lane % 8) / 4, lane % 4, tile, tile_bit);
      tile_bit += lane < 40 ? 160 : 200;
      word_bit = 320 + 10 * (lane - 32);
      masked_lane = window.masked && lane % 4 >= 2;
    end
  endfunction

  // compare a transferred window with the case's own expectation
  function automatic string case_check_window(logic [SMP_BITS-1:0] word, int tag, bit last, bit err,
                                              longint at_edge);
    case_window window;
    string where;
    string contents;
    int tile;
    int tile_bit;
    int word_bit;
    bit masked_lane;
    int lanes;
    int found;
    bit matched;
    logic [9:0] seen;

    if (last) case_last_edge[tag] = at_edge;
    if (case_windows.size() == 0) begin
      return $sformatf("case %s: unexpected window of tag %0d at cycle %0d", case_name, tag, at_edge - case_base);
    end
    window = case_windows.pop_front();
    case_windows_seen++;
    where = $sformatf("case %s: window of tag %0d at (%0d,%0d), cycle %0d", case_name, window.tag, window.x,
                      window.y, at_edge - case_base);

    // check tag, flags and cycle
    if (tag != window.tag || last != window.last || err != window.err) begin
      return $sformatf("%s: tag/last/err expected %0d/%0d/%0d, seen %0d/%0d/%0d", where, window.tag, window.last,
                       window.err, tag, last, err);
    end
    if (window.cycle >= 0 && at_edge != case_base + window.cycle) begin
      return $sformatf("%s: expected at cycle %0d", where, window.cycle);
    end
    for (int letter = 0; letter < 2; letter++) begin
      if (window.after[letter] < 0) continue;
      if (case_write_edge[letter][window.after[letter]] < 0 || case_write_edge[letter][window.after[letter]] >= at_edge) begin
        return $sformatf("%s: returned before the write of %s%0d", where, case_letter(letter), window.after[letter]);
      end
    end

    // check masked lanes for 0 and the other lanes of an error window for 512
    for (int lane = 0; lane < 48; lane++) begin
      case_lane(window, lane, tile, tile_bit, word_bit, masked_lane);
      seen = word[word_bit +: 10];
      if (masked_lane && seen !== 10'd0) return $sformatf("%s: masked lane %0d holds %0d", where, lane, seen);
      if (!masked_lane && window.err && seen !== 10'd512) begin
        return $sformatf("%s: error window lane %0d holds %0d, expected 512", where, lane, seen);
      end
    end

    // match tiles A and B against their named writes
    contents = "";
    for (int letter = 0; letter < 2; letter++) begin
      if (window.lo[letter] < 0) continue;
      found = -1;
      for (int number = window.hi[letter]; number >= window.lo[letter] && found < 0; number--) begin
        matched = 1;
        lanes = 0;
        for (int lane = 0; lane < 48; lane++) begin
          case_lane(window, lane, tile, tile_bit, word_bit, masked_lane);
          if (masked_lane || tile != case_tile[letter]) continue;
          lanes++;
          if (word[word_bit +: 10] !== case_data[letter][number][tile_bit +: 10]) matched = 0;
        end
        if (lanes == 0) return $sformatf("%s: tile %s is not read by this window", where, case_letter(letter));
        if (matched) found = number;
      end
      if (found < 0) begin
        return $sformatf("%s: tile %s holds none of %s%0d to %s%0d", where, case_letter(letter), case_letter(letter),
                         window.lo[letter], case_letter(letter), window.hi[letter]);
      end
      contents = {contents, $sformatf(" %s%0d", case_letter(letter), found)};
    end
    if (err) contents = {" error", contents};
    $display("cases: tag %0d at cycle %0d%s", tag, at_edge - case_base, contents);
    return "";
  endfunction

  // the window the bench waits for, for hang reports
  function automatic string next_window();
    ibc_window window;
    string text;
    if (model.expected.size() == 0) return "none";
    window = model.expected[0];
    text = $sformatf("FETCH %0d window at (%0d,%0d)", window.fetch, window.x, window.y);
    if (window.masked) text = {text, " masked"};
    if (window.err) text = {text, " error"};
    text = {text, ", tiles"};
    for (int n = 0; n < window.tiles; n++) begin
      text = {text, $sformatf(" (%0d,%0d)", tile_column(window.tile[n]), tile_row(window.tile[n]))};
      if (model.claimed[window.tile[n]]) text = {text, " claimed"};
    end
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // clk-side driver and checker: inputs change on the falling edge, and a
  // transfer decided here happens at the next rising edge

  always @(negedge clk) begin
    longint next_edge;
    string message;
    ibc_window window;
    bit [63:0] word;
    bit auto_write;
    int t;
    write_entry_t head;
    next_edge = edge_count + 1;

    if (driver_on) begin

      // outputs must be known once reset has acted
      if ($isunknown({req_ready, wr_ready, smp_valid})) fail($sformatf("outputs unknown: req_ready %b wr_ready %b smp_valid %b", req_ready, wr_ready, smp_valid));

      // reset of the core port
      if (rst_n !== 1'b1) begin
        if (!reset_seen_low) begin
          reset_seen_low = 1;
          reset_fall_edge = edge_count;
        end
        req_valid = 0;
        wr_valid = 0;
        smp_ready = 0;
        request_taken = 0;
        write_taken = 0;
        sample_held = 0;
        if (edge_count - reset_fall_edge >= 6 && (req_ready !== 1'b0 || wr_ready !== 1'b0 || smp_valid !== 1'b0)) begin
          fail($sformatf("%0d edges into reset: req_ready %b wr_ready %b smp_valid %b",
                         edge_count - reset_fall_edge, req_ready, wr_ready, smp_valid));
        end
      end
      else begin
        reset_seen_low = 0;

        // samples: a held word must stay put
        if (sample_held) begin
          if (smp_valid !== 1'b1 || smp_data !== held_data || smp_tag !== held_tag || smp_last !== held_last
              || smp_err !== held_err) begin
            fail("sample word changed or withdrawn while smp_ready was low");
          end
        end
        case (ready_policy)
          READY_ALWAYS: smp_ready = 1;
          READY_RANDOM: smp_ready = rng.below(100) < ready_percent;
          default: smp_ready = 0;
        endcase
        sample_held = smp_valid === 1'b1 && !smp_ready;
        held_data = smp_data;
        held_tag = smp_tag;
        held_last = smp_last;
        held_err = smp_err;

        // a window due for a long time means a hang
        if (model.expected.size() == 0 || ready_policy == READY_NEVER) last_progress_edge = next_edge;
        if (next_edge - last_progress_edge > HANG_CYCLES) begin
          fail($sformatf("no window for %0d cycles, next %s", HANG_CYCLES, next_window()));
          model.expected.delete();
          finish_bench();
        end

        // requests
        if (request_taken) begin
          req_valid = 0;
          request_taken = 0;
        end
        if (!req_valid) begin
          if (request_queue.size() != 0) begin
            req_data = request_queue[0].word;
            request_auto_write = request_queue[0].auto_write;
            void'(request_queue.pop_front());
            req_valid = 1;
          end
          else if (generator == GEN_WORKLOAD && generate_workload(word, auto_write)) begin
            req_data = word;
            request_auto_write = auto_write;
            req_valid = 1;
          end
          else if (generator == GEN_RANDOM && generate_random(word, auto_write)) begin
            req_data = word;
            request_auto_write = auto_write;
            req_valid = 1;
          end
        end
        if (req_valid && req_ready === 1'b1) begin
          request_taken = 1;
          requests_accepted++;
          model.request(req_data, next_edge);
          if (case_name != "") case_request_taken(req_data, next_edge);
          if (verbose) $display("edge %0d: request %0d word %h", next_edge, model.request_seq, req_data);
          if (req_data[63:62] == OP_FETCH && generator == GEN_WORKLOAD && workload_claim_next) begin
            workload_fetches.push_back(model.request_seq);
          end
          if (req_data[63:62] == OP_CLAIM && request_auto_write) begin
            for (int j = 0; j <= int'(req_data[46:43]); j++) begin
              for (int i = 0; i <= int'(req_data[50:47]); i++) begin
                push_write(tile_index(int'(req_data[61:56]) + i, int'(req_data[55:51]) + j), 0,
                           next_edge + 1 + auto_write_delay);
              end
            end
          end
        end

        // writes
        if (write_taken) begin
          wr_valid = 0;
          write_taken = 0;
        end
        if (!wr_valid) begin
          if (write_queue.size() == 0 && free_writes && rng.below(8) == 0) begin
            t = rng.below(TILES);
            if (!model.claimed[t] && writes_queued[t] == 0) push_write(t, 1);
          end
          if (write_queue.size() != 0) begin
            head = write_queue[0];
            if (head.earliest <= next_edge && (head.free || model.write_rule(head.tile, next_edge) == "")) begin
              void'(write_queue.pop_front());
              wr_data = ibc_words::write(rng, head.tile, head.data);
              write_tile = head.tile;
              write_breaks_rule = head.breaks_rule;
              write_label = head.label;
              wr_valid = 1;
            end
          end
        end
        if (wr_valid && wr_ready === 1'b1) begin
          write_taken = 1;
          writes_accepted++;
          writes_queued[write_tile]--;
          message = model.write(wr_data, next_edge, write_breaks_rule);
          if (write_label >= 0) case_write_taken(write_label, next_edge);
          if (verbose) $display("edge %0d: write of tile (%0d,%0d)", next_edge, wr_data[245:240], wr_data[250:246]);
          if (message != "" && !write_breaks_rule) fail({"stimulus breaks the decoder rule: ", message});
        end

        // sample transfer, checked after the writes of the same edge
        if (smp_valid === 1'b1 && smp_ready) begin
          if ($isunknown({smp_tag, smp_last, smp_err})) fail("smp_tag, smp_last or smp_err unknown in a transfer");
          message = model.check_window(smp_data, int'(smp_tag), smp_last, smp_err, next_edge, window);
          if (message != "") fail(message);
          if (case_name != "") begin
            message = case_check_window(smp_data, int'(smp_tag), smp_last, smp_err, next_edge);
            if (message != "") fail(message);
          end
          if (window != null) begin
            if (window.first) begin
              fetch_first_edge[window.fetch] = next_edge;
              recent_latency = int'(next_edge - window.fetch_edge);
            end
            if (window.last) fetch_last_edge[window.fetch] = next_edge;
          end
          last_progress_edge = next_edge;
          if (record_windows) window_edges.push_back(next_edge);
          if (verbose && window != null) begin
            $display("edge %0d: window of FETCH %0d at (%0d,%0d), last %0d", next_edge, window.fetch, window.x,
                     window.y, window.last);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring: words change on the falling edge of ring_clk

  bit ring_check_on;
  bit ring_next_header;
  bit ring_read_frame;
  bit ring_word_valid;
  logic [15:0] ring_word;
  bit ring_word_replaced;
  int ring_results [$];

  // record each word at the edge that samples it, and whether the node answers it
  always @(posedge ring_clk) begin
    ring_word_valid = 0;
    ring_word_replaced = 0;
    ring_word = ring_in_data;
    if (ring_rst_n !== 1'b1) begin
      ring_next_header = 1;
    end
    else if (ring_in_valid === 1'b1) begin
      ring_word_valid = 1;
      if (ring_next_header) ring_read_frame = !ring_in_data[15] && ring_in_data[14:8] == RING_NODE;
      else ring_word_replaced = ring_read_frame;
      ring_next_header = !ring_next_header;
    end
  end

  // compare what leaves with what arrived one cycle earlier
  always @(negedge ring_clk) begin
    if (ring_check_on && ring_rst_n === 1'b1) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      else if (ring_out_valid !== ring_word_valid) begin
        fail($sformatf("ring_out_valid %b one cycle after ring_in_valid %b", ring_out_valid, ring_word_valid));
      end
      else if (ring_word_valid) begin
        if (ring_word_replaced) ring_results.push_back(int'(ring_out_data));
        else if (ring_out_data !== ring_word) fail($sformatf("ring word 0x%04h passed as 0x%04h", ring_word, ring_out_data));
      end
    end
  end

  typedef struct {
    bit write;
    int node;
    int address;
    bit [15:0] data;
  } ring_frame_t;

  ring_frame_t ring_frames [$];
  int ring_frames_done;
  int ring_answer;

  // send queued frames, with idle cycles at random between the words
  always begin : ring_server
    ring_frame_t frame;
    int answers_before;
    wait (ring_frames.size() != 0);
    frame = ring_frames.pop_front();
    answers_before = ring_results.size();
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {frame.write, 7'(frame.node), 8'(frame.address)};
    repeat (rng.below(3)) begin
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in_data = 16'(rng.next());
    end
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = frame.data;
    repeat (1 + rng.below(2)) begin
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in_data = 16'(rng.next());
    end

    // collect the register value of a read
    ring_answer = -1;
    if (!frame.write && frame.node == int'(RING_NODE)) begin
      repeat (4) begin
        if (ring_results.size() == answers_before) @(negedge ring_clk);
      end
      if (ring_results.size() == answers_before) fail($sformatf("no answer to a ring read of 0x%02h", frame.address));
      else ring_answer = ring_results[answers_before];
    end
    ring_frames_done++;
  end

  task automatic ring_frame(bit write, int node, int address, bit [15:0] data, output int answer);
    ring_frame_t frame;
    int ticket;
    frame.write = write;
    frame.node = node;
    frame.address = address;
    frame.data = data;
    ticket = ring_frames_done + ring_frames.size() + 1;
    ring_frames.push_back(frame);
    wait (ring_frames_done >= ticket);
    answer = ring_answer;
  endtask

  task automatic ring_read(int address, output int value);
    ring_frame(0, RING_NODE, address, 16'(rng.next()), value);
  endtask

  task automatic ring_write(int address, int value);
    int ignored;
    ring_frame(1, RING_NODE, address, 16'(value), ignored);
  endtask

  task automatic ring_expect(int address, int expected, string what);
    int value;
    ring_read(address, value);
    if (value != expected) fail($sformatf("ring register 0x%02h (%s): expected 0x%04h, read 0x%04h",
                                         address, what, expected, value));
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // let counter snapshots catch up before a read
  task automatic ring_settle();
    ring_wait(20);
  endtask

  // ---------------------------------------------------------------------------
  // TAP: tms and tdi change on the falling edge of tck, tdo is sampled on the rising edge

  typedef enum {TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAU_DR, EX2_DR, UPD_DR,
                SEL_IR, CAP_IR, SH_IR, EX1_IR, PAU_IR, EX2_IR, UPD_IR} tap_state_t;
  tap_state_t tap_state;
  realtime tap_update_time;
  bit tap_check_on;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SEL_DR : RTI;
      SEL_DR: return mode ? SEL_IR : CAP_DR;
      CAP_DR: return mode ? EX1_DR : SH_DR;
      SH_DR: return mode ? EX1_DR : SH_DR;
      EX1_DR: return mode ? UPD_DR : PAU_DR;
      PAU_DR: return mode ? EX2_DR : PAU_DR;
      EX2_DR: return mode ? UPD_DR : SH_DR;
      UPD_DR: return mode ? SEL_DR : RTI;
      SEL_IR: return mode ? TLR : CAP_IR;
      CAP_IR: return mode ? EX1_IR : SH_IR;
      SH_IR: return mode ? EX1_IR : SH_IR;
      EX1_IR: return mode ? UPD_IR : PAU_IR;
      PAU_IR: return mode ? EX2_IR : PAU_IR;
      EX2_IR: return mode ? UPD_IR : SH_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  typedef struct {
    bit [127:0] modes;
    bit [127:0] data_in;
    int count;
  } tap_steps_t;

  tap_steps_t tap_queue [$];
  int tap_steps_done;
  bit [127:0] tap_data_out;

  // clock queued tms and tdi sequences through the TAP
  always begin : tap_server
    tap_steps_t steps;
    bit shifting;
    wait (tap_queue.size() != 0);
    steps = tap_queue.pop_front();
    tap_data_out = '0;
    for (int n = 0; n < steps.count; n++) begin
      @(negedge tck);
      if (tap_state == UPD_DR) tap_update_time = $realtime;
      tms = steps.modes[n];
      tdi = steps.data_in[n];
      @(posedge tck);
      shifting = tap_state == SH_DR || tap_state == SH_IR;
      tap_data_out[n] = tdo;
      if (tap_check_on) begin
        if (tdo_en !== shifting) fail($sformatf("tdo_en %b in TAP state %s", tdo_en, tap_state.name()));
        if (shifting && $isunknown(tdo)) fail("tdo unknown while shifting");
      end
      tap_state = tap_next(tap_state, steps.modes[n]);
    end
    tap_steps_done++;
  end

  task automatic tap_run(bit [127:0] modes, bit [127:0] data_in, int count, output bit [127:0] data_out);
    tap_steps_t steps;
    int ticket;
    steps.modes = modes;
    steps.data_in = data_in;
    steps.count = count;
    ticket = tap_steps_done + tap_queue.size() + 1;
    tap_queue.push_back(steps);
    wait (tap_steps_done >= ticket);
    data_out = tap_data_out;
  endtask

  task automatic tap_clock(bit mode, bit data_in, output bit data_out);
    bit [127:0] out;
    tap_run(128'(mode), 128'(data_in), 1, out);
    data_out = out[0];
  endtask

  task automatic tap_reset_by_tms();
    bit [127:0] out;
    tap_run(128'b011111, '0, 6, out);
    if (tap_state != RTI) fail("TAP model not in Run-Test/Idle");
  endtask

  // from Run-Test/Idle through Shift-IR and back
  task automatic tap_shift_ir(bit [3:0] code, output bit [3:0] captured);
    bit [127:0] out;
    tap_run(128'b01_1000_0011, 128'(code) << 4, 10, out);
    captured = out[7:4];
  endtask

  task automatic tap_load_ir(bit [3:0] code);
    bit [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured != 4'b0001) fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  // from Run-Test/Idle through Shift-DR and back
  task automatic tap_shift_dr(bit [63:0] data_in, int length, output bit [63:0] data_out);
    bit [127:0] modes;
    bit [127:0] out;
    modes = 128'b1;
    modes[length + 2] = 1;
    modes[length + 3] = 1;
    tap_run(modes, 128'(data_in) << 3, length + 5, out);
    data_out = 64'(out >> 3);
  endtask

  task automatic tap_pulse_reset();
    #(TCK_PERIOD_NS * 0.3);
    trst_n = 0;
    #(TCK_PERIOD_NS * 1.6);
    trst_n = 1;
    tap_state = TLR;
  endtask

  task automatic bist_start();
    bit [63:0] out;
    tap_load_ir(IR_MBIST_CTRL);
    tap_shift_dr(64'd1, 1, out);
    if (out[0] !== 1'b0) fail("MBIST_CTRL captured 1, expected 0");
  endtask

  // read bit 0 alone; returns 1 when done is set
  task automatic bist_poll_done(output bit done);
    bit [63:0] out;
    tap_shift_dr(64'd0, 1, out);
    done = out[0];
  endtask

  task automatic bist_status(output bit [17:0] status);
    bit [63:0] out;
    tap_shift_dr(64'd0, 18, out);
    status = out[17:0];
  endtask

  // Stop tck at its next falling edge. Call right after a rising edge.
  task automatic tap_stop_clock();
    tck_stopped = 1;
    if (tck) @(negedge tck);
  endtask

  // Set tms for the first rising edge, then let tck run again. The quarter
  // period keeps tms away from the clock generator's edge times.
  task automatic tap_restart_clock(bit mode);
    #(TCK_PERIOD_NS / 4.0);
    tms = mode;
    tdi = 0;
    #(TCK_PERIOD_NS / 4.0);
    tck_stopped = 0;
    @(posedge tck);
    tap_state = tap_next(tap_state, mode);
  endtask

  // from Run-Test/Idle through Shift-DR into Update-DR, and stop tck low
  // after the falling edge there
  task automatic tap_shift_dr_to_update(bit [63:0] data_in, int length, output bit [63:0] data_out);
    bit [127:0] modes;
    bit [127:0] out;
    modes = 128'b1;
    modes[length + 2] = 1;
    modes[length + 3] = 1;
    tap_run(modes, 128'(data_in) << 3, length + 4, out);
    data_out = 64'(out >> 3);
    if (tap_state != UPD_DR) fail("TAP model not in Update-DR");
    tap_stop_clock();
    tap_update_time = $realtime;
  endtask

  // ---------------------------------------------------------------------------
  // Test steps

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit traffic_idle();
    return request_queue.size() == 0 && !req_valid && write_queue.size() == 0 && !wr_valid && model.idle()
           && (generator == GEN_NONE || (generator == GEN_WORKLOAD && workload_blocks_left == 0)
               || (generator == GEN_RANDOM && random_requests_left == 0));
  endfunction

  int idle_limit;
  string idle_what;
  int idle_requests;
  int idle_done;

  // wait for the bench's traffic to finish; a hang ends the run
  always begin : idle_server
    int waited;
    wait (idle_requests > idle_done);
    waited = 0;
    while (!traffic_idle() && waited < idle_limit) begin
      @(posedge clk);
      waited++;
    end
    if (!traffic_idle()) begin
      fail($sformatf("%s: traffic not finished after %0d cycles (%0d requests, %0d writes queued, %0d windows due)",
                     idle_what, idle_limit, request_queue.size(), write_queue.size(), model.expected.size()));
      if (model.expected.size() != 0) $display("next window: %s", next_window());
      model.expected.delete();
      finish_bench();
    end
    idle_done++;
  end

  task automatic wait_idle(int limit, string what);
    idle_limit = limit;
    idle_what = what;
    idle_requests++;
    wait (idle_done == idle_requests);
  endtask

  // quiet time so that every write buffer drains into the SRAMs
  task automatic settle_buffer();
    wait_idle(20000, "settle");
    wait_cycles(64);
    model.settle();
  endtask

  task automatic set_all_regions(bit valid);
    for (int g = 0; g < REGIONS; g++) push_request(ibc_words::region(rng, g, valid));
  endtask

  task automatic fill_buffer();
    $display("filling the buffer at edge %0d", edge_count);
    set_all_regions(1);
    for (int t = 0; t < TILES; t++) push_write(t, 1);
    settle_buffer();
    $display("buffer filled at edge %0d", edge_count);
  endtask

  task automatic wait_ready(int limit, string what);
    int waited;
    waited = 0;
    while ((req_ready !== 1'b1 || wr_ready !== 1'b1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (req_ready !== 1'b1 || wr_ready !== 1'b1) fail($sformatf("%s: req_ready/wr_ready not high after %0d cycles",
                                                               what, limit));
  endtask

  // drop rst_n between edges, and drop the bench's queued traffic with it
  task automatic core_reset_enter();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    request_queue.delete();
    write_queue.delete();
    foreach (writes_queued[t]) writes_queued[t] = 0;
    generator = GEN_NONE;
    @(negedge clk);
    model.core_reset();
  endtask

  // raise rst_n between edges after the given number of edges
  task automatic core_reset_leave(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1;
  endtask

  task automatic core_reset(int cycles);
    core_reset_enter();
    core_reset_leave(cycles);
  endtask

  // a ring configuration must reach the core within 32 ring_clk cycles of the reset
  task automatic wait_config_after_reset(string what);
    wait_ready(int'(32.0 * RING_PERIOD_NS / period_ns) + 8, what);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int first;
    int last;
    real per_block;
    fill_buffer();

    // latency from idle
    push_request(ibc_words::fetch_to(rng, 0, 0, 13, 9, 4, 4, 200));
    wait_idle(200, "latency FETCH");
    $display("FIGURE latency_cycles %0d", recent_latency);

    $display("FIGURE workload_start_ns %0.0f", $realtime);
    workload_blocks_left = 256;
    workload_cell = 0;
    workload_claim_next = 0;
    workload_tag = 0;
    generator = GEN_WORKLOAD;
    while (workload_blocks_left != 0) begin
      wait_cycles(500);
      $display("workload: %0d blocks to go, %0d windows checked, %0d writes queued",
               workload_blocks_left, model.windows_checked, write_queue.size());
    end
    wait_idle(20000, "workload");
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    generator = GEN_NONE;
    ring_settle();
    ring_expect(8'h03, 0, "CNT_INVALID after the workload");
    ring_expect(8'h04, 0, "CNT_MALFORMED after the workload");
    ring_expect(8'h05, 0, "CNT_TIMEOUT after the workload");

    // steady stretch between the 32nd and the 224th block
    if (workload_fetches.size() < 256) fail($sformatf("only %0d workload FETCHes", workload_fetches.size()));
    else begin
      first = workload_fetches[32];
      last = workload_fetches[224];
      if (!fetch_last_edge.exists(first) || !fetch_last_edge.exists(last)) fail("workload FETCH never finished");
      else begin
        per_block = real'(fetch_last_edge[last] - fetch_last_edge[first]) / 192.0;
        $display("FIGURE cycles_per_block16 %0.2f", per_block);
      end
    end
  endtask

  task automatic test_sizes();
    int x;
    int y;
    int count;
    fill_buffer();
    count = 0;
    for (int log_width = 2; log_width <= 6; log_width++) begin
      for (int log_height = 2; log_height <= 6; log_height++) begin

        // latency of each size from idle
        wait_idle(4000, "sizes");
        push_request(ibc_words::fetch_to(rng, rng.below(64), rng.below(32), 4 * rng.below(64) + 1,
                              4 * rng.below(32) + 3, log_width, log_height, count));
        wait_idle(4000, "sizes");
        if (recent_latency != 8) fail($sformatf("%0dx%0d FETCH from idle: first window after %0d edges, expected 8",
                                                1 << log_width, 1 << log_height, recent_latency));

        // every alignment, back to back
        for (int align = 0; align < 16; align++) begin
          x = 4 * rng.below(64) + align % 4;
          y = 4 * rng.below(32) + align / 4;
          push_request(ibc_words::fetch_to(rng, rng.below(64), rng.below(32), x, y, log_width, log_height, count));
          count++;
        end

        // wrap at 256 and 128
        for (int align = 0; align < 4; align++) begin
          x = 256 - 4 + align;
          y = 128 - 4 + (3 - align);
          push_request(ibc_words::fetch_to(rng, rng.below(64), rng.below(32), x, y, log_width, log_height, count));
          push_request(ibc_words::fetch_to(rng, rng.below(64), rng.below(32), 256 - (1 << log_width) / 2 + align,
                                128 - (1 << log_height) / 2 - align, log_width, log_height, count));
          count += 2;
        end
        $display("sizes: %0dx%0d queued, %0d windows checked", 1 << log_width, 1 << log_height,
                 model.windows_checked);
      end
    end
    wait_idle(40000, "sizes");
  endtask

  // Write one tile in each of four banks again and again while a long FETCH
  // reads those banks in every window, so that every copy stays in the bank
  // write buffer, then read the four tiles before the buffers can drain. A
  // 64x64 block at X = 5, Y = 1 reads banks 1, 3, 5 and 7 in every window, and
  // at X = 1 banks 0, 2, 4 and 6. The second pass of each set writes one copy
  // less, so that the newest copy lands in another slot.
  task automatic rewrite_in_buffers();
    int x;
    int tx0;
    int copies;
    int checked;
    int tiles [4];
    for (int pass = 0; pass < 4; pass++) begin
      x = pass % 2 == 0 ? 5 : 1;
      tx0 = pass % 2 == 0 ? 33 : 32;
      copies = pass < 2 ? WB_DEPTH : WB_DEPTH - 1;
      for (int k = 0; k < 4; k++) tiles[k] = tile_index(tx0 + 2 * (k % 2), k / 2);
      $display("hazards: %0d writes of one tile in each of banks %0d, %0d, %0d and %0d held in the write buffers",
               copies, bank_of(tiles[0]), bank_of(tiles[1]), bank_of(tiles[2]), bank_of(tiles[3]));
      wait_cycles(40);

      // start the reads that keep the banks busy
      checked = model.windows_checked;
      push_request(ibc_words::fetch_to(rng, 0, 0, x, 1, 6, 6, 60 + pass));
      push_request(ibc_words::fetch_to(rng, 0, 0, x, 1, 6, 6, 60 + pass));
      while (model.windows_checked == checked) @(posedge clk);

      // write every tile again and again
      for (int n = 0; n < copies; n++) begin
        foreach (tiles[k]) push_write(tiles[k], 1);
      end
      while (write_queue.size() != 0 || wr_valid) @(posedge clk);

      // read the four tiles in one window, well after the last write
      wait_cycles(20);
      if (model.expected.size() < 8) fail("the reads ended before the tiles were read back");
      push_request(ibc_words::fetch_to(rng, 0, 0, 4 * tx0 + 1, 1, 3, 2, 64 + pass));
      wait_idle(2000, "rewritten tiles");
      if (fetch_first_edge[model.request_seq] != fetch_last_edge[model.request_seq - 1] + 1) begin
        fail("a gap between the long FETCH and the read of the rewritten tiles");
      end
    end
  endtask

  // Fill the write buffers of four banks with distinct tiles and read every
  // entry before it can drain. A 13x9 CLAIM holds 20 tiles of bank 7 (or of
  // bank 6), its writes arrive while two 64x64 FETCHes beside it keep the
  // banks busy, and a third 64x64 FETCH reads the area with no idle cycle.
  task automatic read_full_buffers();
    int x;
    int tx0;
    int checked;
    int reader;
    for (int pass = 0; pass < 2; pass++) begin
      x = pass == 0 ? 5 : 1;
      tx0 = pass == 0 ? 3 : 2;
      $display("hazards: full write buffers of banks %0d, %0d, %0d and %0d read back", 1 - pass, 3 - pass,
               5 - pass, 7 - pass);
      wait_cycles(40);

      // claim the area, then start the reads
      checked = model.windows_checked;
      push_request(ibc_words::claim(rng, tx0, 7, 13, 9));
      push_request(ibc_words::fetch_to(rng, 0, 0, x + 64, 1, 6, 6, 70 + pass));
      push_request(ibc_words::fetch_to(rng, 0, 0, x + 64, 1, 6, 6, 70 + pass));
      push_request(ibc_words::fetch_to(rng, 0, 0, x, 1, 6, 6, 72 + pass));
      while (model.windows_checked == checked) @(posedge clk);
      reader = model.request_seq;

      // write the area in raster order
      for (int row = 7; row < 16; row++) begin
        for (int column = tx0; column < tx0 + 13; column++) push_write(tile_index(column, row), 0);
      end
      wait_idle(2000, "full write buffers");
      if (fetch_first_edge[reader] != fetch_last_edge[reader - 1] + 1
          || fetch_last_edge[reader] != fetch_first_edge[reader] + 127) begin
        fail("a gap in the windows that read the full write buffers");
      end
    end
  endtask

  // tiles of bank 0 outside region 7 that the FETCHes at X = 13 never read
  function automatic int full_bank_tile(int n);
    return tile_index(8 + 4 * (n % 10), 20 + 2 * (n / 10));
  endfunction

  // wait for the last window of a FETCH; returns 0 when it does not come
  task automatic wait_fetch_done(int fetch_seq, int limit, output bit done);
    for (int n = 0; n < limit && !fetch_last_edge.exists(fetch_seq); n++) @(posedge clk);
    done = fetch_last_edge.exists(fetch_seq);
  endtask

  // Six 8x64 FETCHes at X = 13 read bank 0 in every window, so writes of
  // other bank 0 tiles fill its buffer and then the write distributor. A
  // CLAIM that rides on the last window and is accepted while two writes
  // wait must not hold that window, so the 96 windows take 96 cycles. A FETCH
  // of the claimed tile behind it must still see the tile's next write. With
  // an older write of its own, the CLAIM is of a bank 0 tile claimed before
  // the FETCHes whose answering write is the last one held in the
  // distributor, so the CLAIM must wait for that write.
  task automatic riding_claim_behind_full_bank(bit older_write);
    localparam int FETCHES = 6;
    localparam int WINDOWS = 16 * FETCHES;
    localparam int HELD_WRITE = WB_DEPTH + 1;
    int first;
    int accepted;
    int checked;
    int span;
    int tile;
    bit done;
    string what;
    what = "CLAIM riding on the last of six 8x64 FETCHes while bank 0 is full";
    if (older_write) what = {what, ", an older write of its tile waiting"};
    $display("hazards: %s", what);
    set_all_regions(1);
    wait_idle(1000, what);
    wait_cycles(40);
    tile = older_write ? full_bank_tile(HELD_WRITE) : tile_index(50, 25);

    // queue the FETCHes, the CLAIM and a FETCH of the claimed tile
    if (older_write) push_request(ibc_words::claim(rng, tile_column(tile), tile_row(tile), 1, 1));
    first = model.request_seq + (older_write ? 2 : 1);
    accepted = requests_accepted + (older_write ? 1 : 0);
    checked = model.windows_checked;
    for (int n = 0; n < FETCHES; n++) push_request(ibc_words::fetch_to(rng, 0, 0, 13, 1 + n % 3, 3, 6, 100 + n));
    push_request(ibc_words::claim(rng, tile_column(tile), tile_row(tile), 1, 1));
    push_request(ibc_words::fetch_to(rng, 0, 0, 4 * tile_column(tile), 4 * tile_row(tile), 2, 2, 106));

    // fill bank 0 from the first window on
    while (model.windows_checked == checked) @(posedge clk);
    for (int n = 0; n < 24; n++) push_write(full_bank_tile(n), !(older_write && n == HELD_WRITE));

    // check that the CLAIM meets waiting writes and rides
    while (requests_accepted < accepted + FETCHES + 1) begin
      @(negedge clk);
      #(period_ns * 0.1);
    end
    if (wr_ready !== 1'b0) fail($sformatf("%s: no write waits in the distributor at the CLAIM", what));
    if (fetch_first_edge.exists(first + FETCHES - 1)) fail($sformatf("%s: the CLAIM came too late to ride", what));

    // write the claimed tile once the stream has passed
    wait_fetch_done(first + FETCHES - 1, 1000, done);
    if (!done) fail($sformatf("%s: the sixth FETCH did not finish", what));
    wait_cycles(100);
    push_write(tile, 0);
    wait_idle(2000, what);

    if (done) begin
      span = int'(fetch_last_edge[first + FETCHES - 1] - fetch_first_edge[first]) + 1;
      $display("hazards: %0d windows in %0d cycles", WINDOWS, span);
      if (span != WINDOWS) fail($sformatf("%s: %0d windows took %0d cycles, expected %0d", what, WINDOWS, span,
                                          WINDOWS));
    end
  endtask

  // Forty 8x32 FETCHes at X = 13, each with a riding CLAIM of 4x4 tiles in
  // region 7, while writes keep bank 0 full until the last window. The 320
  // windows must come in 320 cycles, since the peak rate may not depend on
  // the write buffer, and a FETCH of region 7 afterwards sees the writes.
  task automatic claim_pairs_behind_full_bank();
    localparam int PAIRS = 40;
    localparam int WINDOWS = 8 * PAIRS;
    int first;
    int checked;
    int span;
    int sent;
    bit done;
    string what;
    what = "forty 8x32 FETCHes with riding CLAIMs while bank 0 is full";
    $display("hazards: %s", what);
    set_all_regions(1);
    wait_idle(1000, what);
    wait_cycles(40);

    // queue the pairs and a FETCH of the claimed region
    first = model.request_seq + 1;
    checked = model.windows_checked;
    for (int n = 0; n < PAIRS; n++) begin
      push_request(ibc_words::fetch_to(rng, 0, 0, 13, 1 + n % 3, 3, 5, 120 + n));
      push_request(ibc_words::claim(rng, 48 + 4 * (n % 4), 16 + 4 * (n / 4 % 4), 4, 4));
    end
    push_request(ibc_words::fetch_to(rng, 0, 0, 4 * 52 + 2, 4 * 20 + 1, 4, 4, 160));

    // keep bank 0 full from the first window to the last
    while (model.windows_checked == checked) @(posedge clk);
    sent = 0;
    for (int n = 0; n < 2000 && !fetch_last_edge.exists(first + 2 * (PAIRS - 1)); n++) begin
      if (write_queue.size() < 2) begin
        push_write(full_bank_tile(sent % 40), 1);
        sent++;
      end
      @(posedge clk);
    end
    done = fetch_last_edge.exists(first + 2 * (PAIRS - 1));
    if (!done) fail($sformatf("%s: the last pair did not finish", what));

    // write region 7
    for (int ty = 16; ty < 32; ty++) begin
      for (int tx = 48; tx < 64; tx++) push_write(tile_index(tx, ty), 0);
    end
    wait_idle(3000, what);

    if (done) begin
      span = int'(fetch_last_edge[first + 2 * (PAIRS - 1)] - fetch_first_edge[first]) + 1;
      $display("hazards: %0d windows in %0d cycles", WINDOWS, span);
      if (span != WINDOWS) fail($sformatf("%s: %0d windows took %0d cycles, expected %0d", what, WINDOWS, span,
                                          WINDOWS));
    end
  endtask

  task automatic test_hazards();
    int t;
    int p;
    int u;
    int checked;
    int tx0;
    int ty0;
    fill_buffer();

    // R1: CLAIM queued behind a long FETCH, its writes arriving first
    $display("hazards: CLAIM behind a 64x64 FETCH");
    push_request(ibc_words::fetch_to(rng, 0, 0, 1, 1, 6, 6, 1));
    push_request(ibc_words::claim(rng, 40, 20, 4, 4), 1);
    push_request(ibc_words::fetch_to(rng, 2, 2, 161, 81, 4, 4, 2));
    wait_idle(3000, "R1 long FETCH");

    // R1: several CLAIMs queued behind a long FETCH
    $display("hazards: three CLAIMs behind a 64x64 FETCH");
    push_request(ibc_words::fetch_to(rng, 0, 0, 1, 1, 6, 6, 1));
    push_request(ibc_words::claim(rng, 40, 0, 2, 2), 1);
    push_request(ibc_words::claim(rng, 44, 0, 2, 2), 1);
    push_request(ibc_words::claim(rng, 48, 0, 2, 2), 1);
    push_request(ibc_words::fetch_to(rng, 2, 2, 161, 1, 6, 3, 2));
    wait_idle(3000, "R1 three CLAIMs");

    // R1: the write meets the CLAIM's effect in every cycle of a short sweep
    $display("hazards: CLAIM and write timing sweep");
    for (int length = 0; length < 4; length++) begin
      for (int delay = 0; delay < 6; delay++) begin
        tx0 = 4 * (length * 6 + delay) % 64;
        ty0 = 24 + (length * 6 + delay) / 16 * 2;
        auto_write_delay = delay;
        push_request(ibc_words::fetch_to(rng, 0, 0, 1 + 8 * delay, 1, 3, 2 + length, 3));
        push_request(ibc_words::claim(rng, tx0, ty0, 2, 2), 1);
        push_request(ibc_words::fetch_to(rng, 1, 1, 4 * tx0 + 1, 4 * ty0 + 1, 2, 2, 4));
        wait_idle(500, "R1 sweep");

        // the same CLAIM second in a row, so that it does not ride with the FETCH
        push_request(ibc_words::fetch_to(rng, 0, 0, 1 + 8 * delay, 1, 3, 2 + length, 5));
        push_request(ibc_words::claim(rng, 62, 31, 1, 1), 1);
        push_request(ibc_words::claim(rng, tx0 + 2, ty0, 2, 3), 1);
        push_request(ibc_words::fetch_to(rng, 1, 1, 4 * tx0 + 9, 4 * ty0 + 1, 3, 3, 6));
        wait_idle(500, "R1 sweep, second CLAIM");
      end
    end
    auto_write_delay = 0;

    // R1: the same behind a FETCH stalled by a full output queue
    $display("hazards: CLAIM behind a FETCH stalled by smp_ready");
    for (int hold = 0; hold < 12; hold++) begin
      tx0 = 4 * (hold % 16);
      ty0 = 20 + 2 * (hold / 16);
      ready_policy = READY_NEVER;
      push_request(ibc_words::fetch_to(rng, 0, 0, 1 + hold, 1, 4, 5, 30));
      push_request(ibc_words::claim(rng, tx0, ty0, 3, 1), 1);
      push_request(ibc_words::fetch_to(rng, 1, 1, 4 * tx0 + 2, 4 * ty0 + 1, 3, 2, 31));
      wait_cycles(12 + hold);
      ready_policy = READY_ALWAYS;
      wait_idle(500, $sformatf("R1 behind a stalled FETCH, release after %0d cycles", 12 + hold));
    end

    // R1: a CLAIM riding with a one-window FETCH that waits for queue room
    $display("hazards: CLAIM riding with a FETCH stalled by smp_ready");
    for (int hold = 0; hold < 8; hold++) begin
      tx0 = 4 * (hold % 16);
      ty0 = 26;
      ready_policy = READY_NEVER;
      push_request(ibc_words::fetch_to(rng, 0, 0, 1, 1 + hold, 4, 4, 32));
      push_request(ibc_words::fetch_to(rng, 0, 0, 130, 3, 3, 2, 33));
      push_request(ibc_words::claim(rng, tx0, ty0, 3, 1), 1);
      push_request(ibc_words::fetch_to(rng, 1, 1, 4 * tx0 + 2, 4 * ty0 + 1, 3, 2, 34));
      wait_cycles(10 + 3 * hold);
      ready_policy = READY_ALWAYS;
      wait_idle(500, $sformatf("R1 riding CLAIM, release after %0d cycles", 10 + 3 * hold));
    end

    // R1: CLAIM queued behind a held FETCH
    $display("hazards: CLAIM behind a held FETCH");
    p = tile_index(50, 25);
    push_request(ibc_words::claim(rng, 50, 25, 1, 1));
    push_request(ibc_words::fetch_to(rng, 0, 0, 200, 100, 2, 2, 5));
    push_request(ibc_words::claim(rng, 40, 4, 4, 4), 1);
    push_request(ibc_words::fetch_to(rng, 0, 0, 161, 17, 4, 4, 6));
    wait_cycles(60);
    checked = model.windows_checked;
    if (model.expected.size() == 0) fail("FETCH of a pending tile was not held");
    push_write(p, 0);
    wait_idle(500, "R1 held FETCH");
    if (model.windows_checked - checked != 9) fail("held FETCH or the FETCH behind it returned the wrong count");

    // R6: a 4x8 block whose 8-wide window covers its own claimed tile
    $display("hazards: 4x8 block with vector (-4,0)");
    push_request(ibc_words::claim(rng, 20, 10, 1, 2));
    push_request(ibc_words::fetch(20, 10, 2, 3, -4, 0, 7));
    wait_cycles(100);
    if (!model.idle()) fail("4x8 FETCH with vector (-4,0) waits on its own masked tile");
    push_write(tile_index(20, 10), 0);
    push_write(tile_index(20, 11), 0);
    wait_idle(500, "R6");

    // R10: CLAIM riding with the last window of the FETCH before it
    $display("hazards: CLAIM and REGION after a FETCH");
    push_request(ibc_words::fetch_to(rng, 3, 3, 4 * 30 + 2, 4 * 12 + 1, 4, 4, 8));
    push_request(ibc_words::claim(rng, 30, 12, 4, 4), 1);
    push_request(ibc_words::fetch_to(rng, 4, 4, 4 * 30 + 2, 4 * 12 + 1, 4, 4, 9));
    wait_idle(1000, "R10 CLAIM");

    // R10: no cycle lost to a CLAIM or REGION after a FETCH
    push_request(ibc_words::fetch_to(rng, 5, 5, 33, 65, 4, 4, 10));
    push_request(ibc_words::claim(rng, 60, 28, 2, 2), 1);
    push_request(ibc_words::fetch_to(rng, 6, 6, 97, 17, 4, 4, 11));
    push_request(ibc_words::region(rng, 1, 1));
    push_request(ibc_words::fetch_to(rng, 7, 7, 45, 101, 4, 4, 12));
    wait_idle(1000, "R10 timing");
    if (fetch_first_edge[model.request_seq - 2] != fetch_last_edge[model.request_seq - 4] + 1
        || fetch_first_edge[model.request_seq] != fetch_last_edge[model.request_seq - 2] + 1) begin
      fail($sformatf("windows around a riding CLAIM/REGION not back to back: %0d-%0d, %0d-%0d, %0d-%0d",
                     fetch_first_edge[model.request_seq - 4], fetch_last_edge[model.request_seq - 4],
                     fetch_first_edge[model.request_seq - 2], fetch_last_edge[model.request_seq - 2],
                     fetch_first_edge[model.request_seq], fetch_last_edge[model.request_seq]));
    end

    // REGION against FETCH, in request order
    $display("hazards: REGION against FETCH");
    push_request(ibc_words::fetch_to(rng, 8, 8, 4 * 20 + 3, 4 * 4 + 2, 4, 4, 13));
    push_request(ibc_words::region(rng, 1, 0));
    push_request(ibc_words::fetch_to(rng, 8, 8, 4 * 20 + 3, 4 * 4 + 2, 4, 4, 14));
    push_request(ibc_words::region(rng, 1, 1));
    push_request(ibc_words::fetch_to(rng, 8, 8, 4 * 20 + 3, 4 * 4 + 2, 4, 4, 15));
    wait_idle(1000, "REGION against FETCH");

    // R11: an invalid region skips the pending check
    $display("hazards: invalid region and pending tiles");
    push_request(ibc_words::region(rng, 7, 0));
    push_request(ibc_words::claim(rng, 50, 20, 2, 2));
    push_request(ibc_words::fetch_to(rng, 0, 0, 4 * 50 + 1, 4 * 20 + 2, 3, 3, 16));
    wait_cycles(60);
    if (!model.idle()) fail("FETCH into an invalid region waits on a pending tile");
    push_request(ibc_words::region(rng, 7, 1));
    push_request(ibc_words::fetch_to(rng, 0, 0, 4 * 50 + 1, 4 * 20 + 2, 3, 3, 17));
    wait_cycles(60);
    if (model.idle()) fail("FETCH of a pending tile was not held after its region was set");
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 2; i++) push_write(tile_index(50 + i, 20 + j), 0);
    end
    wait_idle(500, "R11");

    // R11: an abandoned CTU leaves nothing pending
    push_request(ibc_words::claim(rng, 36, 20, 4, 4));
    push_request(ibc_words::region(rng, 6, 0));
    push_request(ibc_words::fetch_to(rng, 0, 0, 4 * 36, 4 * 20, 4, 4, 18));
    push_request(ibc_words::region(rng, 6, 1));
    push_request(ibc_words::fetch_to(rng, 0, 0, 4 * 36 + 2, 4 * 20 + 2, 3, 3, 19));
    wait_idle(500, "abandoned CTU");

    // FETCH and write of one tile that nobody claimed, a few cycles apart
    $display("hazards: FETCH and write of one tile");
    for (int offset = -3; offset <= 3; offset++) begin
      u = tile_index(8 + 2 * offset + 6, 28);
      if (offset < 0) begin
        push_write(u, 1);
        wait_cycles(-offset);
        push_request(ibc_words::fetch_to(rng, 0, 0, 4 * tile_column(u), 4 * tile_row(u), 2, 2, 20));
      end
      else begin
        push_request(ibc_words::fetch_to(rng, 0, 0, 4 * tile_column(u), 4 * tile_row(u), 2, 2, 20));
        wait_cycles(offset);
        push_write(u, 1);
      end
      wait_idle(200, "FETCH and write");
      wait_cycles(20);
      push_request(ibc_words::fetch_to(rng, 0, 0, 4 * tile_column(u) + 1, 4 * tile_row(u) + 1, 2, 2, 21));
      wait_idle(200, "FETCH after write");
    end

    // the same with a claimed tile: the FETCH must see the write
    for (int offset = -1; offset <= 1; offset++) begin
      u = tile_index(30 + offset, 30);
      push_request(ibc_words::claim(rng, tile_column(u), tile_row(u), 1, 1));
      wait_cycles(3);
      if (offset < 0) begin
        push_write(u, 0);
        wait_cycles(1);
        push_request(ibc_words::fetch_to(rng, 0, 0, 4 * tile_column(u), 4 * tile_row(u), 2, 2, 22));
      end
      else begin
        push_request(ibc_words::fetch_to(rng, 0, 0, 4 * tile_column(u), 4 * tile_row(u), 2, 2, 22));
        wait_cycles(offset);
        push_write(u, 0);
      end
      wait_idle(200, "claimed FETCH and write");
    end

    // a CLAIM of 16x16 tiles wrapping at both edges
    $display("hazards: wrapping 16x16 CLAIM");
    push_request(ibc_words::claim(rng, 56, 28, 16, 16), 1);
    push_request(ibc_words::fetch_to(rng, 0, 0, 9, 9, 3, 3, 27));
    push_request(ibc_words::fetch_to(rng, 0, 0, 250, 125, 3, 2, 28));
    wait_idle(1500, "wrapping CLAIM");

    // REGION clear between a CLAIM and its write
    $display("hazards: REGION clear before the write");
    t = tile_index(44, 6);
    push_request(ibc_words::claim(rng, 44, 6, 1, 1));
    push_request(ibc_words::region(rng, 2, 0));
    wait_cycles(10);
    push_write(t, 1);
    push_request(ibc_words::region(rng, 2, 1));
    wait_idle(200, "REGION clear and write");
    wait_cycles(20);
    push_request(ibc_words::fetch_to(rng, 0, 0, 4 * 44 + 1, 4 * 6 + 1, 2, 2, 29));
    wait_idle(200, "FETCH after REGION clear and write");

    // two writes of one tile, and two CLAIMs of one tile
    $display("hazards: two writes, two CLAIMs");
    t = tile_index(12, 30);
    push_request(ibc_words::claim(rng, 12, 30, 1, 1));
    push_request(ibc_words::fetch_to(rng, 0, 0, 48, 120, 2, 2, 23));
    wait_cycles(20);
    push_write(t, 0);
    push_write(t, 1);
    wait_idle(200, "two writes");
    wait_cycles(20);
    push_request(ibc_words::fetch_to(rng, 0, 0, 49, 121, 2, 2, 24));
    push_request(ibc_words::claim(rng, 13, 30, 1, 1));
    push_request(ibc_words::claim(rng, 13, 30, 1, 1));
    push_request(ibc_words::fetch_to(rng, 0, 0, 52, 120, 2, 2, 25));
    wait_cycles(30);
    push_write(tile_index(13, 30), 0);
    push_request(ibc_words::fetch_to(rng, 0, 0, 53, 121, 2, 2, 26));
    wait_idle(300, "two CLAIMs");

    // write buffers that cannot drain
    rewrite_in_buffers();
    read_full_buffers();

    // REGION clear riding with the held last window of a FETCH: the window still sees the region valid
    $display("hazards: REGION clear riding with a held window");
    push_request(ibc_words::claim(rng, 24, 4, 1, 2));
    push_request(ibc_words::fetch_to(rng, 0, 0, 4 * 24, 4 * 4, 3, 3, 35));
    push_request(ibc_words::region(rng, 1, 0));
    wait_cycles(50);
    if (model.idle()) fail("FETCH of a pending tile was not held");
    push_write(tile_index(24, 4), 0);
    wait_cycles(50);
    if (model.idle()) fail("last window of a FETCH with a pending tile was not held");
    push_write(tile_index(24, 5), 0);
    push_request(ibc_words::fetch_to(rng, 0, 0, 4 * 24 + 1, 4 * 4 + 1, 2, 2, 36));
    push_request(ibc_words::region(rng, 1, 1));
    wait_idle(500, "REGION clear riding with a held window");

    // riding CLAIMs while the write distributor waits on bank 0
    riding_claim_behind_full_bank(0);
    riding_claim_behind_full_bank(1);
    claim_pairs_behind_full_bank();
  endtask

  // tiles of bank 0 for a write burst
  function automatic int burst_tile(int n);
    return tile_index(4 + 4 * (n % 15), 2 * (n / 15) + 20);
  endfunction

  task automatic test_stress();
    int accepted_before_stall;
    bit stalled;
    int gaps;
    fill_buffer();

    // random decoder traffic with random back-pressure
    $display("stress: random traffic, smp_ready %0d%%", ready_percent);
    ready_policy = READY_RANDOM;
    free_writes = 1;
    random_requests_left = 1500;
    generator = GEN_RANDOM;
    while (random_requests_left != 0) begin
      wait_cycles(500);
      $display("stress: %0d requests to go, %0d windows checked, %0d due, %0d writes queued",
               random_requests_left, model.windows_checked, model.expected.size(), write_queue.size());
    end
    free_writes = 0;
    wait_idle(40000, "random traffic");
    generator = GEN_NONE;
    ready_policy = READY_ALWAYS;
    set_all_regions(1);
    settle_buffer();

    // a write burst into bank 0 while every window reads bank 0
    $display("stress: full write buffer in bank 0");
    for (int n = 0; n < 8; n++) push_request(ibc_words::fetch_to(rng, 0, 0, 2, 1 + n, 3, 6, n));
    while (model.windows_checked == 0 || model.expected.size() == 128) @(posedge clk);
    wait_cycles(2);
    record_windows = 1;
    window_edges.delete();
    accepted_before_stall = writes_accepted;
    for (int n = 0; n < 40; n++) push_write(burst_tile(n), 1);
    stalled = 0;
    while (!stalled && model.expected.size() > 8) begin
      @(negedge clk);
      if (wr_valid && wr_ready === 1'b0) stalled = 1;
    end
    accepted_before_stall = writes_accepted - accepted_before_stall;
    if (!stalled) fail("wr_ready never fell while bank 0 was read every cycle");
    else if (accepted_before_stall > WB_DEPTH + 4) fail($sformatf("%0d writes taken by a full bank", accepted_before_stall));
    $display("stress: %0d writes taken before wr_ready fell", accepted_before_stall);
    wait_idle(2000, "full write buffer");
    record_windows = 0;
    gaps = 0;
    for (int n = 1; n < window_edges.size(); n++) begin
      if (window_edges[n] != window_edges[n - 1] + 1) gaps++;
    end
    if (gaps != 0) fail($sformatf("%0d gaps in the window stream while a write buffer was full", gaps));

    // read back every tile of the burst, since some of them waited in the distributor
    $display("stress: reading back the burst");
    wait_cycles(20);
    for (int n = 0; n < 40; n++) begin
      push_request(ibc_words::fetch_to(rng, 0, 0, 4 * tile_column(burst_tile(n)), 4 * tile_row(burst_tile(n)), 2, 2, n));
    end
    wait_idle(1000, "burst read back");
  endtask

  // Hold every window of 17 CLAIMed 16x16 areas with TIMEOUT = 1, so that
  // CNT_TIMEOUT passes 4096. Each window reads one tile, and the writes come a
  // few cycles apart, so every window waits at least two cycles.
  task automatic count_many_timeouts();
    localparam int ROUNDS = 17;
    $display("errors: %0d hold timeouts", ROUNDS * 256);
    ring_write(8'h02, 1);
    ring_write(8'h05, 0);
    ring_settle();
    for (int round = 0; round < ROUNDS; round++) begin
      wait_idle(500, "many timeouts");

      // claim the area, then read it column by column
      push_request(ibc_words::claim(rng, 16, 16, 16, 16));
      for (int column = 0; column < 16; column++) begin
        push_request(ibc_words::fetch_to(rng, 0, 0, 4 * (16 + column), 64, 2, 6, column));
      end
      while (!model.claimed[tile_index(16, 16)]) @(posedge clk);
      wait_cycles(10);

      // write the tiles in window order
      for (int column = 0; column < 16; column++) begin
        for (int row = 0; row < 16; row++) begin
          push_write(tile_index(16 + column, 16 + row), 0);
          while (write_queue.size() != 0 || wr_valid) @(posedge clk);
          wait_cycles(2);
        end
      end
      if (round % 4 == 3) $display("errors: %0d windows held", (round + 1) * 256);
    end
    wait_idle(500, "many timeouts");
    ring_settle();
    ring_expect(8'h05, ROUNDS * 256, $sformatf("CNT_TIMEOUT after %0d held windows", ROUNDS * 256));
  endtask

  // Write TIMEOUT 100 cycles into a window's wait on a pending tile, send the
  // tile's write at the given cycle of the wait, and read CNT_TIMEOUT.
  task automatic timeout_changed_in_wait(int first_value, int new_value, int write_cycle, int counted, int tx);
    int accepted;
    longint fetch_edge;
    string what;
    what = $sformatf("TIMEOUT %0d changed to %0d after 100 cycles of a %0d-cycle wait", first_value, new_value, write_cycle);
    $display("errors: %s", what);
    ring_write(8'h02, first_value);
    ring_write(8'h05, 0);
    ring_wait(20);

    // hold a window on a claimed tile
    accepted = requests_accepted;
    push_request(ibc_words::claim(rng, tx, 5, 1, 1));
    push_request(ibc_words::fetch_to(rng, 0, 0, 4 * tx, 20, 2, 2, 60));
    while (requests_accepted < accepted + 2) @(posedge clk);
    fetch_edge = edge_count;

    // change TIMEOUT, then send the write
    wait_cycles(100);
    ring_write(8'h02, new_value);
    while (edge_count < fetch_edge + write_cycle) @(posedge clk);
    push_write(tile_index(tx, 5), 0);
    wait_idle(500, what);
    ring_settle();
    ring_expect(8'h05, counted, what);
  endtask

  task automatic test_errors();
    int p;
    int count;
    fill_buffer();
    ring_write(8'h03, 0);
    ring_write(8'h04, 0);
    ring_write(8'h05, 0);
    ring_settle();
    ring_expect(8'h03, 0, "CNT_INVALID cleared");

    // invalid regions
    $display("errors: invalid regions");
    push_request(ibc_words::region(rng, 3, 0));
    push_request(ibc_words::region(rng, 6, 0));
    push_request(ibc_words::fetch_to(rng, 0, 0, 200, 10, 5, 4, 1));
    push_request(ibc_words::fetch_to(rng, 1, 1, 190, 30, 4, 4, 2));
    push_request(ibc_words::fetch_to(rng, 2, 2, 60, 66, 3, 3, 3));
    push_request(ibc_words::fetch_to(rng, 3, 3, 60, 40, 2, 3, 4));
    push_request(ibc_words::fetch_to(rng, 4, 4, 130, 70, 2, 5, 5));
    push_request(ibc_words::fetch_to(rng, 7, 7, 188, 20, 2, 4, 7));
    push_request(ibc_words::fetch_to(rng, 5, 5, 9, 9, 4, 4, 6));
    wait_idle(1000, "invalid regions");

    // malformed requests are dropped and counted
    $display("errors: malformed requests");
    push_request(ibc_words::malformed(rng));
    for (int bad = 0; bad < 8; bad++) begin
      if (bad >= 2 && bad <= 6) continue;
      push_request(ibc_words::fetch(1, 1, bad, 3, 5, 5, 30));
      push_request(ibc_words::fetch(1, 1, 3, bad, 5, 5, 31));
    end
    push_request(ibc_words::fetch_to(rng, 6, 6, 77, 11, 3, 3, 32));
    wait_idle(1000, "malformed");

    // a malformed request last before idle is counted once
    push_request(ibc_words::malformed(rng));
    wait_idle(1000, "malformed before idle");
    wait_cycles(300);
    ring_settle();
    ring_expect(8'h03, model.invalid_windows, "CNT_INVALID");
    ring_expect(8'h04, model.malformed_requests, "CNT_MALFORMED");
    ring_write(8'h03, 16'h1234);
    ring_settle();
    ring_expect(8'h03, 0, "CNT_INVALID after a clear");
    ring_expect(8'h04, model.malformed_requests, "CNT_MALFORMED after CNT_INVALID was cleared");
    model.invalid_windows = 0;
    push_request(ibc_words::region(rng, 3, 1));
    push_request(ibc_words::region(rng, 6, 1));

    // hold timeout
    $display("errors: hold timeout");
    ring_write(8'h02, 40);
    ring_settle();
    count = 0;
    for (int hold = 0; hold < 4; hold++) begin
      p = tile_index(10 + hold, 5);
      if (hold == 3) begin
        ring_write(8'h01, 16'h0003);
        ring_settle();
      end
      push_request(ibc_words::claim(rng, 10 + hold, 5, 1, 1));
      push_request(ibc_words::fetch_to(rng, 0, 0, 4 * (10 + hold) + 1, 21, 2, 2, 40 + hold));
      wait_cycles(hold == 1 ? 15 : 150);
      push_write(p, 0);
      wait_idle(500, "hold timeout");
      if (hold != 1 && hold != 3) count++;
      ring_settle();
      ring_expect(8'h05, count, $sformatf("CNT_TIMEOUT after hold %0d", hold));
    end
    ring_write(8'h01, 16'h0007);
    ring_write(8'h02, TIMEOUT_DEFAULT);
    ring_write(8'h05, 0);
    ring_settle();
    ring_expect(8'h05, 0, "CNT_TIMEOUT after a clear");
    ring_expect(8'h03, 0, "CNT_INVALID with no error window");

    // a long TIMEOUT, with idle cycles ahead of each held window
    $display("errors: hold timeout of 1500 cycles");
    ring_write(8'h02, 1500);
    ring_settle();
    for (int hold = 0; hold < 2; hold++) begin
      p = tile_index(20 + hold, 5);
      push_request(ibc_words::claim(rng, 20 + hold, 5, 1, 1));
      wait_cycles(20);
      push_request(ibc_words::fetch_to(rng, 0, 0, 4 * (20 + hold) + 1, 21, 2, 2, 50 + hold));
      wait_cycles(hold == 0 ? 600 : 1600);
      push_write(p, 0);
      wait_idle(500, "hold timeout of 1500 cycles");
      ring_settle();
      ring_expect(8'h05, hold, $sformatf("CNT_TIMEOUT after a hold of %0d cycles", hold == 0 ? 600 : 1600));
    end

    count_many_timeouts();

    // TIMEOUT lowered and raised while a window waits
    timeout_changed_in_wait(1000, 20, 2000, 1, 30);
    timeout_changed_in_wait(1000, 500, 2000, 1, 31);
    timeout_changed_in_wait(600, 1500, 1200, 0, 32);
    timeout_changed_in_wait(20, 1000, 2000, 1, 33);
    timeout_changed_in_wait(1000, 0, 2000, 0, 34);
    ring_write(8'h02, TIMEOUT_DEFAULT);
    ring_write(8'h05, 0);
    ring_settle();
  endtask

  task automatic test_ring();
    int value;
    fill_buffer();

    // defaults and identity
    $display("ring: defaults");
    ring_expect(8'h00, RING_ID, "ID");
    ring_expect(8'h01, 16'h0007, "CTRL default");
    ring_expect(8'h02, TIMEOUT_DEFAULT, "TIMEOUT default");
    ring_expect(8'h03, 0, "CNT_INVALID default");
    ring_expect(8'h04, 0, "CNT_MALFORMED default");
    ring_expect(8'h05, 0, "CNT_TIMEOUT default");
    ring_expect(8'h06, 0, "STATUS");
    ring_expect(8'h07, 0, "unused address 0x07");
    ring_expect(8'h3C, 0, "unused address 0x3C");
    ring_expect(8'hFF, 0, "unused address 0xFF");

    // read-only and unused addresses ignore writes
    ring_write(8'h00, 16'hFFFF);
    ring_write(8'h06, 16'hFFFF);
    ring_write(8'h07, 16'hBEEF);
    ring_expect(8'h00, RING_ID, "ID after a write");
    ring_expect(8'h06, 0, "STATUS after a write");
    ring_expect(8'h07, 0, "unused address after a write");

    // read and write back
    $display("ring: registers");
    ring_write(8'h02, 16'hA5C3);
    ring_expect(8'h02, 16'hA5C3, "TIMEOUT");
    ring_write(8'h02, 16'h5A3C);
    ring_expect(8'h02, 16'h5A3C, "TIMEOUT");
    ring_write(8'h01, 16'h0005);
    ring_expect(8'h01, 16'h0005, "CTRL");
    ring_write(8'h01, 16'h0007);

    // frames of other nodes pass untouched
    $display("ring: other nodes");
    ring_frame(1, RING_NODE - 1, 8'h02, 16'h1111, value);
    ring_frame(0, RING_NODE + 1, 8'h00, 16'h2222, value);
    ring_frame(1, 7'h7F, 8'h01, 16'h0000, value);
    ring_frame(0, 7'h00, 8'h02, 16'h3333, value);
    ring_expect(8'h02, 16'h5A3C, "TIMEOUT after frames to other nodes");
    ring_expect(8'h01, 16'h0007, "CTRL after frames to other nodes");
    ring_write(8'h02, TIMEOUT_DEFAULT);

    // CTRL enables
    $display("ring: CTRL enables");
    ring_write(8'h01, 16'h0006);
    ring_wait(16);
    wait_cycles(20);
    value = requests_accepted;
    push_request(ibc_words::fetch_to(rng, 0, 0, 21, 13, 3, 3, 1));
    wait_cycles(100);
    if (requests_accepted != value || req_ready !== 1'b0) fail("request accepted with CTRL bit 0 clear");
    ring_write(8'h01, 16'h0007);
    wait_idle(int'(20 * RING_PERIOD_NS / period_ns) + 100, "CTRL request enable");
    ring_write(8'h01, 16'h0005);
    ring_wait(16);
    wait_cycles(20);
    value = writes_accepted;
    push_write(tile_index(3, 3), 1);
    wait_cycles(100);
    if (writes_accepted != value || wr_ready !== 1'b0) fail("write accepted with CTRL bit 1 clear");
    ring_write(8'h01, 16'h0007);
    wait_idle(int'(20 * RING_PERIOD_NS / period_ns) + 100, "CTRL write enable");

    // counters clear on a write of any value
    $display("ring: counters");
    repeat (3) push_request(ibc_words::malformed(rng));
    push_request(ibc_words::region(rng, 2, 0));
    push_request(ibc_words::fetch_to(rng, 0, 0, 140, 12, 3, 3, 2));
    push_request(ibc_words::region(rng, 2, 1));
    wait_idle(500, "counters");
    ring_settle();
    ring_expect(8'h04, 3, "CNT_MALFORMED");
    ring_expect(8'h03, 2, "CNT_INVALID");
    ring_write(8'h04, 16'h0000);
    ring_write(8'h03, 16'hFFFF);
    ring_settle();
    ring_expect(8'h04, 0, "CNT_MALFORMED after a clear");
    ring_expect(8'h03, 0, "CNT_INVALID after a clear");

    // STATUS shows the core reset
    $display("ring: STATUS in a core reset");
    fork
      core_reset(400);
      begin
        ring_wait(12);
        ring_read(8'h06, value);
        if (value != 1) fail($sformatf("STATUS in a core reset read 0x%04h, expected 0x0001", value));
      end
    join
    wait_config_after_reset("after core reset");
    ring_settle();
    ring_expect(8'h06, 0, "STATUS after the core reset");
  endtask

  // a core reset in mid-traffic, then an access in the first cycle after it
  task automatic reset_core_in_traffic();
    int t;
    $display("resets: core reset in mid-traffic");
    workload_blocks_left = 1000;
    workload_claim_next = 0;
    generator = GEN_WORKLOAD;
    ready_policy = READY_RANDOM;
    wait_cycles(300);
    ring_settle();
    ring_expect(8'h04, 0, "CNT_MALFORMED in traffic before a core reset");
    core_reset(12);
    ready_policy = READY_ALWAYS;
    t = tile_index(5, 5);
    push_request(ibc_words::region(rng, 0, 1));
    push_write(t, 1);
    push_request(ibc_words::fetch_to(rng, 1, 1, 20, 20, 3, 3, 1));
    @(negedge clk);
    #(period_ns * 0.1);
    if (!req_valid || !wr_valid) fail("bench did not offer a request and a write in the first cycle after reset");
    if (req_ready === 1'b1 || wr_ready === 1'b1) fail("ready in the first cycle after a core reset");
    wait_config_after_reset("after core reset");
    wait_idle(500, "after core reset");
    set_all_regions(1);
    push_request(ibc_words::fetch_to(rng, 2, 2, 21, 17, 6, 6, 2));
    push_request(ibc_words::fetch_to(rng, 3, 3, 130, 66, 6, 6, 3));
    wait_idle(1000, "stored tiles after core reset");
  endtask

  // With test_mode high the core takes rst_n directly, which must still hold
  // the ports in reset and let them go again
  task automatic reset_core_in_test_mode();
    bit steady;
    $display("resets: core reset with test_mode high");
    wait_idle(1000, "before test mode");

    // Raise test_mode with rst_n high
    test_mode = 1;
    steady = 1;
    for (int n = 0; n < 50; n++) begin
      @(posedge clk);
      if (req_ready !== 1'b1 || wr_ready !== 1'b1) steady = 0;
    end
    if (!steady) fail("req_ready or wr_ready fell when test_mode rose with rst_n high");

    // Pulse rst_n and wait for the configuration
    core_reset(12);
    wait_config_after_reset("after a core reset with test_mode high");

    // Drop test_mode and use the stored tiles
    test_mode = 0;
    steady = 1;
    for (int n = 0; n < 50; n++) begin
      @(posedge clk);
      if (req_ready !== 1'b1 || wr_ready !== 1'b1) steady = 0;
    end
    if (!steady) fail("req_ready or wr_ready fell when test_mode fell");
    set_all_regions(1);
    push_write(tile_index(9, 9), 1);
    push_request(ibc_words::fetch_to(rng, 5, 5, 30, 30, 4, 4, 5));
    push_request(ibc_words::fetch_to(rng, 6, 6, 100, 50, 5, 4, 6));
    wait_idle(1000, "traffic after a core reset with test_mode high");
  endtask

  task automatic test_resets();
    int value;
    bit ignored;
    bit [63:0] out;
    status_after_power_up();
    fill_buffer();

    reset_core_in_traffic();
    settle_buffer();
    ring_settle();
    ring_expect(8'h04, 0, "CNT_MALFORMED after a core reset with no malformed request");

    // ring reset in mid-traffic: defaults, counters kept, traffic goes on
    $display("resets: ring reset in mid-traffic");
    push_request(ibc_words::malformed(rng));
    push_request(ibc_words::malformed(rng));
    ring_write(8'h02, 16'd300);
    ring_write(8'h01, 16'h0003);
    ring_settle();
    ring_expect(8'h02, 300, "TIMEOUT before the ring reset");
    ring_expect(8'h04, 2, "CNT_MALFORMED before the ring reset");
    workload_blocks_left = 40;
    workload_cell = 64;
    workload_claim_next = 0;
    generator = GEN_WORKLOAD;
    wait_cycles(100);
    ring_check_on = 1;
    @(negedge ring_clk);
    ring_rst_n = 0;
    ring_wait(4);
    #(RING_PERIOD_NS * 0.4);
    ring_rst_n = 1;

    // the node drops words at the first four edges after its reset
    ring_wait(4);
    ring_read(8'h02, value);
    if (value != TIMEOUT_DEFAULT) fail($sformatf("TIMEOUT read 0x%04h in the first frame after a ring reset", value));
    ring_expect(8'h01, 16'h0007, "CTRL after a ring reset");
    ring_settle();
    ring_expect(8'h04, 2, "CNT_MALFORMED kept across a ring reset");
    wait_idle(10000, "traffic across a ring reset");
    generator = GEN_NONE;

    // TAP reset in mid-traffic: IDCODE at once, no BIST
    $display("resets: TAP reset in mid-traffic");
    tap_reset_by_tms();
    tap_load_ir(IR_MBIST_STATUS);
    workload_blocks_left = 40;
    workload_claim_next = 0;
    generator = GEN_WORKLOAD;
    wait_cycles(200);
    @(posedge tck);
    tap_pulse_reset();
    tap_clock(0, 0, ignored);
    tap_shift_dr(64'd0, 32, out);
    if (out[31:0] != IDCODE) fail($sformatf("IDCODE after a TAP reset read 0x%08h", out[31:0]));
    wait_idle(10000, "traffic across a TAP reset");
    generator = GEN_NONE;
    ring_expect(8'h06, 0, "STATUS after a TAP reset");
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(64'd0, 18, out);
    if (out[17:0] != 0) fail($sformatf("MBIST_STATUS 0x%05h after a TAP reset with no BIST", out[17:0]));
    push_request(ibc_words::fetch_to(rng, 4, 4, 3, 3, 6, 6, 4));
    wait_idle(1000, "data after a TAP reset");

    reset_core_in_test_mode();

    // BIST starts loaded in a core reset
    starts_in_core_reset(20);
    starts_in_core_reset(400);

    // a core reset after a run has ended keeps its result, with tck held low
    foreach (RESULT_RESET_DELAYS[n]) core_reset_after_bist("resets", RESULT_RESET_DELAYS[n], 1);
  endtask

  task automatic run_bist(string what, bit expect_done, output int cycles);
    bit done;
    bit [17:0] status;
    realtime started;
    int polls;
    tap_load_ir(IR_MBIST_STATUS);
    started = tap_update_time;
    done = 0;
    polls = 0;
    while (!done && polls < 40) begin
      bist_poll_done(done);
      polls++;
    end
    cycles = int'(($realtime - started) / period_ns);
    bist_status(status);
    if (expect_done) begin
      if (status[0] !== 1'b1) fail($sformatf("%s: BIST not done after %0d cycles", what, cycles));
      else if (status !== bist_expected) fail($sformatf("%s: MBIST_STATUS 0x%05h, expected 0x%05h", what, status,
                                                        bist_expected));
    end
    else if (status !== 18'b0) fail($sformatf("%s: MBIST_STATUS 0x%05h, expected clear", what, status));
  endtask

  // Reset the core a given number of cycles after an idle core's BIST run has
  // set done, with tck running or held low from the falling edge in Update-DR
  // until after the reset. The result of the finished run must stay.
  task automatic core_reset_after_bist(string run, int delay, bit tck_low);
    // Done is set at the latest 2,584 clk edges after the falling edge of tck
    // in Update-DR: three edges to the synchronized start, then the run.
    localparam int DONE_CYCLES = 2584;
    bit [63:0] out;
    realtime reset_time;
    string what;
    what = $sformatf("core reset %0d cycles after BIST done, tck ", delay);
    if (tck_low) what = {what, "held low"};
    else what = {what, "running"};
    $display("%s: %s", run, what);
    wait_idle(1000, what);

    // start the run
    tap_load_ir(IR_MBIST_CTRL);
    if (tck_low) tap_shift_dr_to_update(64'd1, 1, out);
    else tap_shift_dr(64'd1, 1, out);
    wait_cycles(100);
    if (req_ready !== 1'b0) fail($sformatf("%s: BIST did not start", what));

    // reset the core after done
    reset_time = tap_update_time + real'(DONE_CYCLES + delay) * period_ns;
    if ($realtime < reset_time) #(reset_time - $realtime);
    model.bist_complete();
    core_reset(8);
    wait_config_after_reset(what);

    // read the result
    if (tck_low) tap_restart_clock(0);
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(64'd0, 18, out);
    if (out[17:0] !== bist_expected) begin
      fail($sformatf("%s: MBIST_STATUS 0x%05h, expected 0x%05h", what, out[17:0], bist_expected));
    end
  endtask

  // Load two starts one tck cycle apart while the core is in reset. Neither
  // may run: the stored samples and regions stay, req_ready stays high and
  // MBIST_STATUS stays clear.
  task automatic starts_in_core_reset(int release_cycles);
    localparam int WATCH_CYCLES = 3000;
    bit ignored;
    bit [63:0] out;
    int first_low;
    int low_cycles;
    int cycles;
    string what;
    what = $sformatf("two BIST starts in a core reset, released %0d cycles after the second", release_cycles);
    $display("resets: %s", what);
    set_all_regions(1);
    settle_buffer();

    // load both starts in the reset
    core_reset_enter();
    wait_cycles(12);
    bist_start();
    tap_clock(0, 0, ignored);
    bist_start();
    core_reset_leave(release_cycles);
    wait_config_after_reset(what);
    set_all_regions(1);
    wait_idle(200, what);

    // watch for a run
    first_low = -1;
    low_cycles = 0;
    for (int n = 0; n < WATCH_CYCLES; n++) begin
      @(posedge clk);
      if (req_ready !== 1'b1) begin
        if (first_low < 0) first_low = n;
        low_cycles++;
      end
    end
    if (first_low >= 0) begin
      fail($sformatf("%s: req_ready low for %0d cycles from %0d cycles after the regions were set", what,
                     low_cycles, first_low));
      model.bist_complete();
      set_all_regions(1);
    end

    // read the stored samples and the status
    push_request(ibc_words::fetch_to(rng, 0, 0, 4 * 8 + 1, 4 * 8 + 2, 5, 4, 90));
    wait_idle(500, what);
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(64'd0, 18, out);
    if (out[17:0] !== 18'b0) fail($sformatf("%s: MBIST_STATUS 0x%05h, expected clear", what, out[17:0]));

    // a start after the reset runs
    bist_start();
    run_bist({what, ", start after the reset"}, 1, cycles);
    model.bist_complete();
    wait_ready(200, what);
  endtask

  // End a run while tck is stopped, then pulse trst_n before tck runs again,
  // optionally with one tck edge inside the pulse. The run ended before the
  // TAP reset, so MBIST_STATUS must read clear afterwards.
  task automatic tap_reset_after_unseen_run(bit edge_in_reset);
    bit ignored;
    bit [63:0] out;
    int waited;
    string what;
    what = "TAP reset after a run that tck did not see, ";
    if (edge_in_reset) what = {what, "one tck edge in the reset"};
    else what = {what, "tck low throughout"};
    $display("bist: %s", what);
    wait_idle(1000, what);

    // start with tck running, so that the TAP sees done low
    bist_start();
    repeat (3) tap_clock(0, 0, ignored);
    tap_stop_clock();

    // wait for the run to end
    waited = 0;
    while (req_ready === 1'b1 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (req_ready === 1'b1) fail($sformatf("%s: BIST did not start", what));
    waited = 0;
    while (req_ready !== 1'b1 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (req_ready !== 1'b1) fail($sformatf("%s: req_ready still low after 4000 cycles", what));
    wait_cycles(200);
    model.bist_complete();

    // pulse trst_n with tck low
    trst_n = 0;
    #20.0;
    if (edge_in_reset) begin
      tck_stopped = 0;
      @(posedge tck);
      tap_stop_clock();
      #10.0;
    end
    trst_n = 1;
    tap_state = TLR;

    // read the status
    tap_restart_clock(0);
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(64'd0, 18, out);
    if (out[17:0] !== 18'b0) fail($sformatf("%s: MBIST_STATUS 0x%05h, expected clear", what, out[17:0]));
  endtask

  // read MBIST_STATUS a few times before any start
  task automatic status_after_power_up();
    bit [63:0] out;
    $display("resets: MBIST_STATUS after power-up");
    tap_reset_by_tms();
    tap_load_ir(IR_MBIST_STATUS);
    for (int n = 0; n < 3; n++) begin
      tap_shift_dr(64'd0, 18, out);
      if (out[17:0] !== 18'b0) fail($sformatf("MBIST_STATUS 0x%05h at read %0d after power-up with no start",
                                              out[17:0], n + 1));
    end
  endtask

  // Start BIST while a window waits on claimed tiles whose writes have not
  // been sent, then send them. BIST waits for every accepted request, so the
  // writes must be taken, the windows returned and the run then completed.
  task automatic bist_behind_waiting_window(string what, int tx0, int ty0, int width, int height, bit [63:0] word);
    localparam int WRITE_LIMIT = 1000;
    int accepted;
    int taken;
    int waited;
    int cycles;
    bit held;
    what = {"BIST behind a window that waits on ", what};
    $display("tap: %s", what);
    set_all_regions(1);
    wait_idle(500, what);

    // claim the tiles and read them
    accepted = requests_accepted;
    push_request(ibc_words::claim(rng, tx0, ty0, width, height));
    push_request(word);
    while (requests_accepted < accepted + 2) @(posedge clk);
    wait_cycles(20);
    bist_start();
    wait_cycles(100);
    if (req_ready !== 1'b0) fail($sformatf("%s: req_ready high while BIST waits", what));
    if (model.expected.size() == 0) fail($sformatf("%s: window returned before its writes", what));

    // send the writes and wait for each to be taken
    taken = writes_accepted;
    for (int j = 0; j < height; j++) begin
      for (int i = 0; i < width; i++) push_write(tile_index(tx0 + i, ty0 + j), 0);
    end
    held = 1;
    waited = 0;
    while ((write_queue.size() != 0 || wr_valid) && waited < WRITE_LIMIT) begin
      @(posedge clk);
      if (req_ready !== 1'b0) held = 0;
      waited++;
    end
    if (write_queue.size() != 0 || wr_valid) begin
      fail($sformatf("%s: %0d of %0d writes taken in %0d cycles", what, writes_accepted - taken, width * height,
                     WRITE_LIMIT));

      // only a core reset ends the wait
      core_reset(8);
      wait_config_after_reset(what);
      return;
    end

    // the windows return, then the run completes
    waited = 0;
    while (model.expected.size() != 0 && waited < 200) begin
      @(posedge clk);
      if (req_ready !== 1'b0) held = 0;
      waited++;
    end
    if (model.expected.size() != 0) fail($sformatf("%s: windows not returned after their writes", what));
    if (!held) fail($sformatf("%s: req_ready rose before the run", what));
    run_bist(what, 1, cycles);
    model.bist_complete();

    // every region is invalid after the run
    push_request(word);
    wait_idle(200, what);
  endtask

  // Stop tck one edge after Update-DR, with the start request raised and its
  // acknowledge unable to return. BIST must still run exactly once. Only
  // stretches of req_ready low longer than 64 cycles count as runs, because
  // the request queue may drop it briefly under traffic.
  task automatic bist_with_tck_stopped();
    localparam int WATCH_CYCLES = 6000;
    localparam int RUN_CYCLES_MAX = 4000;
    bit ignored;
    int runs;
    int stretch;
    int longest;
    int cycles;
    bit [63:0] status_word;
    $display("tap: BIST start with tck stopped");

    bist_start();
    tap_clock(0, 0, ignored);
    tck_stopped = 1;
    runs = 0;
    stretch = 0;
    longest = 0;
    fork

      // measure the stretches of req_ready low
      begin
        for (int n = 0; n < WATCH_CYCLES; n++) begin
          @(posedge clk);
          if (req_ready !== 1'b1) begin
            stretch++;
            if (stretch == 64) runs++;
            if (stretch > longest) longest = stretch;
          end
          else stretch = 0;
        end
      end

      // send traffic once the run has ended
      begin
        for (int n = 0; n < 500 && runs == 0; n++) @(posedge clk);
        if (runs == 0) fail("BIST did not start with tck stopped");
        for (int n = 0; n < RUN_CYCLES_MAX && stretch != 0; n++) @(posedge clk);
        model.bist_complete();
        set_all_regions(1);
        for (int t = 0; t < 64; t++) push_write(t, 1);
        wait_idle(1000, "writes after BIST with tck stopped");
        wait_cycles(20);
        push_request(ibc_words::fetch_to(rng, 0, 0, 0, 0, 6, 2, 7));
        wait_idle(1000, "FETCH after BIST with tck stopped");
      end
    join
    tck_stopped = 0;

    // show the result of the run that tck never saw
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(64'd0, 18, status_word);
    if (status_word[17:0] !== 18'b11) fail($sformatf("MBIST_STATUS 0x%05h after BIST with tck stopped, expected done and pass", status_word[17:0]));
    $display("tap: %0d BIST runs while tck was stopped, req_ready low for up to %0d cycles", runs, longest);
    if (runs != 1) fail($sformatf("%0d BIST runs from one start while tck was stopped", runs));
    if (longest > RUN_CYCLES_MAX) fail($sformatf("req_ready low for %0d cycles after one start", longest));
    if (stretch != 0) fail("req_ready low at the end of the tck stop");
    run_bist("BIST with tck stopped", 1, cycles);
  endtask

  // Lower trst_n with tms high while an idle core's run is in progress, and
  // raise it a given number of tck cycles from the clk edge that sets done.
  // The run was in progress when trst_n fell, so MBIST_STATUS must show its
  // result wherever the release falls.
  task automatic tap_reset_across_done(real release_tck, int lead_cycles);
    // The run's 2,580 cycles start in the clk cycle after the second or third
    // clk edge that follows the falling edge of tck in Update-DR, so done is
    // set by the 2,582nd or 2,583rd edge after it. With this bench's clock
    // phases the start crosses in two edges, so each fall and release lands
    // 0.3 clk cycles after the edge it is placed at. On other phases it can
    // land one clk cycle early, which is 2.5% of a tck cycle.
    localparam int DONE_EDGES = 2582;
    realtime fall_time;
    realtime release_time;
    bit ignored;
    bit [63:0] out;
    int read_tck;
    string moment;
    string what;
    if (release_tck == 0.0) moment = "at done";
    else if (release_tck < 0.0) moment = $sformatf("%0.1f tck cycles before done", -release_tck);
    else moment = $sformatf("%0.1f tck cycles after done", release_tck);
    what = $sformatf("trst_n low from %0d clk cycles before BIST done, released %s", lead_cycles, moment);
    $display("tap: %s", what);
    wait_idle(1000, what);

    // start the run
    bist_start();

    // lower trst_n between clk edges
    fall_time = tap_update_time + real'(DONE_EDGES - lead_cycles - 1) * period_ns;
    if ($realtime > fall_time) fail($sformatf("%s: trst_n fell late, the start took too long", what));
    else #(fall_time - $realtime);
    @(posedge clk);
    #(period_ns * 0.3);
    trst_n = 0;
    tms = 1;

    // raise it between clk edges
    release_time = tap_update_time + real'(DONE_EDGES - 1) * period_ns + release_tck * TCK_PERIOD_NS;
    if ($realtime < release_time) #(release_time - $realtime);
    @(posedge clk);
    #(period_ns * 0.3);
    trst_n = 1;
    release_time = $realtime;
    tap_state = TLR;

    // read the result once
    tap_clock(0, 0, ignored);
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(64'd0, 18, out);
    read_tck = int'(($realtime - release_time) / TCK_PERIOD_NS);
    if (out[0] !== 1'b1) begin
      fail($sformatf("%s: MBIST_STATUS 0x%05h, done not set %0d tck cycles after the release", what, out[17:0],
                     read_tck));
    end
    else if (out[17:0] !== bist_expected) begin
      fail($sformatf("%s: MBIST_STATUS 0x%05h, expected 0x%05h", what, out[17:0], bist_expected));
    end
    model.bist_complete();
    wait_ready(200, what);
  endtask

  // Sweep the release of trst_n across the end of a run, with the fall at
  // a different distance from done each time
  task automatic tap_resets_across_done();
    real releases [9] = '{-4.0, -1.0, -0.5, 0.0, 0.5, 1.0, 2.0, 3.0, 4.0};
    int leads [9] = '{200, 64, 35, 47, 59, 17, 12, 30, 85};
    foreach (releases[n]) tap_reset_across_done(releases[n], leads[n]);
  endtask

  task automatic test_tap();
    bit [63:0] out;
    bit [3:0] captured;
    bit [17:0] status;
    int cycles;
    int value;
    realtime started;
    bit done;
    tap_check_on = 1;

    // IDCODE from Test-Logic-Reset, IR capture, BYPASS
    $display("tap: IDCODE, IR capture, BYPASS");
    tap_reset_by_tms();
    tap_shift_dr(64'hFFFF_FFFF, 32, out);
    if (out[31:0] != IDCODE) fail($sformatf("IDCODE read 0x%08h", out[31:0]));
    tap_shift_ir(IR_IDCODE, captured);
    if (captured != 4'b0001) fail($sformatf("Capture-IR gave %b", captured));
    tap_shift_dr(64'd0, 32, out);
    if (out[31:0] != IDCODE) fail($sformatf("IDCODE after loading it read 0x%08h", out[31:0]));
    for (int code = 0; code < 16; code++) begin
      if (code == int'(IR_IDCODE) || code == int'(IR_MBIST_CTRL) || code == int'(IR_MBIST_STATUS)) continue;
      tap_load_ir(4'(code));
      tap_shift_dr(64'hB3, 9, out);
      if (out[8:0] != 9'h166) fail($sformatf("BYPASS with code %b shifted out 0x%03h", 4'(code), out[8:0]));
    end
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(64'd0, 18, out);
    if (out[17:0] != 0) fail($sformatf("MBIST_STATUS 0x%05h before any BIST", out[17:0]));
    tap_load_ir(IR_MBIST_CTRL);
    tap_shift_dr(64'd0, 1, out);
    if (out[0] != 0) fail("MBIST_CTRL captured 1");

    // BIST while traffic is in flight
    $display("tap: BIST with traffic in flight");
    set_all_regions(1);
    for (int t = 0; t < 640; t++) push_write(t, 1);
    settle_buffer();
    push_request(ibc_words::fetch_to(rng, 0, 0, 1, 1, 6, 5, 1));
    push_request(ibc_words::fetch_to(rng, 0, 0, 65, 3, 6, 5, 2));
    for (int t = 700; t < 740; t++) push_write(t, 1);
    push_request(ibc_words::claim(rng, 60, 30, 1, 1));
    wait_cycles(4);
    bist_start();
    fork
      run_bist("BIST with traffic", 1, cycles);
      begin
        wait_idle(2000, "traffic before BIST");
        ring_wait(20);
        ring_read(8'h06, value);
        if (value != 2) fail($sformatf("STATUS during BIST read 0x%04h, expected 0x0002", value));
        if (req_ready !== 1'b0 || wr_ready !== 1'b0) fail("req_ready or wr_ready high during BIST");
      end
    join
    $display("FIGURE mbist_cycles %0d", cycles);
    model.bist_complete();

    // all regions invalid after BIST, and the buffer works again
    push_request(ibc_words::fetch_to(rng, 0, 0, 10, 10, 3, 2, 3));
    wait_idle(200, "FETCH after BIST");
    set_all_regions(1);
    push_request(ibc_words::fetch_to(rng, 0, 0, 4 * 60, 4 * 30, 2, 2, 5));
    for (int t = 0; t < 64; t++) push_write(t, 1);
    push_request(ibc_words::fetch_to(rng, 0, 0, 1, 1, 6, 2, 4));
    wait_idle(1000, "traffic after BIST");
    ring_expect(8'h06, 0, "STATUS after BIST");

    // loading a start clears the status
    $display("tap: a new start clears the status");
    bist_start();
    tap_load_ir(IR_MBIST_STATUS);
    bist_poll_done(done);
    if (done) fail("MBIST_STATUS still done right after a new start");
    run_bist("second BIST", 1, cycles);
    model.bist_complete();
    settle_buffer();

    bist_behind_waiting_window("one claimed tile", 40, 12, 1, 1, ibc_words::fetch_to(rng, 0, 0, 160, 48, 2, 2, 110));
    bist_behind_waiting_window("six claimed tiles", 20, 14, 3, 2, ibc_words::fetch_to(rng, 0, 0, 80, 56, 4, 3, 111));
    settle_buffer();

    bist_with_tck_stopped();
    tap_resets_across_done();
  endtask

  // A start whose tck stops low after the falling edge in Update-DR must run
  // and finish before tck runs again.
  task automatic start_with_tck_low_in_update();
    localparam real HOLD_NS = 4000.0;
    int hold_cycles;
    int fall_cycle;
    int low_cycles;
    bit [63:0] out;
    $display("tap_update: start, then tck held low in Update-DR for %0.0f ns", HOLD_NS);

    tap_load_ir(IR_MBIST_CTRL);
    tap_shift_dr_to_update(64'd1, 1, out);
    if (out[0] !== 1'b0) fail("MBIST_CTRL captured 1, expected 0");

    // watch req_ready while tck is low
    hold_cycles = int'(HOLD_NS / period_ns);
    fall_cycle = -1;
    low_cycles = 0;
    for (int n = 1; n <= hold_cycles; n++) begin
      @(posedge clk);
      if (req_ready !== 1'b1) begin
        if (fall_cycle < 0) fall_cycle = n;
        low_cycles++;
      end
    end
    if (fall_cycle < 0) begin
      fail("no BIST run while tck was held low after the falling edge in Update-DR (req_ready never fell)");
    end
    else begin
      $display("tap_update: req_ready fell %0d clk cycles after the falling edge in Update-DR, low for %0d cycles",
               fall_cycle, low_cycles);
    end

    // Allow 3 cycles to the synchronized start, 1 for the start phase and 4
    // for the settle phase in which req_ready falls.
    if (fall_cycle > 8) begin
      fail($sformatf("req_ready fell %0d clk cycles after the falling edge in Update-DR", fall_cycle));
    end
    if (req_ready !== 1'b1) fail("req_ready still low at the end of the tck hold");

    // restart tck, leave Update-DR and read the status once
    $display("tap_update: tck restarted, first MBIST_STATUS read");
    tap_restart_clock(0);
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(64'd0, 18, out);
    $display("tap_update: first MBIST_STATUS read 0x%05h", out[17:0]);
    if (out[17:0] !== 18'h00003) begin
      fail($sformatf("first MBIST_STATUS read 0x%05h after tck was held low in Update-DR, expected 0x00003",
                     out[17:0]));
    end
    model.bist_complete();
  endtask

  // A second start with tck running shows that the start handshake is idle.
  task automatic start_with_tck_running();
    bit done;
    int cycles;
    realtime started;
    $display("tap_update: second start with tck running");
    bist_start();
    started = tap_update_time;
    tap_load_ir(IR_MBIST_STATUS);
    bist_poll_done(done);
    if (done) fail("MBIST_STATUS still done right after the second start");
    run_bist("second start with tck running", 1, cycles);
    cycles = int'(($realtime - started) / period_ns);
    $display("tap_update: second run read back %0d clk cycles after its Update-DR", cycles);
    model.bist_complete();
  endtask

  // A 10 ns trst_n pulse with tck stopped in Shift-DR must leave the TAP in
  // Test-Logic-Reset with IDCODE selected.
  task automatic short_tap_reset();
    bit [127:0] steps_out;
    bit [63:0] out;
    $display("tap_update: 10 ns trst_n pulse with tck stopped in Shift-DR");
    tap_load_ir(IR_BYPASS);
    tap_run(128'b001, '0, 3, steps_out);
    if (tap_state != SH_DR) fail("TAP model not in Shift-DR");
    tap_stop_clock();

    // pulse trst_n between the tck edges
    #(TCK_PERIOD_NS / 4.0);
    if (tdo_en !== 1'b1) fail("tdo_en low in Shift-DR before the trst_n pulse");
    trst_n = 0;
    #10.0;
    trst_n = 1;
    tap_state = TLR;
    #(TCK_PERIOD_NS / 4.0);
    if (tdo_en !== 1'b0) fail("tdo_en still high after a 10 ns trst_n pulse");

    // leave Test-Logic-Reset and read IDCODE without loading an instruction
    tap_restart_clock(0);
    tap_shift_dr(64'd0, 32, out);
    $display("tap_update: data register after the trst_n pulse read 0x%08h", out[31:0]);
    if (out[31:0] !== 32'h1BC1_0001) begin
      fail($sformatf("after a 10 ns trst_n pulse the data register read 0x%08h, expected IDCODE 0x1BC10001",
                     out[31:0]));
    end
  endtask

  // A ring reset of exactly two ring_clk cycles must restore TIMEOUT.
  task automatic short_ring_reset();
    $display("tap_update: 20 ns ring_rst_n pulse");
    ring_write(8'h02, 16'd300);
    ring_expect(8'h02, 16'd300, "TIMEOUT before the ring reset");

    // fall and rise on falling edges of ring_clk, so two rising edges see it low
    @(negedge ring_clk);
    ring_rst_n = 0;
    #(2.0 * RING_PERIOD_NS);
    ring_rst_n = 1;

    // the node drops words at the first four edges after its reset
    ring_wait(4);
    ring_expect(8'h02, 16'd1024, "TIMEOUT after a 20 ns ring reset");
    ring_expect(8'h01, 16'h0007, "CTRL after a 20 ns ring reset");
  endtask

  task automatic test_tap_update();
    tap_check_on = 1;
    tap_reset_by_tms();
    start_with_tck_low_in_update();
    start_with_tck_running();
    short_tap_reset();
    short_ring_reset();
  endtask

  task automatic test_bist_resets();
    int cycles;
    int value;
    bit [63:0] out;
    tap_check_on = 1;

    // Plant faults at words 32 and up only. The tiles that this run writes and
    // reads before the faults end lie in words 0 to 31 of every bank.
    set_all_regions(1);
    for (int t = 0; t < 128; t++) push_write(t, 1);
    settle_buffer();

    // a TAP reset during a run lets it finish
    $display("bist: TAP reset during a run");
    tap_reset_by_tms();
    bist_start();
    wait_cycles(800);
    tap_pulse_reset();
    tap_reset_by_tms();
    run_bist("BIST across a TAP reset", 1, cycles);
    model.bist_complete();
    wait_ready(200, "after BIST");

    // a TAP reset never starts BIST
    $display("bist: TAP reset with no start");
    set_all_regions(1);
    for (int t = 0; t < 128; t++) push_write(t, 1);
    settle_buffer();
    tap_pulse_reset();
    tap_reset_by_tms();
    for (int n = 0; n < 30; n++) begin
      wait_cycles(100);
      if (req_ready !== 1'b1) fail("req_ready fell after a TAP reset with no start");
    end
    ring_expect(8'h06, 0, "STATUS after a TAP reset");
    tap_load_ir(IR_MBIST_STATUS);
    tap_shift_dr(64'd0, 18, out);
    if (out[17:0] != 0) fail($sformatf("MBIST_STATUS 0x%05h after a TAP reset with no start", out[17:0]));
    push_request(ibc_words::fetch_to(rng, 0, 0, 2, 2, 6, 3, 1));
    wait_idle(500, "data after a TAP reset");

    // a start loaded in a core reset is acknowledged and not run
    $display("bist: start during a core reset");
    fork
      core_reset(1200);
      begin
        wait_cycles(20);
        bist_start();
      end
    join
    wait_config_after_reset("after core reset");
    run_bist("start in a core reset", 0, cycles);
    for (int n = 0; n < 20; n++) begin
      wait_cycles(100);
      if (req_ready !== 1'b1) fail("BIST ran after a start loaded in a core reset");
    end
    ring_expect(8'h06, 0, "STATUS after a start in a core reset");
    bist_start();
    run_bist("start after a core reset", 1, cycles);
    model.bist_complete();
    wait_ready(200, "after BIST");

    // the next start clears the fail bits once the planted fault has gone
    if (fault_end_ns > 0.0) begin
      $display("bist: run after the planted fault has gone");
      if ($realtime >= fault_end_ns) begin
        fail($sformatf("planted fault gone at %0.0f ns, before the last faulty run ended", fault_end_ns));
      end
      else #(fault_end_ns - $realtime);
      bist_expected = 18'b11;
      bist_start();
      run_bist("BIST after the fault", 1, cycles);
      model.bist_complete();
      wait_ready(200, "after BIST");
      set_all_regions(1);
      push_request(ibc_words::fetch_to(rng, 0, 0, 4 * 40, 4 * 20, 6, 6, 3));
      wait_idle(500, "data after BIST");
    end

    // a core reset during a run stops it and reports nothing
    $display("bist: core reset during a run");
    bist_start();
    wait_cycles(900);
    core_reset(20);
    wait_config_after_reset("after a core reset in BIST");
    model.bist_done();
    run_bist("core reset during BIST", 0, cycles);
    ring_expect(8'h06, 0, "STATUS after a core reset in BIST");
    set_all_regions(1);
    for (int t = 0; t < 32; t++) push_write(t, 1);
    push_request(ibc_words::fetch_to(rng, 0, 0, 1, 1, 5, 3, 2));
    wait_idle(500, "traffic after BIST resets");

    // a core reset after a run has ended keeps its result
    foreach (RESULT_RESET_DELAYS[n]) core_reset_after_bist("bist", RESULT_RESET_DELAYS[n], 0);

    // a TAP reset after a run that tck did not see
    tap_reset_after_unseen_run(0);
    tap_reset_after_unseen_run(1);
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases from the protocol models. Tile A is (16, 0) in bank 0 and
  // region 1, tile B is (15, 0) in bank 3 and region 0. Cycle numbers count
  // from the transfer of the first step.

  // store A0 and B0 with every region valid and nothing pending
  task automatic case_begin(string name);
    wait_idle(3000, name);
    set_all_regions(1);
    foreach (case_write_edge[letter, number]) case_write_edge[letter][number] = -1;
    foreach (case_last_edge[tag]) case_last_edge[tag] = -1;
    foreach (case_free_order[tag]) case_free_order[tag] = 0;
    case_windows.delete();
    case_write(TILE_A, 0);
    case_write(TILE_B, 0);
    settle_buffer();
    foreach (case_tile[letter]) case_first_version[letter] = model.version[case_tile[letter]];
    case_windows_seen = 0;
    case_requests_seen = 0;
    @(posedge clk);
    #(period_ns * 0.25);
    case_base = edge_count + 1;
    case_name = name;
    $display("cases: %s from edge %0d", name, case_base);
  endtask

  // return between the edges so that the driver offers the next step for this cycle
  task automatic case_at(int cycle);
    while (edge_count < case_base + cycle - 1) begin
      @(posedge clk);
      #(period_ns * 0.25);
    end
  endtask

  task automatic case_after_last(int tag);
    while (case_last_edge[tag] < 0) begin
      @(posedge clk);
      #(period_ns * 0.25);
    end
  endtask

  task automatic case_end();
    wait_idle(3000, case_name);
    if (case_windows.size() != 0) fail($sformatf("case %s: %0d windows never returned", case_name, case_windows.size()));
    $display("cases: %s done, %0d windows, %0d requests", case_name, case_windows_seen, case_requests_seen);
    case_name = "";
  endtask

  task automatic case_clear_invalid_count();
    ring_write(8'h03, 0);
    ring_settle();
  endtask

  // murphi_claim_after_fetch.txt, and the same with the write sent in cycle 2
  // against the decoder rule, when window 1 may return A0 or A1
  task automatic case_claim_after_fetch(bit against_rule);
    bit [63:0] first;
    bit [63:0] second;
    case_window window;
    first = ibc_words::fetch(32, 16, 4, 2, -72, -64, 1);
    second = ibc_words::fetch(32, 16, 2, 2, -64, -64, 2);
    case_begin(against_rule ? "claim_after_fetch, write before smp_last" : "claim_after_fetch");
    window = case_expect(first, 0, 0, 8);
    window.sees(TILE_B, 0);
    window = case_expect(first, 1, 0, 9);
    window.sees(TILE_A, 0, against_rule ? 1 : 0);
    window = case_expect(second, 0, 0);
    window.sees(TILE_A, 1);
    window.after_write(TILE_A, 1);

    case_at(0);
    push_request(first);
    case_at(1);
    push_request(ibc_words::claim(rng, 16, 0, 1, 1));
    case_at(2);
    push_request(second);
    if (against_rule) case_write(TILE_A, 1, 1);
    else begin
      case_after_last(1);
      case_write(TILE_A, 1);
    end
    case_end();
  endtask

  // murphi_two_claims_one_write.txt
  task automatic case_two_claims_one_write();
    bit [63:0] held;
    bit [63:0] later;
    case_window window;
    held = ibc_words::fetch(32, 16, 2, 2, -64, -64, 1);
    later = ibc_words::fetch(32, 16, 2, 2, -64, -64, 2);
    case_begin("two_claims_one_write");
    window = case_expect(held, 0, 0);
    window.sees(TILE_A, 1);
    window.after_write(TILE_A, 1);
    window = case_expect(later, 0, 0, 28);
    window.sees(TILE_A, 1);

    case_at(0);
    push_request(ibc_words::claim(rng, 16, 0, 1, 1));
    case_at(1);
    push_request(held);
    case_at(2);
    push_request(ibc_words::claim(rng, 16, 0, 1, 1));
    case_at(3);
    case_write(TILE_A, 1);
    case_at(20);
    push_request(later);
    case_end();
  endtask

  // murphi_set_clear_one_edge.txt
  task automatic case_set_clear_one_edge();
    bit [63:0] first;
    bit [63:0] second;
    case_window window;
    first = ibc_words::fetch(32, 16, 2, 2, -64, -64, 1);
    second = ibc_words::fetch(32, 16, 2, 2, -64, -64, 2);
    case_begin("set_clear_one_edge");
    window = case_expect(first, 0, 0, 10);
    window.sees(TILE_A, 1);
    window = case_expect(second, 0, 0, 20);
    window.sees(TILE_A, 1);

    case_at(0);
    push_request(ibc_words::claim(rng, 16, 0, 1, 1));
    case_at(1);
    case_write(TILE_A, 1);
    case_at(2);
    push_request(first);
    case_at(12);
    push_request(second);
    case_end();
  endtask

  // murphi_columns_in_turn.txt
  task automatic case_columns_in_turn();
    bit [63:0] first;
    bit [63:0] second;
    case_window window;
    first = ibc_words::fetch(32, 16, 4, 2, -72, -64, 1);
    second = ibc_words::fetch(32, 16, 3, 2, -68, -64, 2);
    case_begin("columns_in_turn");
    window = case_expect(first, 0, 0, 8);
    window.sees(TILE_B, 0);
    window = case_expect(first, 1, 0, 9);
    window.sees(TILE_A, 0);
    window = case_expect(second, 0, 0, 10);
    window.sees(TILE_A, 0);
    window.sees(TILE_B, 0);

    case_at(0);
    push_request(first);
    case_at(1);
    push_request(second);
    case_end();
  endtask

  // murphi_write_buffer_full.txt, sized for the real buffer: WB_DEPTH + 4
  // writes of A against WB_DEPTH + 24 one-window FETCHes of A (20 against 40
  // at depth 16), so that the bank buffer and the two distributor slots fill
  // while bank 0 reads in every cycle. The last FETCH waits 20 cycles after
  // the last write, so that its order is not free.
  task automatic case_write_buffer_full();
    int fetches;
    int writes;
    bit low_seen;
    bit [63:0] word;
    case_window window;
    fetches = WB_DEPTH + 24;
    writes = WB_DEPTH + 4;
    case_begin("write_buffer_full");
    for (int tag = 1; tag <= fetches; tag++) begin
      case_free_order[tag] = 1;
      window = case_expect(ibc_words::fetch(32, 16, 2, 2, -64, -64, tag), 0, 0, 7 + tag);
      window.sees(TILE_A, 0, writes);
    end
    word = ibc_words::fetch(32, 16, 2, 2, -64, -64, fetches + 1);
    window = case_expect(word, 0, 0);
    window.sees(TILE_A, writes);

    // send a FETCH every cycle and the writes from cycle 4
    low_seen = 0;
    for (int cycle = 0; cycle <= fetches + 4; cycle++) begin
      case_at(cycle);
      if (cycle < fetches) push_request(ibc_words::fetch(32, 16, 2, 2, -64, -64, cycle + 1));
      if (cycle == 4) begin
        for (int number = 1; number <= writes; number++) case_write(TILE_A, number);
      end
      if (cycle >= writes && wr_ready === 1'b0) low_seen = 1;
    end
    if (!low_seen) fail($sformatf("case write_buffer_full: wr_ready never low in cycles %0d to %0d", writes, fetches + 4));

    case_at(fetches + 40);
    while (case_write_edge[TILE_A][writes] < 0 || edge_count < case_write_edge[TILE_A][writes] + 20) begin
      @(posedge clk);
      #(period_ns * 0.25);
    end
    push_request(word);
    case_end();
  endtask

  // murphi_forward_from_buffer.txt
  task automatic case_forward_from_buffer();
    bit [63:0] word;
    case_window window;
    word = ibc_words::fetch(32, 16, 2, 2, -68, -64, 1);
    case_begin("forward_from_buffer");
    window = case_expect(word, 0, 0);
    window.sees(TILE_B, 1);
    window.after_write(TILE_B, 1);

    case_at(0);
    push_request(ibc_words::claim(rng, 15, 0, 1, 1));
    case_at(1);
    push_request(word);
    case_at(2);
    case_write(TILE_B, 1);
    case_end();
  endtask

  // murphi_invalid_window_order.txt
  task automatic case_invalid_window_order();
    bit [63:0] first;
    bit [63:0] second;
    case_window window;
    first = ibc_words::fetch(32, 16, 4, 2, -72, -64, 1);
    second = ibc_words::fetch(32, 16, 2, 2, -64, -64, 2);
    case_clear_invalid_count();
    case_begin("invalid_window_order");
    window = case_expect(first, 0, 0, 8);
    window.sees(TILE_B, 0);
    window = case_expect(first, 1, 0, 9);
    window.sees(TILE_A, 0);
    window = case_expect(second, 0, 1, 10);

    case_at(0);
    push_request(first);
    case_at(1);
    push_request(ibc_words::region(rng, 1, 0));
    case_at(2);
    push_request(second);
    case_end();
    ring_settle();
    ring_expect(8'h03, 1, "CNT_INVALID after invalid_window_order");
  endtask

  // murphi_older_write_claim.txt, sized for the real buffer: WB_DEPTH + 2
  // writes of A against WB_DEPTH + 16 one-window FETCHes (18 against 32 at
  // depth 16), so that the last two writes still wait in the distributor when
  // the CLAIM is accepted.
  task automatic case_older_write_claim();
    int fetches;
    int writes;
    bit [63:0] word;
    case_window window;
    fetches = WB_DEPTH + 16;
    writes = WB_DEPTH + 2;
    case_begin("older_write_claim");
    for (int tag = 1; tag <= fetches; tag++) begin
      case_free_order[tag] = 1;
      window = case_expect(ibc_words::fetch(32, 16, 2, 2, -64, -64, tag), 0, 0, 7 + tag);
      window.sees(TILE_A, 0, writes);
    end
    word = ibc_words::fetch(32, 16, 2, 2, -64, -64, fetches + 8);
    window = case_expect(word, 0, 0);
    window.sees(TILE_A, writes + 1);
    window.after_write(TILE_A, writes + 1);

    // send a FETCH every cycle and the writes from cycle 4
    for (int cycle = 0; cycle < fetches; cycle++) begin
      case_at(cycle);
      push_request(ibc_words::fetch(32, 16, 2, 2, -64, -64, cycle + 1));
      if (cycle == 4) begin
        for (int number = 1; number <= writes; number++) case_write(TILE_A, number);
      end
    end

    // check that the last two writes wait in the distributor at the CLAIM
    case_at(fetches);
    if (case_write_edge[TILE_A][writes] < 0 || wr_ready !== 1'b0) begin
      fail($sformatf("case older_write_claim: write A%0d not waiting in the distributor at the CLAIM", writes));
    end
    push_request(ibc_words::claim(rng, 16, 0, 1, 1));
    case_at(fetches + 1);
    push_request(word);
    case_at(100);
    case_write(TILE_A, writes + 1);
    case_end();
  endtask

  // murphi_region_clear_claim.txt
  task automatic case_region_clear_claim();
    bit [63:0] word;
    case_window window;
    word = ibc_words::fetch(32, 16, 2, 2, -64, -64, 1);
    case_begin("region_clear_claim");
    window = case_expect(word, 0, 0, 11);
    window.sees(TILE_A, 0);

    case_at(0);
    push_request(ibc_words::claim(rng, 16, 0, 1, 1));
    case_at(1);
    push_request(ibc_words::region(rng, 1, 0));
    case_at(2);
    push_request(ibc_words::region(rng, 1, 1));
    case_at(3);
    push_request(word);
    case_end();
  endtask

  // murphi_invalid_skips_pending.txt, then region 0 set again and B read in
  // cycle 60 to show that the late write was stored and left B not pending
  task automatic case_invalid_skips_pending();
    bit [63:0] word;
    bit [63:0] again;
    case_window window;
    word = ibc_words::fetch(32, 16, 2, 2, -68, -64, 1);
    again = ibc_words::fetch(32, 16, 2, 2, -68, -64, 2);
    case_clear_invalid_count();
    case_begin("invalid_skips_pending");
    window = case_expect(word, 0, 1, 10);
    window = case_expect(again, 0, 0, 68);
    window.sees(TILE_B, 1);

    case_at(0);
    push_request(ibc_words::claim(rng, 15, 0, 1, 1));
    case_at(1);
    push_request(ibc_words::region(rng, 0, 0));
    case_at(2);
    push_request(word);
    case_at(30);
    case_write(TILE_B, 1);
    case_at(40);
    push_request(ibc_words::region(rng, 0, 1));
    case_at(60);
    push_request(again);
    case_end();
    ring_settle();
    ring_expect(8'h03, 1, "CNT_INVALID after invalid_skips_pending");
  endtask

  // murphi_claim_behind_held_fetch.txt
  task automatic case_claim_behind_held_fetch();
    bit [63:0] held;
    bit [63:0] behind;
    case_window window;
    held = ibc_words::fetch(32, 16, 3, 2, -68, -64, 1);
    behind = ibc_words::fetch(32, 16, 2, 2, -64, -64, 2);
    case_begin("claim_behind_held_fetch");
    window = case_expect(held, 0, 0);
    window.sees(TILE_A, 0);
    window.sees(TILE_B, 1);
    window.after_write(TILE_B, 1);
    window = case_expect(behind, 0, 0);
    window.sees(TILE_A, 1);
    window.after_write(TILE_A, 1);

    case_at(0);
    push_request(ibc_words::claim(rng, 15, 0, 1, 1));
    case_at(1);
    push_request(held);
    case_at(2);
    push_request(ibc_words::claim(rng, 16, 0, 1, 1));
    case_at(3);
    push_request(behind);
    case_at(20);
    case_write(TILE_B, 1);
    case_after_last(1);
    case_write(TILE_A, 1);
    case_end();
  endtask

  // murphi_region_clear_behind_wait.txt. The request queue holds three
  // requests where the model holds two, so six one-window FETCHes of B
  // (tags 11 to 16) follow the REGION clear in cycles 3 to 8 to fill it, and
  // req_ready must then stay low from cycle 12 until the write.
  task automatic case_region_clear_behind_wait();
    bit [63:0] held;
    bit [63:0] later;
    bit [63:0] filler [6];
    int accepted;
    case_window window;
    held = ibc_words::fetch(32, 16, 2, 2, -64, -64, 1);
    later = ibc_words::fetch(32, 16, 2, 2, -64, -64, 2);
    foreach (filler[n]) filler[n] = ibc_words::fetch(32, 16, 2, 2, -68, -64, 11 + n);
    case_begin("region_clear_behind_wait");
    window = case_expect(held, 0, 0);
    window.sees(TILE_A, 1);
    window.after_write(TILE_A, 1);
    foreach (filler[n]) begin
      window = case_expect(filler[n], 0, 0);
      window.sees(TILE_B, 0);
    end
    window = case_expect(later, 0, 1);

    case_at(0);
    push_request(ibc_words::claim(rng, 16, 0, 1, 1));
    case_at(1);
    push_request(held);
    case_at(2);
    push_request(ibc_words::region(rng, 1, 0));
    for (int cycle = 3; cycle <= 8; cycle++) begin
      case_at(cycle);
      push_request(filler[cycle - 3]);
    end

    // check that the request channel holds until the write
    for (int cycle = 12; cycle <= 20; cycle++) begin
      case_at(cycle);
      if (req_ready !== 1'b0) fail($sformatf("case region_clear_behind_wait: req_ready high in cycle %0d", cycle));
    end
    accepted = case_requests_seen;
    case_write(TILE_A, 1);
    $display("cases: %0d of the six FETCHes of B accepted before the write", accepted - 3);
    case_at(40);
    push_request(later);
    case_end();
  endtask

  task automatic test_cases();
    $display("cases: writing the tiles around A and B");
    set_all_regions(1);
    for (int ty = 0; ty < 2; ty++) begin
      for (int tx = 12; tx < 20; tx++) push_write(tile_index(tx, ty), 1);
    end
    settle_buffer();
    case_tile[TILE_A] = tile_index(16, 0);
    case_tile[TILE_B] = tile_index(15, 0);
    $display("cases: write buffer depth %0d", WB_DEPTH);

    case_claim_after_fetch(0);
    case_claim_after_fetch(1);
    case_two_claims_one_write();
    case_set_clear_one_edge();
    case_columns_in_turn();
    case_write_buffer_full();
    case_forward_from_buffer();
    case_invalid_window_order();
    case_older_write_claim();
    case_region_clear_claim();
    case_invalid_skips_pending();
    case_claim_behind_held_fetch();
    case_region_clear_behind_wait();
  endtask

  task automatic test_idle();
    int value;
    bit busy;
    fill_buffer();
    push_request(ibc_words::fetch_to(rng, 0, 0, 33, 17, 4, 4, 1));
    wait_idle(200, "before idle");
    wait_cycles(50);
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    busy = 0;
    for (int n = 0; n < 3000; n++) begin
      @(posedge clk);
      if (smp_valid !== 1'b0 || req_ready !== 1'b1 || wr_ready !== 1'b1) busy = 1;
    end
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    if (busy) fail("outputs moved while idle");
    push_request(ibc_words::fetch_to(rng, 0, 0, 34, 18, 4, 4, 2));
    wait_idle(200, "after idle");
  endtask

  // ---------------------------------------------------------------------------
  // Start-up and run selection

  // Expect the fail bit 2 + 2 * bank + macro of every macro with a planted
  // fault in MBIST_STATUS, and no pass. The SRAM model takes only the first
  // fault of a macro, so a macro named twice is a mistake in the run.
  task automatic plan_bist_result();
    string spec;
    string entry;
    int first;
    int bank;
    int macro;
    int word;
    int bit_index;
    int faults;
    bist_expected = 18'b11;
    fault_end_ns = 0.0;
    if (!$value$plusargs("sram_fault=%s", spec)) return;
    if (!$value$plusargs("sram_fault_ns=%f", fault_end_ns)) fault_end_ns = 0.0;

    // Read the list
    faults = 0;
    first = 0;
    for (int index = 0; index <= spec.len(); index++) begin
      if (index < spec.len() && spec.getc(index) != ",") continue;
      entry = spec.substr(first, index - 1);
      first = index + 1;
      if ($sscanf(entry, "%d.%d.%d.%d", bank, macro, word, bit_index) != 4 || bank < 0 || bank >= BANKS
          || macro < 0 || macro > 1 || word < 0 || word > 255 || bit_index < 0 || bit_index > 127) begin
        fail($sformatf("cannot read fault %s of +sram_fault", entry));
        continue;
      end
      if (bist_expected[2 + 2 * bank + macro]) begin
        fail($sformatf("+sram_fault names bank %0d macro %0d twice", bank, macro));
        continue;
      end
      bist_expected[2 + 2 * bank + macro] = 1'b1;
      faults++;
      $display("planted SRAM fault: bank %0d macro %0d word %0d bit %0d, until %0.0f ns",
               bank, macro, word, bit_index, fault_end_ns);
    end

    if (faults == 0) fail($sformatf("no fault in +sram_fault=%s", spec));
    bist_expected[1] = 1'b0;
    $display("%0d planted SRAM faults, MBIST_STATUS 0x%05h expected", faults, bist_expected);
  endtask

  initial begin
    error_count = 0;
    idle_requests = 0;
    idle_done = 0;
    ring_frames_done = 0;
    tap_steps_done = 0;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    rng = new(seed);
    foreach (writes_queued[t]) writes_queued[t] = 0;
    plan_bist_result();

    // inputs at rest, every domain in reset
    rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    req_valid = 0;
    req_data = '0;
    wr_valid = 0;
    wr_data = '0;
    smp_ready = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    generator = GEN_NONE;
    ready_policy = READY_ALWAYS;
    ready_percent = 70;
    auto_write_delay = 0;
    free_writes = 0;
    record_windows = 0;
    tap_state = TLR;
    ring_check_on = 0;
    tap_check_on = 0;
    driver_on = 0;
    request_taken = 0;
    write_taken = 0;
    write_breaks_rule = 0;
    write_label = -1;
    sample_held = 0;
    record_windows = 0;
    writes_accepted = 0;
    requests_accepted = 0;
    last_progress_edge = 0;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Judge the outputs from the eighth edge of the power-on reset, which has
    // no falling edge for the three-cycle rule to count from.
    repeat (8) @(posedge clk);
    driver_on = 1;
    reset_seen_low = 1;
    reset_fall_edge = 5;
    repeat (32) @(posedge clk);
    trst_n = 1;
    #(RING_PERIOD_NS * 0.61);
    ring_rst_n = 1;
    @(negedge ring_clk);
    ring_check_on = 1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1;
    wait_config_after_reset("after the first reset");
    $display("out of reset at edge %0d", edge_count);

    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "hazards": test_hazards();
      "stress": test_stress();
      "errors": test_errors();
      "resets": test_resets();
      "ring": test_ring();
      "tap": begin
        test_tap();
        test_tap_update();
      end
      "tap_update": test_tap_update();
      "bist_resets": test_bist_resets();
      "idle": test_idle();
      "cases": test_cases();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_idle(20000, "end of run");
    finish_bench();
  end

endmodule
