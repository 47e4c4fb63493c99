// Packet map memory cut out for the proof of mutant 107: the same ports, and read data that the
// proof script leaves free in every cycle (setundef -undriven -anyseq, before prep).
module rfr_sram_256x32 (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rdata
);
endmodule
