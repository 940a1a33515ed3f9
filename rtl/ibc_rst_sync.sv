// Reset synchronizer
module ibc_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [2:0] stages;

  // Sample the raw reset as data, because no ASAP7 scan flop has an
  // asynchronous clear. Assertion and release both take three cycles.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n_in};
  end

  // Let the tester drive reset directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : stages[2];

endmodule
