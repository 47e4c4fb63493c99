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
  // In test mode the pin asserts reset at once and releases it through the
  // synchronizer. A plain mux here was built with a consensus term that let the
  // raw pin reach the outputs in functional mode.
  assign selected = synced & (rst_n_in | ~test_mode);

  // DISTRIBUTION
  always_ff @(posedge clk) begin
    rst_n_out <= {COPIES{selected}};
  end

endmodule
