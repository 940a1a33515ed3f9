// Validity and hazard tracker
module ibc_tracker
  import ibc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        win_valid,
  input  logic        win_fetch,
  input  logic [7:0]  win_need,
  input  logic [63:0] win_addr,
  input  logic [31:0] win_row_hot,
  input  logic [63:0] win_col_hot,
  input  logic [7:0]  win_touch,
  input  logic [3:0]  win_xlo,
  input  logic [3:0]  win_ylo,
  input  logic        win_mask,
  input  logic [7:0]  win_tag,
  input  logic        win_last,
  input  logic        win_claim,
  input  logic        win_region,
  input  logic [2:0]  win_region_id,
  input  logic        win_region_set,
  output logic        win_advance,

  input  logic        claim_load,
  input  logic [5:0]  claim_tx,
  input  logic [4:0]  claim_ty,
  input  logic [3:0]  claim_width,
  input  logic [3:0]  claim_height,

  input  logic        clear_valid,
  input  logic [5:0]  clear_tx,
  input  logic [4:0]  clear_ty,
  input  logic [1:0]  write_waiting,
  input  logic [11:0] waiting_tx,
  input  logic [9:0]  waiting_ty,

  input  logic        out_credit,
  input  logic        cfg_timeout_en,
  input  logic [15:0] cfg_timeout,
  input  logic        bist_clear,

  output logic        iss_valid,
  output logic [7:0]  iss_bank,
  output logic [63:0] iss_addr,
  output logic [3:0]  iss_xlo,
  output logic [3:0]  iss_ylo,
  output logic        iss_mask,
  output logic        iss_err,
  output logic [7:0]  iss_tag,
  output logic        iss_last,

  output logic        ev_invalid,
  output logic        ev_timeout,
  output logic        window_held,

  input  logic        front_busy,
  input  logic        write_busy,
  output logic        busy
);

  // Keep three CLAIM slots. The front end holds back any request that could be a fourth queued CLAIM.
  localparam int CLAIM_SLOTS = 3;

  logic [BANK_WORDS-1:0] pending [BANKS];
  logic [REGIONS-1:0] region_valid;

  logic [3:0] credits;
  logic credit_ok;

  logic [7:0] hit;
  logic blocked;
  logic err;
  logic issue;
  logic apply_claim;
  logic apply_region;

  logic [CLAIM_SLOTS-1:0] slot_valid;
  logic [5:0] slot_tx [CLAIM_SLOTS];
  logic [4:0] slot_ty [CLAIM_SLOTS];
  logic [3:0] slot_width [CLAIM_SLOTS];
  logic [3:0] slot_height [CLAIM_SLOTS];
  logic [255:0] slot_mask [CLAIM_SLOTS];
  logic [1:0] slot_older [CLAIM_SLOTS];
  logic [1:0] slot_older_hit [CLAIM_SLOTS];
  logic [1:0] load_older_hit;
  logic claim_wait;
  logic [CLAIM_SLOTS-1:0] alloc_slot;
  logic [CLAIM_SLOTS-1:0] apply_slot;
  logic [5:0] head_tx;
  logic [4:0] head_ty;
  logic [3:0] head_width;
  logic [3:0] head_height;
  logic [CLAIM_SLOTS-1:0] slot_hit;
  logic [255:0] write_hot;

  logic [63:0] claim_cols;
  logic [31:0] claim_rows;
  logic [255:0] claim_skip;
  logic [BANK_WORDS-1:0] claim_set [BANKS];
  logic [BANK_WORDS-1:0] region_clear [BANKS];
  logic [BANK_WORDS-1:0] write_clear [BANKS];

  logic claim_left;
  logic fetch_now;

  logic [15:0] hold_cycles;
  logic hold_match;
  logic hold_counted;
  logic held;

  // look up the pending bits of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [15:0] row_hit;
      for (int r = 0; r < 16; r++) begin
        row_hit[r] = |(pending[b][16*r +: 16] & win_col_hot[16*(b % 4) +: 16]);
      end
      hit[b] = |(row_hit & win_row_hot[16*(b / 4) +: 16]);
    end
  end

  // decide the issue
  assign err = |(win_touch & ~region_valid);
  assign blocked = |(win_need & hit);
  assign fetch_now = win_fetch && !claim_left;
  assign issue = win_valid && fetch_now && credit_ok && (err || !blocked);
  assign win_advance = win_valid && !claim_wait && (!fetch_now || issue);
  assign apply_claim = win_advance && win_claim;
  assign apply_region = win_advance && win_region;
  assign held = win_valid && fetch_now && !err && blocked;

  // Issue a window whose riding CLAIM still waits for older writes, and keep
  // the CLAIM in place alone. Only the requests behind it wait.
  always_ff @(posedge clk) begin
    if (rst) begin
      claim_left <= 1'b0;
    end else if (win_advance) begin
      claim_left <= 1'b0;
    end else if (issue) begin
      claim_left <= 1'b1;
    end
  end

  // flag a held window for the write channel
  always_ff @(posedge clk) begin
    if (rst) begin
      window_held <= 1'b0;
    end else begin
      window_held <= held;
    end
  end

  // register the issue
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      ev_invalid <= 1'b0;
    end else begin
      iss_valid <= issue;
      ev_invalid <= issue && err;
    end
  end

  always_ff @(posedge clk) begin
    iss_bank <= win_need;
    iss_addr <= win_addr;
    iss_xlo <= win_xlo;
    iss_ylo <= win_ylo;
    iss_mask <= win_mask;
    iss_err <= err;
    iss_tag <= win_tag;
    iss_last <= win_last;
  end

  // Count the output queue credits. Compute the nonzero flag a cycle ahead so that the issue decision
  // reads a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(OUT_QUEUE);
      credit_ok <= 1'b1;
    end else begin
      credits <= credits - {3'd0, issue} + {3'd0, out_credit};
      if (out_credit) begin
        credit_ok <= 1'b1;
      end else if (issue) begin
        credit_ok <= credits >= 4'd2;
      end
    end
  end

  // update the region valid bits
  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      region_valid <= '0;
    end else if (apply_region) begin
      region_valid[win_region_id] <= win_region_set;
    end
  end

  // allocate and free CLAIM slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      alloc_slot <= CLAIM_SLOTS'(1);
      apply_slot <= CLAIM_SLOTS'(1);
    end else begin
      if (claim_load) begin
        alloc_slot <= {alloc_slot[CLAIM_SLOTS-2:0], alloc_slot[CLAIM_SLOTS-1]};
      end
      if (apply_claim) begin
        apply_slot <= {apply_slot[CLAIM_SLOTS-2:0], apply_slot[CLAIM_SLOTS-1]};
      end
      for (int s = 0; s < CLAIM_SLOTS; s++) begin
        if (claim_load && alloc_slot[s]) begin
          slot_valid[s] <= 1'b1;
        end else if (apply_claim && apply_slot[s]) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Count the writes accepted before each CLAIM that are still in the write distributor. Such a write
  // answers an earlier CLAIM of the tile, so it never marks this CLAIM. Those of the CLAIM's own tiles
  // are flagged by their place in the distributor, and the CLAIM takes effect only after they have
  // left, or they would clear the new pending bit.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [5:0] dx;
      logic [4:0] dy;
      logic place;
      place = 1'(i) ^ clear_valid;
      dx = waiting_tx[6*place +: 6] - claim_tx;
      dy = waiting_ty[5*place +: 5] - claim_ty;
      load_older_hit[i] = 2'(i) + {1'b0, clear_valid} < write_waiting &&
                          dx[5:4] == 2'd0 && dx[3:0] <= claim_width && !dy[4] && dy[3:0] <= claim_height;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < CLAIM_SLOTS; s++) begin
      if (claim_load && alloc_slot[s]) begin
        slot_older[s] <= write_waiting - {1'b0, clear_valid};
        slot_older_hit[s] <= load_older_hit;
      end else if (clear_valid && slot_older[s] != 2'd0) begin
        slot_older[s] <= slot_older[s] - 2'd1;
        slot_older_hit[s] <= {1'b0, slot_older_hit[s][1]};
      end
    end
  end

  // Mark a written tile in every queued CLAIM that covers it. The mask is indexed by the tile
  // coordinates mod 16, which are distinct within a rectangle of at most 16 x 16 tiles.
  always_comb begin
    write_hot = 256'd1 << {clear_ty[3:0], clear_tx[3:0]};
    for (int s = 0; s < CLAIM_SLOTS; s++) begin
      logic [5:0] dx;
      logic [4:0] dy;
      dx = clear_tx - slot_tx[s];
      dy = clear_ty - slot_ty[s];
      slot_hit[s] = slot_valid[s] && clear_valid && slot_older[s] == 2'd0 &&
                    dx[5:4] == 2'd0 && dx[3:0] <= slot_width[s] && !dy[4] && dy[3:0] <= slot_height[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < CLAIM_SLOTS; s++) begin
      if (claim_load && alloc_slot[s]) begin
        slot_tx[s] <= claim_tx;
        slot_ty[s] <= claim_ty;
        slot_width[s] <= claim_width;
        slot_height[s] <= claim_height;
        slot_mask[s] <= '0;
      end else if (slot_hit[s]) begin
        slot_mask[s] <= slot_mask[s] | write_hot;
      end
    end
  end

  // select the oldest queued CLAIM
  always_comb begin
    claim_wait = 1'b0;
    head_tx = '0;
    head_ty = '0;
    head_width = '0;
    head_height = '0;
    claim_skip = '0;
    for (int s = 0; s < CLAIM_SLOTS; s++) begin
      if (apply_slot[s]) begin
        claim_wait = win_claim && slot_older_hit[s] != 2'd0;
        head_tx |= slot_tx[s];
        head_ty |= slot_ty[s];
        head_width |= slot_width[s];
        head_height |= slot_height[s];
        claim_skip |= slot_mask[s];
      end
    end
  end

  // expand its rectangle into column and row runs
  always_comb begin
    logic [63:0] col_run;
    logic [31:0] row_run;
    for (int i = 0; i < 64; i++) begin
      col_run[i] = i < 16 && 4'(i) <= head_width;
    end
    for (int i = 0; i < 32; i++) begin
      row_run[i] = i < 16 && 4'(i) <= head_height;
    end
    claim_cols = (col_run << head_tx) | (col_run >> (7'd64 - {1'b0, head_tx}));
    claim_rows = (row_run << head_ty) | (row_run >> (6'd32 - {1'b0, head_ty}));
  end

  // build the set and clear vectors in scoreboard order
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < BANK_WORDS; a++) begin
        logic [5:0] tx;
        logic [4:0] ty;
        tx = {4'(a % 16), 2'(b % 4)};
        ty = {4'(a / 16), 1'(b / 4)};
        claim_set[b][a] = claim_cols[tx] && claim_rows[ty] && !claim_skip[{ty[3:0], tx[3:0]}];
        region_clear[b][a] = win_region_id == {ty[4], tx[5:4]} && !win_region_set;
        write_clear[b][a] = clear_valid && clear_tx == tx && clear_ty == ty;
      end
    end
  end

  // Update the scoreboard. A clear wins over a set on the same edge, because the write that clears
  // a tile may leave the write distributor in the cycle its CLAIM takes effect.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst || bist_clear) begin
        pending[b] <= '0;
      end else begin
        pending[b] <= (pending[b] | (claim_set[b] & {BANK_WORDS{apply_claim}})) &
                      ~(write_clear[b] | (region_clear[b] & {BANK_WORDS{apply_region}}));
      end
    end
  end

  // Time a window held by a pending tile. Each held window is counted once.
  // A TIMEOUT lowered below a wait already under way counts at once. A TIMEOUT of 0 counts at 65,536.
  assign hold_match = hold_cycles >= cfg_timeout - 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_cycles <= 16'd0;
      hold_counted <= 1'b0;
      ev_timeout <= 1'b0;
    end else begin
      ev_timeout <= held && hold_match && !hold_counted && cfg_timeout_en;
      if (win_advance) begin
        hold_cycles <= 16'd0;
        hold_counted <= 1'b0;
      end else if (held) begin
        if (hold_cycles != 16'hFFFF) begin
          hold_cycles <= hold_cycles + 16'd1;
        end
        if (hold_match && cfg_timeout_en) begin
          hold_counted <= 1'b1;
        end
      end
    end
  end

  assign busy = front_busy || write_busy || iss_valid || credits != 4'(OUT_QUEUE) || slot_valid != '0;

endmodule
