// Request front end
module ibc_front
  import ibc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        req_valid,
  output logic        req_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] req_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        cfg_req_en,
  input  logic        cfg_valid,
  input  logic        bist_hold,

  output logic        win_valid,
  output logic        win_fetch,
  output logic [7:0]  win_need,
  output logic [63:0] win_addr,
  output logic [31:0] win_row_hot,
  output logic [63:0] win_col_hot,
  output logic [7:0]  win_touch,
  output logic [3:0]  win_xlo,
  output logic [3:0]  win_ylo,
  output logic        win_mask,
  output logic [7:0]  win_tag,
  output logic        win_last,
  output logic        win_claim,
  output logic        win_region,
  output logic [2:0]  win_region_id,
  output logic        win_region_set,
  input  logic        win_advance,

  output logic        claim_load,
  output logic [5:0]  claim_tx,
  output logic [4:0]  claim_ty,
  output logic [3:0]  claim_width,
  output logic [3:0]  claim_height,

  output logic        ev_malformed,
  output logic        front_busy
);

  localparam int QUEUE_DEPTH = 3;
  localparam int CLAIM_SLOTS = 3;

  // Store only the request bits that some operation reads. CLAIM takes its width and height from the
  // size field, and REGION its region and set bit from the top of the column field.
  typedef struct packed {
    logic [1:0] op;
    logic [5:0] column;
    logic [4:0] row;
    logic [7:0] size;
    logic [6:0] bvx_low;
    logic [6:0] bvy_low;
    logic [7:0] tag;
  } request_t;

  request_t incoming;
  request_t entry [QUEUE_DEPTH];
  request_t head;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0] pops;
  logic push;
  logic fresh_valid;
  logic [1:0] fresh_index;
  logic [1:0] fresh_op;
  logic [5:0] fresh_column;
  logic [4:0] fresh_row;
  logic [7:0] fresh_size;
  logic [1:0] claims;
  logic [1:0] claims_next;

  logic head_valid;
  logic head_fetch;
  logic head_claim;
  logic head_region;
  logic head_malformed;
  logic [2:0] log_width;
  logic [2:0] log_height;
  logic second_rider;
  logic rider;
  logic load;

  logic split_active;
  logic [5:0] split_col;
  logic [4:0] split_row;
  logic [5:0] split_row_start;
  logic [2:0] split_cols_left;
  logic [3:0] split_rows_left;
  logic [2:0] split_cols_reload;

  logic [5:0] first_col;
  logic [4:0] first_row;
  logic [2:0] first_cols_left;
  logic [3:0] first_rows_left;
  logic [5:0] current_col;
  logic [4:0] current_row;
  logic [5:0] current_row_start;
  logic [2:0] current_cols_left;
  logic [3:0] current_rows_left;
  logic [2:0] current_cols_reload;
  logic current_last;
  logic [1:0] xoff;
  logic [1:0] yoff;
  logic masked;

  logic [3:0] col_need;
  logic [1:0] row_need;
  logic [3:0] col_high [4];
  logic [3:0] row_high [2];
  logic [7:0] need;
  logic [63:0] addr;
  logic [31:0] row_hot;
  logic [63:0] col_hot;
  logic [7:0] touch;

  // unpack the request word
  assign incoming.op = req_data[63:62];
  assign incoming.column = req_data[61:56];
  assign incoming.row = req_data[55:51];
  assign incoming.size = req_data[50:43];
  assign incoming.bvx_low = req_data[42:36];
  assign incoming.bvy_low = req_data[34:28];
  assign incoming.tag = req_data[7:0];

  // classify the head and the entry behind it
  assign head = entry[0];
  assign head_valid = count != 2'd0;
  assign log_width = head.size[7:5];
  assign log_height = head.size[4:2];
  assign head_malformed = head.op == 2'd3 || (head.op == OP_FETCH &&
                          (log_width < 3'd2 || log_width > 3'd6 || log_height < 3'd2 || log_height > 3'd6));
  assign head_fetch = head_valid && head.op == OP_FETCH && !head_malformed;
  assign head_claim = head_valid && head.op == OP_CLAIM;
  assign head_region = head_valid && head.op == OP_REGION;
  assign second_rider = count >= 2'd2 && (entry[1].op == OP_CLAIM || entry[1].op == OP_REGION);

  // count the windows of a new block
  always_comb begin
    case (log_width)
      3'd4: first_cols_left = 3'd1;
      3'd5: first_cols_left = 3'd3;
      3'd6: first_cols_left = 3'd7;
      default: first_cols_left = 3'd0;
    endcase
    case (log_height)
      3'd3: first_rows_left = 4'd1;
      3'd4: first_rows_left = 4'd3;
      3'd5: first_rows_left = 4'd7;
      3'd6: first_rows_left = 4'd15;
      default: first_rows_left = 4'd0;
    endcase
  end

  // add the block vector
  assign first_col = head.column + {head.size[0], head.bvx_low[6:2]};
  assign first_row = head.row + head.bvy_low[6:2];
  assign xoff = head.bvx_low[1:0];
  assign yoff = head.bvy_low[1:0];
  assign masked = log_width == 3'd2;

  // pick the current window
  assign current_col = split_active ? split_col : first_col;
  assign current_row = split_active ? split_row : first_row;
  assign current_row_start = split_active ? split_row_start : first_col;
  assign current_cols_left = split_active ? split_cols_left : first_cols_left;
  assign current_rows_left = split_active ? split_rows_left : first_rows_left;
  assign current_cols_reload = split_active ? split_cols_reload : first_cols_left;
  assign current_last = current_cols_left == 3'd0 && current_rows_left == 4'd0;

  // Give bank column c the window tile column that is c mod 4, and bank row p the tile row of parity p.
  // A bank column left of the first tile column takes its tile from the next group of four.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] offset;
      offset = 2'(c) - current_col[1:0];
      col_high[c] = current_col[5:2] + {3'd0, 2'(c) < current_col[1:0]};
      if (masked) begin
        col_need[c] = offset == 2'd0 || (offset == 2'd1 && xoff != 2'd0);
      end else begin
        col_need[c] = offset != 2'd3 && (offset != 2'd2 || xoff != 2'd0);
      end
    end
    for (int p = 0; p < 2; p++) begin
      row_high[p] = current_row[4:1] + {3'd0, p == 0 && current_row[0]};
      row_need[p] = current_row[0] == 1'(p) || yoff != 2'd0;
    end
  end

  // decode tiles, addresses and regions
  always_comb begin
    touch = '0;
    for (int b = 0; b < BANKS; b++) begin
      need[b] = col_need[b % 4] & row_need[b / 4];
      addr[8*b +: 8] = {row_high[b / 4], col_high[b % 4]};
      if (need[b]) begin
        touch[{row_high[b / 4][3], col_high[b % 4][3:2]}] = 1'b1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      row_hot[16*p +: 16] = 16'd1 << row_high[p];
    end
    for (int c = 0; c < 4; c++) begin
      col_hot[16*c +: 16] = 16'd1 << col_high[c];
    end
  end

  // advance when the issue stage frees
  assign load = !win_valid || win_advance;
  assign rider = head_fetch && current_last && second_rider;

  always_comb begin
    pops = 2'd0;
    if (load && head_valid) begin
      if (!head_fetch) begin
        pops = 2'd1;
      end else if (current_last) begin
        pops = rider ? 2'd2 : 2'd1;
      end
    end
  end

  // queue the requests
  assign push = req_valid && req_ready;
  assign count_next = count - pops + {1'b0, push};

  always_ff @(posedge clk) begin
    if (push && count - pops == 2'd0) begin
      entry[0] <= incoming;
    end else if (pops == 2'd1) begin
      entry[0] <= entry[1];
    end else if (pops == 2'd2) begin
      entry[0] <= entry[2];
    end
    if (push && count - pops == 2'd1) begin
      entry[1] <= incoming;
    end else if (pops == 2'd1) begin
      entry[1] <= entry[2];
    end
    if (push && count - pops == 2'd2) begin
      entry[2] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      req_ready <= 1'b0;
      fresh_valid <= 1'b0;
      fresh_index <= 2'd0;
      claims <= 2'd0;
    end else begin
      count <= count_next;
      claims <= claims_next;
      // Take the request accepted on this edge to be a CLAIM, because its operation is decoded only
      // once it is registered.
      req_ready <= count_next < 2'(QUEUE_DEPTH) && {1'b0, claims_next} + {2'd0, push} < 3'(CLAIM_SLOTS) &&
                   cfg_req_en && cfg_valid && !bist_hold;
      fresh_valid <= push;
      fresh_index <= count - pops;
    end
  end

  // Hand a new CLAIM to the tracker one cycle after it is accepted. A write of a claimed tile is allowed
  // from the next cycle on and leaves the write distributor a cycle later still, so the mask is ready.
  always_comb begin
    fresh_op = entry[0].op;
    fresh_column = entry[0].column;
    fresh_row = entry[0].row;
    fresh_size = entry[0].size;
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (fresh_index == 2'(i)) begin
        fresh_op = entry[i].op;
        fresh_column = entry[i].column;
        fresh_row = entry[i].row;
        fresh_size = entry[i].size;
      end
    end
  end

  assign claim_load = fresh_valid && fresh_op == OP_CLAIM;
  assign claim_tx = fresh_column;
  assign claim_ty = fresh_row;
  assign claim_width = fresh_size[7:4];
  assign claim_height = fresh_size[3:0];

  // count the CLAIM slots in use
  assign claims_next = claims + {1'b0, claim_load} - {1'b0, win_advance && win_claim};

  // step the splitter in raster order
  always_ff @(posedge clk) begin
    if (rst) begin
      split_active <= 1'b0;
    end else if (load && head_fetch) begin
      split_active <= !current_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load && head_fetch) begin
      split_cols_reload <= current_cols_reload;
      if (current_cols_left != 3'd0) begin
        split_col <= current_col + 6'd2;
        split_row <= current_row;
        split_row_start <= current_row_start;
        split_cols_left <= current_cols_left - 3'd1;
        split_rows_left <= current_rows_left;
      end else begin
        split_col <= current_row_start;
        split_row <= current_row + 5'd1;
        split_row_start <= current_row_start;
        split_cols_left <= current_cols_reload;
        split_rows_left <= current_rows_left - 4'd1;
      end
    end
  end

  // load the issue stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      ev_malformed <= 1'b0;
    end else begin
      if (load) begin
        win_valid <= head_valid && !head_malformed;
      end
      ev_malformed <= load && head_valid && head_malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (load && head_valid) begin
      win_fetch <= head_fetch;
      win_need <= need;
      win_addr <= addr;
      win_row_hot <= row_hot;
      win_col_hot <= col_hot;
      win_touch <= touch;
      win_xlo <= {current_col[1:0], xoff};
      win_ylo <= {current_row[1:0], yoff};
      win_mask <= masked;
      win_tag <= head.tag;
      win_last <= current_last;
      win_claim <= head_claim || (rider && entry[1].op == OP_CLAIM);
      win_region <= head_region || (rider && entry[1].op == OP_REGION);
      win_region_id <= rider ? entry[1].column[5:3] : head.column[5:3];
      win_region_set <= rider ? entry[1].column[2] : head.column[2];
    end
  end

  // Stay busy until req_ready follows the enables, so that the gated clock gives it an edge.
  assign front_busy = head_valid || win_valid || req_ready != (cfg_req_en && cfg_valid && !bist_hold);

endmodule
