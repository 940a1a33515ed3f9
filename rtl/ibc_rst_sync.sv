// Reset synchronizer
module ibc_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [2:0] stages;

  // Sample the raw reset as data, because no ASAP7 scan flop has an
  // asynchronous clear
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n_in};
  end

  // Register the selected reset so that the raw pin never reaches the
  // reset tree through logic. The tester drives it directly in test mode.
  always_ff @(posedge clk) begin
    rst_n_out <= test_mode ? rst_n_in : stages[2];
  end

endmodule
