// TAP driver for unit benches
`timescale 1ns / 1ps

interface tap_driver;

  localparam time HALF_PERIOD = 20ns;

  logic tck = 1'b0;
  // Start trst_n high, so that the first reset is an edge in every simulator
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  // Run one tck cycle and sample tdo before the rising edge
  task automatic tick(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tck = 1'b0;
    tms = tms_value;
    tdi = tdi_value;
    #(HALF_PERIOD);
    tdo_value = tdo;
    tck = 1'b1;
    #(HALF_PERIOD);
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) tick(1'b0, 1'b0, unused);
  endtask

  // Move to Run-Test/Idle through Test-Logic-Reset
  task automatic reset_by_tms();
    logic unused;
    repeat (5) tick(1'b1, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
  endtask

  // Pulse trst_n with tck stopped
  task automatic reset_by_trst();
    logic unused;
    tck = 1'b0;
    #(HALF_PERIOD);
    trst_n = 1'b0;
    #(HALF_PERIOD);
    trst_n = 1'b1;
    #(HALF_PERIOD);
    tick(1'b0, 1'b0, unused);
  endtask

  // Load an instruction from Run-Test/Idle and return to it
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tick(1'b1, 1'b0, unused);
    tick(1'b1, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tick(i == 3, code[i], captured[i]);
    end
    tick(1'b1, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
  endtask

  // Shift a data register of the given length from Run-Test/Idle
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tick(1'b1, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, data_in[i], data_out[i]);
    end
    tick(1'b1, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
  endtask

  // Shift with a pause in the middle of the register
  task automatic shift_dr_paused(input int length, input int pause_after, input logic [63:0] data_in,
                                 output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tick(1'b1, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tick((i == length - 1) || (i == pause_after - 1), data_in[i], data_out[i]);
      if (i == pause_after - 1) begin
        tick(1'b0, 1'b0, unused);
        tick(1'b0, 1'b0, unused);
        tick(1'b1, 1'b0, unused);
        tick(1'b0, 1'b0, unused);
      end
    end
    tick(1'b1, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
  endtask

endinterface
