// Crossbar stations between the walkers and the eight banks.
module rfr_xbar
  import rfr_pkg::*;
#(
  parameter int NUM_WALKERS = 7
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // WALKER REQUESTS
  input  logic [NUM_WALKERS-1:0]                request_valid,
  input  logic [NUM_WALKERS-1:0][2:0]           request_bank,
  input  logic [NUM_WALKERS-1:0][7:0]           request_index,
  output logic [NUM_WALKERS-1:0]                grant,

  // REQUEST STATIONS
  input  logic [NUM_BANKS-1:0]                  bank_reserve,
  output logic [NUM_BANKS-1:0]                  station_valid,
  output logic [NUM_BANKS-1:0][2:0]             station_walker,
  output logic [NUM_BANKS-1:0][7:0]             station_index,

  // BANK DATA REGISTERS
  input  logic [NUM_BANKS-1:0][NUM_WALKERS-1:0] bank_walkers,
  input  logic [NUM_BANKS-1:0]                  bank_retry,
  input  logic [NUM_BANKS-1:0]                  bank_fetch_valid,
  input  logic [NUM_BANKS-1:0][3:0]             bank_tag,
  input  desc_t [NUM_BANKS-1:0]                 bank_desc,

  // RETURN STATIONS
  output logic [NUM_WALKERS-1:0]                return_valid,
  output logic [NUM_WALKERS-1:0]                return_retry,
  output desc_t [NUM_WALKERS-1:0]               return_desc,
  output logic                                  rcl_rvalid,
  output logic [3:0]                            rcl_rtag,
  output desc_t                                 rcl_rdata
);

  // BANK GRANT
  // Round robin among the walkers that ask for a bank. A loser keeps its request and asks again.
  logic [NUM_BANKS-1:0][NUM_WALKERS-1:0] bank_pick;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_grant
    logic [NUM_WALKERS-1:0] want;
    logic [NUM_WALKERS-1:1] above;   // walkers after the last winner
    logic [NUM_WALKERS-1:0] masked;
    logic [NUM_WALKERS-1:0] pick;
    logic [NUM_WALKERS-1:1] after;
    logic                   passed;
    logic [2:0]             winner;
    logic [7:0]             index;

    for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_want
      assign want[w] = request_valid[w] && request_bank[w] == 3'(b) && !bank_reserve[b];
    end

    assign masked = want & {above, 1'b0};
    assign pick   = masked != '0 ? masked & (~masked + 1'b1) : want & (~want + 1'b1);

    always_comb begin
      passed = pick[0];
      for (int w = 1; w < NUM_WALKERS; w++) begin
        after[w] = passed;
        passed   = passed || pick[w];
      end
    end

    always_comb begin
      winner = '0;
      index  = '0;
      for (int w = 0; w < NUM_WALKERS; w++) begin
        if (pick[w]) begin
          winner = 3'(w);
        end
        index = index | ({8{pick[w]}} & request_index[w]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above             <= '0;
        station_valid[b]  <= 1'b0;
        station_walker[b] <= '0;
        station_index[b]  <= '0;
      end else begin
        station_valid[b] <= want != '0;
        if (want != '0) begin
          above             <= after;
          station_walker[b] <= winner;
          station_index[b]  <= index;
        end
      end
    end

    assign bank_pick[b] = pick;
  end

  always_comb begin
    grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant = grant | bank_pick[b];
    end
  end

  // WALKER RETURN STATIONS
  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_return
    logic [NUM_BANKS-1:0] select;
    desc_t                desc;
    desc_t                station;
    logic                 gclk;

    always_comb begin
      desc = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        select[b] = bank_walkers[b][w];
        desc      = desc | ({$bits(desc_t){select[b]}} & bank_desc[b]);
      end
    end

    rfr_clock_gate u_gate (
      .clk     (clk),
      .en      (select != '0),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      station <= desc;
    end

    assign return_desc[w] = station;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid[w] <= 1'b0;
        return_retry[w] <= 1'b0;
      end else begin
        return_valid[w] <= select != '0;
        return_retry[w] <= (select & bank_retry) != '0;
      end
    end
  end

  // MAINTENANCE RETURN STATION
  // The banks' time slots let at most one reclaim read arrive per cycle, so the select is an OR.
  desc_t      fetch_desc;
  logic [3:0] fetch_tag;
  logic       fetch_gclk;

  always_comb begin
    fetch_desc = '0;
    fetch_tag  = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      fetch_desc = fetch_desc | ({$bits(desc_t){bank_fetch_valid[b]}} & bank_desc[b]);
      fetch_tag  = fetch_tag | ({4{bank_fetch_valid[b]}} & bank_tag[b]);
    end
  end

  rfr_clock_gate u_fetch_gate (
    .clk     (clk),
    .en      (bank_fetch_valid != '0),
    .test_en (scan_en),
    .gclk    (fetch_gclk)
  );

  always_ff @(posedge fetch_gclk) begin
    rcl_rdata <= fetch_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcl_rvalid <= 1'b0;
      rcl_rtag   <= '0;
    end else begin
      rcl_rvalid <= bank_fetch_valid != '0;
      rcl_rtag   <= fetch_tag;
    end
  end

endmodule
