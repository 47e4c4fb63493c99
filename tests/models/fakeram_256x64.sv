// Behavioural model of the fakeram_256x64 macro for simulation.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // Output is defined only after a read, so writes and idle cycles give X.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end

    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      memory <= '{default: 'x};
    end
  end

endmodule
