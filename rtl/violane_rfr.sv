// QUIC retransmission frame regenerator of one transport slice.
module violane_rfr
  import rfr_pkg::*;
#(
  parameter int NUM_WALKERS = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // LOSS AND ACK EVENTS
  input  logic         loss_valid,
  output logic         loss_ready,
  input  logic [31:0]  loss_data,
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [31:0]  ack_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // SEND AND REQUEUE
  input  logic         snd_valid,
  output logic         snd_ready,
  input  logic [143:0] snd_data,
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [127:0] rq_data,

  // THROUGH BUS
  input  logic         dma_n_valid,
  input  logic [63:0]  dma_n_be,
  input  logic [511:0] dma_n_data,
  output logic         dma_s_valid,
  output logic [63:0]  dma_s_be,
  output logic [511:0] dma_s_data
);

  // RESETS
  logic [3:0] core_rst_n;
  logic [0:0] apb_rst_n;

  rfr_reset_sync #(.COPIES(4)) u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  rfr_reset_sync #(.COPIES(1)) u_apb_reset (
    .clk       (pclk),
    .test_mode (test_mode),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // SCAN CHAINS ARE STITCHED AFTER PLACEMENT
  assign scan_out = '0;

  // THROUGH BUS
  rfr_thru u_thru (
    .clk         (clk),
    .scan_en     (scan_en),
    .dma_n_valid (dma_n_valid),
    .dma_n_be    (dma_n_be),
    .dma_n_data  (dma_n_data),
    .dma_s_valid (dma_s_valid),
    .dma_s_be    (dma_s_be),
    .dma_s_data  (dma_s_data)
  );

  // INTERNAL CHANNELS
  kill_t                              kill;
  logic                               core_ready;
  logic [MAX_WALKERS-1:0]             walker_enable;

  logic                               disp_valid;
  walk_list_t                         disp_list;
  logic                               disp_ready;
  logic [MAX_WALKERS-1:0]             walker_busy;
  logic [MAX_WALKERS-1:0][9:0]        walker_slot;

  logic [MAX_WALKERS-1:0]             wq_valid;
  walk_frame_t [MAX_WALKERS-1:0]      wq_frame;
  logic [MAX_WALKERS-1:0]             wq_pop;

  logic                               rel_valid;
  release_t                           rel;
  logic                               rel_ready;

  logic                               adv_valid;
  ack_advance_t                       adv;
  logic                               adv_ready;
  logic                               fc_valid;
  fc_record_t                         fc;
  logic                               fc_ready;

  logic [NUM_BANKS-1:0]               free_valid;
  logic [NUM_BANKS-1:0][7:0]          free_index;
  logic [NUM_BANKS-1:0][8:0]          free_count;
  logic                               pop_valid;
  logic [2:0]                         pop_bank;
  logic                               bwr_valid;
  bank_write_t                        bwr;
  logic                               bwr_ready;
  logic                               rcl_valid;
  rcl_req_t                           rcl;
  logic                               rcl_ready;
  logic                               rcl_rvalid;
  logic [3:0]                         rcl_rtag;
  desc_t                              rcl_rdata;

  logic                               init_busy;
  logic [7:0]                         init_index;

  logic                               stab_cmd_valid;
  stab_cmd_t                          stab_cmd;
  logic                               stab_cmd_ready;
  logic                               stab_rsp_valid;
  stab_row_t                          stab_rsp;

  ctrl_stats_t                        ctrl_stats;
  walk_stats_t                        walk_stats;
  frame_stats_t                       frame_stats;

  // EVENTS, PACKET MAP, SEND, RECLAIM AND INIT
  rfr_control u_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n[0]),
    .scan_en       (scan_en),
    .loss_valid    (loss_valid),
    .loss_ready    (loss_ready),
    .loss_data     (loss_data),
    .ack_valid     (ack_valid),
    .ack_ready     (ack_ready),
    .ack_data      (ack_data),
    .snd_valid     (snd_valid),
    .snd_ready     (snd_ready),
    .snd_data      (snd_data),
    .kill          (kill),
    .disp_valid    (disp_valid),
    .disp_list     (disp_list),
    .disp_ready    (disp_ready),
    .walker_busy   (walker_busy),
    .walker_slot   (walker_slot),
    .rel_valid     (rel_valid),
    .rel           (rel),
    .rel_ready     (rel_ready),
    .adv_valid     (adv_valid),
    .adv           (adv),
    .adv_ready     (adv_ready),
    .fc_valid      (fc_valid),
    .fc            (fc),
    .fc_ready      (fc_ready),
    .free_valid    (free_valid),
    .free_index    (free_index),
    .free_count    (free_count),
    .pop_valid     (pop_valid),
    .pop_bank      (pop_bank),
    .bwr_valid     (bwr_valid),
    .bwr           (bwr),
    .bwr_ready     (bwr_ready),
    .rcl_valid     (rcl_valid),
    .rcl           (rcl),
    .rcl_ready     (rcl_ready),
    .rcl_rvalid    (rcl_rvalid),
    .rcl_rtag      (rcl_rtag),
    .rcl_rdata     (rcl_rdata),
    .init_busy     (init_busy),
    .init_index    (init_index),
    .core_ready    (core_ready),
    .stats         (ctrl_stats)
  );

  // BANKS, CROSSBAR AND WALKERS
  rfr_walk #(.NUM_WALKERS(NUM_WALKERS)) u_walk (
    .clk           (clk),
    .rst_n         (core_rst_n[1]),
    .scan_en       (scan_en),
    .walker_enable (walker_enable),
    .kill          (kill),
    .disp_valid    (disp_valid),
    .disp_list     (disp_list),
    .disp_ready    (disp_ready),
    .walker_busy   (walker_busy),
    .walker_slot   (walker_slot),
    .wq_valid      (wq_valid),
    .wq_frame      (wq_frame),
    .wq_pop        (wq_pop),
    .free_valid    (free_valid),
    .free_index    (free_index),
    .free_count    (free_count),
    .pop_valid     (pop_valid),
    .pop_bank      (pop_bank),
    .bwr_valid     (bwr_valid),
    .bwr           (bwr),
    .bwr_ready     (bwr_ready),
    .rcl_valid     (rcl_valid),
    .rcl           (rcl),
    .rcl_ready     (rcl_ready),
    .rcl_rvalid    (rcl_rvalid),
    .rcl_rtag      (rcl_rtag),
    .rcl_rdata     (rcl_rdata),
    .init_busy     (init_busy),
    .init_index    (init_index),
    .stats         (walk_stats)
  );

  // MERGE, DEDUP, STREAM TABLE AND REQUEUE
  rfr_frame #(.NUM_WALKERS(NUM_WALKERS)) u_frame (
    .clk            (clk),
    .rst_n          (core_rst_n[2]),
    .scan_en        (scan_en),
    .wq_valid       (wq_valid),
    .wq_frame       (wq_frame),
    .wq_pop         (wq_pop),
    .kill           (kill),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_data       (ack_data),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_data        (rq_data),
    .rel_valid      (rel_valid),
    .rel            (rel),
    .rel_ready      (rel_ready),
    .adv_valid      (adv_valid),
    .adv            (adv),
    .adv_ready      (adv_ready),
    .fc_valid       (fc_valid),
    .fc             (fc),
    .fc_ready       (fc_ready),
    .stab_cmd_valid (stab_cmd_valid),
    .stab_cmd       (stab_cmd),
    .stab_cmd_ready (stab_cmd_ready),
    .stab_rsp_valid (stab_rsp_valid),
    .stab_rsp       (stab_rsp),
    .init_busy      (init_busy),
    .init_index     (init_index),
    .stats          (frame_stats)
  );

  // REGISTERS
  rfr_csr #(.NUM_WALKERS(NUM_WALKERS)) u_csr (
    .pclk           (pclk),
    .prst_n         (apb_rst_n[0]),
    .clk            (clk),
    .rst_n          (core_rst_n[3]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_ready     (core_ready),
    .walker_enable  (walker_enable),
    .stab_cmd_valid (stab_cmd_valid),
    .stab_cmd       (stab_cmd),
    .stab_cmd_ready (stab_cmd_ready),
    .stab_rsp_valid (stab_rsp_valid),
    .stab_rsp       (stab_rsp),
    .ctrl_stats     (ctrl_stats),
    .walk_stats     (walk_stats),
    .frame_stats    (frame_stats)
  );

endmodule
