// Sample output queue
module ibc_output_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [479:0] in_data,
  input  logic [7:0]   in_tag,
  input  logic         in_last,
  input  logic         in_err,
  output logic         smp_valid,
  output logic [479:0] smp_data,
  output logic [7:0]   smp_tag,
  output logic         smp_last,
  output logic         smp_err,
  input  logic         smp_ready,
  output logic         out_credit
);

  // The output register is the head of the queue and the store holds the other seven windows, so the
  // queue takes the eight windows that the tracker's credits allow.
  localparam int STORE_DEPTH = ibc_pkg::OUT_QUEUE - 1;
  localparam int ENTRY_BITS = 490;

  logic [ENTRY_BITS-1:0] store [STORE_DEPTH];
  logic [STORE_DEPTH-1:0] read_select;
  logic [STORE_DEPTH-1:0] write_select;
  logic [2:0] stored;
  logic [ENTRY_BITS-1:0] store_head;

  logic [ENTRY_BITS-1:0] in_entry;
  logic [ENTRY_BITS-1:0] next_entry;
  logic store_empty;
  logic next_valid;
  logic head_free;
  logic take;
  logic store_read;
  logic store_write;

  assign in_entry = {in_err, in_last, in_tag, in_data};

  // Read the store through a one-hot pointer, which gives an AND-OR mux and no index past the
  // seventh entry.
  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      store_head = store_head | ({ENTRY_BITS{read_select[entry]}} & store[entry]);
    end
  end

  // choose the next head before smp_ready is known
  assign store_empty = stored == 3'd0;
  assign next_entry = store_empty ? in_entry : store_head;
  assign next_valid = in_valid | !store_empty;

  // smp_ready only steers the head register and the pointers
  assign take = smp_valid & smp_ready;
  assign head_free = !smp_valid | smp_ready;
  assign store_read = head_free & !store_empty;
  assign store_write = in_valid & !(head_free & store_empty);

  // head register
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
    end else if (head_free) begin
      smp_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_tag <= '0;
      smp_last <= 1'b0;
      smp_err <= 1'b0;
    end else if (head_free & next_valid) begin
      smp_tag <= next_entry[487:480];
      smp_last <= next_entry[488];
      smp_err <= next_entry[489];
    end
  end

  always_ff @(posedge clk) begin
    if (head_free & next_valid) begin
      smp_data <= next_entry[479:0];
    end
  end

  // store
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    always_ff @(posedge clk) begin
      if (store_write & write_select[entry]) begin
        store[entry] <= in_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= STORE_DEPTH'(1);
      write_select <= STORE_DEPTH'(1);
      stored <= '0;
    end else begin
      if (store_read) begin
        read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};
      end
      if (store_write) begin
        write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
      end
      stored <= stored + 3'(store_write) - 3'(store_read);
    end
  end

  // credit back to the tracker
  always_ff @(posedge clk) begin
    if (rst) begin
      out_credit <= 1'b0;
    end else begin
      out_credit <= take;
    end
  end

endmodule
