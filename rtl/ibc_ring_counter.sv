// Saturating event counter
module ibc_ring_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [15:0] count
);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (event_pulse & (count != 16'hFFFF)) begin
      count <= count + 16'd1;
    end
  end

endmodule
