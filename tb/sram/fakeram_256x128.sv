// Simulation model of the fakeram_256x128 macro with overwrite on write and a fault hook.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import dfu_sram_fault_pkg::*;

  logic [127:0] memory [256];
  string        instance_key;

  initial instance_key = macro_key($sformatf("%m"));

  // FAULT HOOK
  function automatic logic flip_due();
    return fault_at(instance_key, FAULT_FLIP_ON_WRITE) && int'(addr_in) == fault_addr;
  endfunction

  function automatic logic [127:0] faulty_read(input logic [127:0] word);
    logic [127:0] result;
    result = word;
    if (fault_at(instance_key, FAULT_READ_STUCK_0)) result[fault_bit] = 1'b0;
    if (fault_at(instance_key, FAULT_READ_STUCK_1)) result[fault_bit] = 1'b1;
    return result;
  endfunction

  function automatic logic [127:0] faulty_write(input logic [127:0] word);
    logic [127:0] result;
    result = word;
    if (flip_due()) result[fault_bit] = ~result[fault_bit];
    return result;
  endfunction

  // ARRAY
  // A write cycle returns the word held before the write.
  always @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= 'x;
    end else if ((^{we_in, addr_in}) === 1'bx) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) memory[i] <= 'x;
      end
    end else begin
      rd_out <= faulty_read(memory[addr_in]);
      if (we_in) begin
        memory[addr_in] <= faulty_write(wd_in);
        if (flip_due()) fault_kind <= FAULT_NONE;
      end
    end
  end

endmodule
