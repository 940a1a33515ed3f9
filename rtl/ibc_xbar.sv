// Rotate-and-align crossbar
module ibc_xbar (
  input  logic          clk,
  input  logic          rst,

  input  logic          iss_valid,
  input  logic [7:0]    iss_bank,
  input  logic [63:0]   iss_addr,
  input  logic [3:0]    iss_xlo,
  input  logic [3:0]    iss_ylo,
  input  logic          iss_mask,
  input  logic          iss_err,
  input  logic [7:0]    iss_tag,
  input  logic          iss_last,

  input  logic [7:0]    wbus_valid,
  input  logic [7:0]    wbus_addr,
  input  logic [239:0]  wbus_data,

  output logic [7:0]    cmd_valid,
  output logic [63:0]   cmd_addr,
  output logic [31:0]   cmd_rot,
  output logic [7:0]    wb_valid,
  output logic [63:0]   wb_addr,
  output logic [1919:0] wb_data,
  input  logic [1919:0] tile_data,

  output logic          smp_valid,
  output logic [479:0]  smp_data,
  output logic [7:0]    smp_tag,
  output logic          smp_last,
  output logic          smp_err,
  input  logic          smp_ready,

  output logic          out_credit,
  output logic          busy
);

  // Window sideband, one copy per stage. Stage 4 is loaded at the end of cycle 3, when the west banks
  // register their commands, and stage 7 sits beside the mid-spine sample register.
  typedef struct packed {
    logic [3:0] xlo;
    logic [3:0] ylo;
    logic       mask;
    logic       err;
    logic [7:0] tag;
    logic       last;
  } sideband_t;

  sideband_t incoming;
  sideband_t stage4;
  sideband_t stage5;
  sideband_t stage6;
  sideband_t stage7;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic stage7_valid;

  logic [3:0] rotation;
  logic [3:0] east_cmd_valid;
  logic [31:0] east_cmd_addr;
  logic [3:0] east_cmd_rot;
  logic [3:0] east_wb_valid;
  logic [7:0] east_wb_addr;
  logic [239:0] east_wb_data;

  assign incoming = '{xlo: iss_xlo, ylo: iss_ylo, mask: iss_mask, err: iss_err, tag: iss_tag, last: iss_last};
  assign rotation = {iss_ylo[1:0], iss_xlo[1:0]};

  // mid-spine command register for columns 2 and 3
  always_ff @(posedge clk) begin
    if (rst) begin
      east_cmd_valid <= '0;
    end else begin
      east_cmd_valid <= {4{iss_valid}} & {iss_bank[7:6], iss_bank[3:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (iss_valid) begin
      east_cmd_addr <= {iss_addr[63:48], iss_addr[31:16]};
      east_cmd_rot <= rotation;
    end
  end

  // mid-spine write register for columns 2 and 3
  always_ff @(posedge clk) begin
    if (rst) begin
      east_wb_valid <= '0;
    end else begin
      east_wb_valid <= {wbus_valid[7:6], wbus_valid[3:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (|{wbus_valid[7:6], wbus_valid[3:2]}) begin
      east_wb_addr <= wbus_addr;
      east_wb_data <= wbus_data;
    end
  end

  // drive the bank ports, west straight and east from the mid-spine registers
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_port
    localparam bit EAST = bank[1];
    localparam int EAST_INDEX = 2 * (bank / 4) + bank % 2;
    if (EAST) begin : g_east
      assign cmd_valid[bank] = east_cmd_valid[EAST_INDEX];
      assign cmd_addr[8*bank +: 8] = east_cmd_addr[8*EAST_INDEX +: 8];
      assign cmd_rot[4*bank +: 4] = east_cmd_rot;
      assign wb_valid[bank] = east_wb_valid[EAST_INDEX];
      assign wb_addr[8*bank +: 8] = east_wb_addr;
      assign wb_data[240*bank +: 240] = east_wb_data;
    end else begin : g_west
      assign cmd_valid[bank] = iss_valid & iss_bank[bank];
      assign cmd_addr[8*bank +: 8] = iss_addr[8*bank +: 8];
      assign cmd_rot[4*bank +: 4] = rotation;
      assign wb_valid[bank] = wbus_valid[bank];
      assign wb_addr[8*bank +: 8] = wbus_addr;
      assign wb_data[240*bank +: 240] = wbus_data;
    end
  end

  // carry the sideband to the column merges
  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
    end else begin
      stage4_valid <= iss_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4 <= incoming;
    stage5 <= stage4;
    stage6 <= stage5;
    stage7 <= stage6;
  end

  // Row selects. A lane row takes the south bank when its tile row is odd, which is bit 2 of Y + r for
  // luma and bit 1 of Y/2 + r for chroma.
  function automatic logic [3:0] luma_south(input logic [2:0] y);
    for (int row = 0; row < 4; row++) begin
      luma_south[row] = 3'(y + 3'(row)) >= 3'd4;
    end
  endfunction

  function automatic logic [1:0] chroma_south(input logic [1:0] half_y);
    for (int row = 0; row < 2; row++) begin
      chroma_south[row] = 2'(half_y + 2'(row)) >= 2'd2;
    end
  endfunction

  // Lane columns. Luma lane i reads bank column ((X + i) >> 2) mod 4 and chroma lane i reads
  // ((X/2 + i) >> 1) mod 4, both set by X[3:0] alone. Bit 0 of the column picks within a half of the
  // spine and bit 1 picks the half.
  function automatic logic [7:0] luma_odd(input logic [2:0] x);
    for (int lane = 0; lane < 8; lane++) begin
      luma_odd[lane] = 3'(x + 3'(lane)) >= 3'd4;
    end
  endfunction

  function automatic logic [7:0] luma_east(input logic [3:0] x);
    for (int lane = 0; lane < 8; lane++) begin
      luma_east[lane] = 4'(x + 4'(lane)) >= 4'd8;
    end
  endfunction

  function automatic logic [3:0] chroma_odd(input logic [1:0] half_x);
    for (int lane = 0; lane < 4; lane++) begin
      chroma_odd[lane] = 2'(half_x + 2'(lane)) >= 2'd2;
    end
  endfunction

  function automatic logic [3:0] chroma_east(input logic [2:0] half_x);
    for (int lane = 0; lane < 4; lane++) begin
      chroma_east[lane] = 3'(half_x + 3'(lane)) >= 3'd4;
    end
  endfunction

  // merge cells
  logic [239:0] merged [4];
  logic [3:0] west_luma_south;
  logic [1:0] west_chroma_south;
  logic [3:0] east_luma_south;
  logic [1:0] east_chroma_south;

  assign west_luma_south = luma_south(stage6.ylo[2:0]);
  assign west_chroma_south = chroma_south(stage6.ylo[2:1]);
  assign east_luma_south = luma_south(stage7.ylo[2:0]);
  assign east_chroma_south = chroma_south(stage7.ylo[2:1]);

  for (genvar column = 0; column < 4; column++) begin : g_merge
    ibc_column_merge u_merge (
      .north        (tile_data[240*column +: 240]),
      .south        (tile_data[240*(column+4) +: 240]),
      .luma_south   (column < 2 ? west_luma_south : east_luma_south),
      .chroma_south (column < 2 ? west_chroma_south : east_chroma_south),
      .merged       (merged[column])
    );
  end

  // Sample bus, west half. Lanes that belong to columns 2 and 3 carry column 1 here and are replaced
  // in the next cycle.
  logic [7:0] west_luma_odd;
  logic [3:0] west_chroma_odd;
  logic [479:0] west_samples;
  logic [479:0] partial;

  assign west_luma_odd = luma_odd(stage6.xlo[2:0]);
  assign west_chroma_odd = chroma_odd(stage6.xlo[2:1]);

  for (genvar lane = 0; lane < 8; lane++) begin : g_west_luma
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign west_samples[10*(8*row + lane) +: 10] = west_luma_odd[lane] ?
        merged[1][10*(4*row + lane % 4) +: 10] : merged[0][10*(4*row + lane % 4) +: 10];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_west_chroma
    for (genvar row = 0; row < 2; row++) begin : g_row
      assign west_samples[320 + 10*(4*row + lane) +: 10] = west_chroma_odd[lane] ?
        merged[1][160 + 10*(2*row + lane % 2) +: 10] : merged[0][160 + 10*(2*row + lane % 2) +: 10];
      assign west_samples[400 + 10*(4*row + lane) +: 10] = west_chroma_odd[lane] ?
        merged[1][200 + 10*(2*row + lane % 2) +: 10] : merged[0][200 + 10*(2*row + lane % 2) +: 10];
    end
  end

  // mid-spine sample register
  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      partial <= west_samples;
    end
  end

  // sample bus, east half
  logic [7:0] east_luma_odd;
  logic [7:0] east_luma_east;
  logic [3:0] east_chroma_odd;
  logic [3:0] east_chroma_east;
  logic [479:0] samples;

  assign east_luma_odd = luma_odd(stage7.xlo[2:0]);
  assign east_luma_east = luma_east(stage7.xlo);
  assign east_chroma_odd = chroma_odd(stage7.xlo[2:1]);
  assign east_chroma_east = chroma_east(stage7.xlo[3:1]);

  for (genvar lane = 0; lane < 8; lane++) begin : g_east_luma
    for (genvar row = 0; row < 4; row++) begin : g_row
      logic [9:0] east_sample;
      assign east_sample = east_luma_odd[lane] ?
        merged[3][10*(4*row + lane % 4) +: 10] : merged[2][10*(4*row + lane % 4) +: 10];
      assign samples[10*(8*row + lane) +: 10] = east_luma_east[lane] ?
        east_sample : partial[10*(8*row + lane) +: 10];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_east_chroma
    for (genvar row = 0; row < 2; row++) begin : g_row
      logic [9:0] east_cb;
      logic [9:0] east_cr;
      assign east_cb = east_chroma_odd[lane] ?
        merged[3][160 + 10*(2*row + lane % 2) +: 10] : merged[2][160 + 10*(2*row + lane % 2) +: 10];
      assign east_cr = east_chroma_odd[lane] ?
        merged[3][200 + 10*(2*row + lane % 2) +: 10] : merged[2][200 + 10*(2*row + lane % 2) +: 10];
      assign samples[320 + 10*(4*row + lane) +: 10] = east_chroma_east[lane] ?
        east_cb : partial[320 + 10*(4*row + lane) +: 10];
      assign samples[400 + 10*(4*row + lane) +: 10] = east_chroma_east[lane] ?
        east_cr : partial[400 + 10*(4*row + lane) +: 10];
    end
  end

  // Masked lanes read zero and every other sample of an error window reads 512
  logic [47:0] lane_used;
  logic [ibc_pkg::SMP_BITS-1:0] window;

  for (genvar index = 0; index < 48; index++) begin : g_lane_used
    localparam bit UPPER = index < 32 ? (index % 8 >= 4) : (index % 4 >= 2);
    assign lane_used[index] = UPPER ? !stage7.mask : 1'b1;
  end

  for (genvar index = 0; index < 48; index++) begin : g_window
    localparam int WIDTH = ibc_pkg::SAMPLE_BITS;
    assign window[WIDTH*index +: WIDTH] = !lane_used[index] ? '0
                                        : stage7.err ? WIDTH'(ibc_pkg::ERROR_SAMPLE)
                                        : samples[WIDTH*index +: WIDTH];
  end

  // output queue
  ibc_output_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (stage7_valid),
    .in_data    (window),
    .in_tag     (stage7.tag),
    .in_last    (stage7.last),
    .in_err     (stage7.err),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_tag    (smp_tag),
    .smp_last   (smp_last),
    .smp_err    (smp_err),
    .smp_ready  (smp_ready),
    .out_credit (out_credit)
  );

  // Busy covers the queue and the credit pulse too, because the top clock gate must deliver the edge
  // that takes a window and the one that retires its credit.
  assign busy = iss_valid
              | stage4_valid
              | stage5_valid
              | stage6_valid
              | stage7_valid
              | smp_valid
              | out_credit
              | |east_wb_valid;

endmodule
