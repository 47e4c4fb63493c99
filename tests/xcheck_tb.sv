// Four-state check that no control output of the block is unknown after reset.
`timescale 1ps/1ps
module xcheck_tb;

  localparam int CORE_CYCLES  = 1200;
  localparam int RESET_CYCLES = 8;  // minimum length in either clock

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  always #556 clk = ~clk;
  always #5000 pclk = ~pclk;

  // INPUTS
  logic         loss_valid = 1'b0;
  logic [31:0]  loss_data = '0;
  logic         ack_valid = 1'b0;
  logic [31:0]  ack_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         snd_valid = 1'b0;
  logic [143:0] snd_data = '0;
  logic         rq_ready = 1'b1;
  logic         dma_n_valid = 1'b0;
  logic [63:0]  dma_n_be = '0;
  logic [511:0] dma_n_data = '0;

  // OUTPUTS
  logic         loss_ready;
  logic         ack_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;
  logic         snd_ready;
  logic         rq_valid;
  logic [127:0] rq_data;
  logic         dma_s_valid;
  logic [63:0]  dma_s_be;
  logic [511:0] dma_s_data;

  violane_rfr u_dut (.*);

  // CORE DOMAIN CHECKS
  int core_edges = 0;
  int core_failures = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;

    if (core_edges >= 3 && $isunknown(dma_s_valid)) begin
      core_failures <= core_failures + 1;
      $error("dma_s_valid is %b at clk edge %0d", dma_s_valid, core_edges);
    end

    if (core_edges >= 8 && $isunknown({loss_ready, ack_ready, snd_ready, rq_valid})) begin
      core_failures <= core_failures + 1;
      $error("loss_ready %b ack_ready %b snd_ready %b rq_valid %b at clk edge %0d",
             loss_ready, ack_ready, snd_ready, rq_valid, core_edges);
    end
  end

  // APB DOMAIN CHECKS
  int apb_edges = 0;
  int apb_failures = 0;
  int apb_timeouts = 0;

  always @(posedge pclk) begin
    apb_edges <= apb_edges + 1;

    if (apb_edges >= 8 && $isunknown({apb_pready, apb_pslverr})) begin
      apb_failures <= apb_failures + 1;
      $error("apb_pready %b apb_pslverr %b at pclk edge %0d", apb_pready, apb_pslverr, apb_edges);
    end
  end

  // THROUGH BUS TRAFFIC
  always @(posedge clk) begin
    dma_n_valid <= core_edges[2];
    dma_n_be    <= {2{core_edges}};
    dma_n_data  <= {16{core_edges}};
  end

  // APB READS
  task automatic apb_read(input logic [11:0] address);
    int waits;

    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;

    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    if (apb_pready !== 1'b1) begin
      apb_timeouts++;
      $error("no apb_pready for address %h", address);
    end

    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    presetn <= 1'b1;

    repeat (4) @(posedge pclk);
    apb_read(12'h000);
    apb_read(12'h008);
    apb_read(12'h004);

    wait (core_edges >= CORE_CYCLES);
    apb_read(12'h004);
    apb_read(12'h008);
    apb_read(12'h010);
    repeat (4) @(posedge pclk);

    if (core_failures == 0 && apb_failures == 0 && apb_timeouts == 0) begin
      $display("XCHECK PASS clk edges %0d pclk edges %0d", core_edges, apb_edges);
      $display("loss_ready %b ack_ready %b snd_ready %b rq_valid %b dma_s_valid %b",
               loss_ready, ack_ready, snd_ready, rq_valid, dma_s_valid);
    end else begin
      $error("XCHECK FAIL with %0d clk and %0d pclk failures, %0d APB time-outs",
             core_failures, apb_failures, apb_timeouts);
    end
    $finish;
  end

endmodule
