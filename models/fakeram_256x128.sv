// Simulation model of fakeram_256x128
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Planted read fault, off unless +sram_fault=BANK.MACRO.WORD.BIT names this
  // macro (MACRO 0 holds tile bits 127:0, 1 the rest). The plusarg takes a
  // comma-separated list, of which the first entry for this macro counts. The
  // bit then reads as 0 until +sram_fault_ns, if given, so that a later BIST
  // can run clean. The macro is found by its instance path, which the
  // netlists keep.
  bit fault_on;
  int fault_word;
  int fault_bit;
  realtime fault_end_ns;

  function automatic bit path_has(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++) begin
      if (path.substr(index, index + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string spec;
    string path;
    string entry;
    int first;
    int bank;
    int macro;
    int word;
    int bit_index;
    fault_on = 1'b0;
    fault_word = 0;
    fault_bit = 0;
    fault_end_ns = 0.0;
    if ($value$plusargs("sram_fault=%s", spec)) begin
      path = $sformatf("%m");

      // Walk the list
      first = 0;
      for (int index = 0; index <= spec.len(); index++) begin
        if (index < spec.len() && spec.getc(index) != ",") continue;
        entry = spec.substr(first, index - 1);
        first = index + 1;
        if (fault_on || $sscanf(entry, "%d.%d.%d.%d", bank, macro, word, bit_index) != 4) continue;
        if (path_has(path, $sformatf("u_bank%0d.", bank))
            && path_has(path, macro == 1 ? "u_sram_high" : "u_sram_low")) begin
          fault_on = 1'b1;
          fault_word = word;
          fault_bit = bit_index;
        end
      end

      if (!$value$plusargs("sram_fault_ns=%f", fault_end_ns)) fault_end_ns = 0.0;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      // Poison the whole array on an unknown address or write enable,
      // so that a bad access shows up in four-state runs
      if ($isunknown({we_in, addr_in})) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end

      // Force the planted bit on a read of its word
      if (fault_on && we_in === 1'b0 && addr_in === 8'(fault_word)
          && (fault_end_ns == 0.0 || $realtime < fault_end_ns)) begin
        rd_out[fault_bit] <= 1'b0;
      end
    end
  end

endmodule
