// Through bus of the DMA engine, two stations from the north edge to the south edge.
module rfr_thru (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         dma_n_valid,
  input  logic [63:0]  dma_n_be,
  input  logic [511:0] dma_n_data,
  output logic         dma_s_valid,
  output logic [63:0]  dma_s_be,
  output logic [511:0] dma_s_data
);

  localparam int LANES = 8;  // 64 data bits and their 8 byte enables

  logic north_valid;
  logic south_valid;

  // VALID STATIONS
  // Neither station takes a reset, so a core reset never drops a beat.
  always_ff @(posedge clk) begin
    north_valid <= dma_n_valid;
  end

  always_ff @(posedge clk) begin
    south_valid <= north_valid;
  end

  // DATA STATIONS
  // One gate per lane keeps each gated tree inside its half of the corridor.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        north_gclk;
    logic        south_gclk;
    logic [7:0]  north_be;
    logic [63:0] north_data;
    logic [7:0]  south_be;
    logic [63:0] south_data;

    rfr_clock_gate u_north_gate (
      .clk     (clk),
      .en      (dma_n_valid),
      .test_en (scan_en),
      .gclk    (north_gclk)
    );

    rfr_clock_gate u_south_gate (
      .clk     (clk),
      .en      (north_valid),
      .test_en (scan_en),
      .gclk    (south_gclk)
    );

    always_ff @(posedge north_gclk) begin
      north_be   <= dma_n_be[lane*8 +: 8];
      north_data <= dma_n_data[lane*64 +: 64];
    end

    always_ff @(posedge south_gclk) begin
      south_be   <= north_be;
      south_data <= north_data;
    end

    assign dma_s_be[lane*8 +: 8]     = south_be;
    assign dma_s_data[lane*64 +: 64] = south_data;
  end

  assign dma_s_valid = south_valid;

endmodule
