// Column merge cell
module ibc_column_merge (
  input  logic [239:0] north,
  input  logic [239:0] south,
  input  logic [3:0]   luma_south,
  input  logic [1:0]   chroma_south,
  output logic [239:0] merged
);

  // pick a bank per luma row
  for (genvar row = 0; row < 4; row++) begin : g_luma
    assign merged[40*row +: 40] = luma_south[row] ? south[40*row +: 40] : north[40*row +: 40];
  end

  // pick a bank per chroma row, Cb and Cr alike
  for (genvar row = 0; row < 2; row++) begin : g_chroma
    assign merged[160 + 20*row +: 20] = chroma_south[row] ? south[160 + 20*row +: 20] : north[160 + 20*row +: 20];
    assign merged[200 + 20*row +: 20] = chroma_south[row] ? south[200 + 20*row +: 20] : north[200 + 20*row +: 20];
  end

endmodule
