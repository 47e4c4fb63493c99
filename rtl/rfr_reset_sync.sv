// Reset synchronizer and distribution registers for one clock domain.
module rfr_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  logic meta;
  logic synced;
  logic selected;

  // The kit's scan flops have no asynchronous clear, so assertion is also
  // synchronized and takes up to three edges to reach the outputs.
  always_ff @(posedge clk) begin
    meta   <= rst_n_in;
    synced <= meta;
  end

  // SCAN BYPASS
  assign selected = test_mode ? rst_n_in : synced;

  // DISTRIBUTION
  always_ff @(posedge clk) begin
    rst_n_out <= {COPIES{selected}};
  end

endmodule
