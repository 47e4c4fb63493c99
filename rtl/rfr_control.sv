// Event decisions, packet map, send, reclaim and initialization of the regenerator.
module rfr_control
  import rfr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // LOSS AND ACK PORTS
  input  logic                           loss_valid,
  output logic                           loss_ready,
  input  logic [31:0]                    loss_data,
  input  logic                           ack_valid,
  output logic                           ack_ready,
  input  logic [31:0]                    ack_data,

  // SEND PORT
  input  logic                           snd_valid,
  output logic                           snd_ready,
  input  logic [143:0]                   snd_data,

  // KILL, DISPATCH AND RELEASE
  output kill_t                          kill,
  output logic                           disp_valid,
  output walk_list_t                     disp_list,
  input  logic                           disp_ready,
  input  logic [MAX_WALKERS-1:0]         walker_busy,
  input  logic [MAX_WALKERS-1:0][9:0]    walker_slot,
  input  logic                           rel_valid,
  input  release_t                       rel,
  output logic                           rel_ready,

  // STREAM TABLE OPERATIONS
  output logic                           adv_valid,
  output ack_advance_t                   adv,
  input  logic                           adv_ready,
  output logic                           fc_valid,
  output fc_record_t                     fc,
  input  logic                           fc_ready,

  // BANKS
  input  logic [NUM_BANKS-1:0]           free_valid,
  input  logic [NUM_BANKS-1:0][7:0]      free_index,
  input  logic [NUM_BANKS-1:0][8:0]      free_count,
  output logic                           pop_valid,
  output logic [2:0]                     pop_bank,
  output logic                           bwr_valid,
  output bank_write_t                    bwr,
  input  logic                           bwr_ready,
  output logic                           rcl_valid,
  output rcl_req_t                       rcl,
  input  logic                           rcl_ready,
  input  logic                           rcl_rvalid,
  input  logic [3:0]                     rcl_rtag,
  input  desc_t                          rcl_rdata,

  // INIT AND STATUS
  output logic                           init_busy,
  output logic [7:0]                     init_index,
  output logic                           core_ready,
  output ctrl_stats_t                    stats
);

  localparam int JOB_SLOTS   = 8;
  localparam int STAGE_DEPTH = 4;
  localparam int PEND_DEPTH  = 8;
  localparam int PEND_BITS   = $clog2(PEND_DEPTH);

  // INIT
  logic init_done;

  rfr_init u_init (
    .clk        (clk),
    .rst_n      (rst_n),
    .init_busy  (init_busy),
    .init_index (init_index),
    .init_done  (init_done)
  );

  assign core_ready = init_done;

  // INTERNAL CHANNELS
  logic                        acc_valid;
  logic                        acc_write;
  logic [9:0]                  acc_slot;
  pmap_entry_t                 acc_wdata;
  pmap_entry_t                 rd_entry;
  logic [9:0]                  look_slot;
  slot_state_t                 look_state;
  logic [9:0]                  st_slot;
  logic                        st_we;
  slot_state_t                 st_wstate;
  logic [9:0]                  chk_slot;
  slot_state_t                 chk_state;

  logic                        rec_valid;
  logic [9:0]                  rec_slot;
  pmap_entry_t                 rec_entry;
  logic                        rec_memo_ack;
  logic                        rec_memo_loss;
  logic                        rec_ready;
  logic                        rec_done;
  logic                        memo_head_ack;
  logic                        memo_head_loss;
  logic                        memo_valid;
  logic                        memo_ack;
  logic [9:0]                  memo_slot;
  logic [3:0]                  memo_gen;
  logic                        memo_hit;
  logic [PEND_BITS-1:0]        rec_pend;
  logic [PEND_DEPTH-1:0]       memo_mask;
  logic                        start_valid;
  logic [PEND_BITS-1:0]        start_entry;

  logic                        ret_valid;
  logic [9:0]                  ret_slot;
  logic                        job_valid;
  logic                        job_ack;
  logic [9:0]                  job_slot;
  pmap_entry_t                 job_entry;
  logic [STAGE_DEPTH-1:0]      staged_valid;
  logic [STAGE_DEPTH-1:0][9:0] staged_slot;

  // EVENTS
  rfr_events #(
    .JOB_SLOTS   (JOB_SLOTS),
    .STAGE_DEPTH (STAGE_DEPTH),
    .PEND_DEPTH  (PEND_DEPTH)
  ) u_events (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .loss_valid     (loss_valid),
    .loss_ready     (loss_ready),
    .loss_data      (loss_data),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_data       (ack_data),
    .kill           (kill),
    .disp_valid     (disp_valid),
    .disp_list      (disp_list),
    .disp_ready     (disp_ready),
    .staged_valid   (staged_valid),
    .staged_slot    (staged_slot),
    .rel_valid      (rel_valid),
    .rel            (rel),
    .rel_ready      (rel_ready),
    .rec_valid      (rec_valid),
    .rec_slot       (rec_slot),
    .rec_entry      (rec_entry),
    .rec_memo_ack   (rec_memo_ack),
    .rec_memo_loss  (rec_memo_loss),
    .rec_pend       (rec_pend),
    .rec_ready      (rec_ready),
    .rec_done       (rec_done),
    .memo_head_ack  (memo_head_ack),
    .memo_head_loss (memo_head_loss),
    .memo_valid     (memo_valid),
    .memo_ack       (memo_ack),
    .memo_slot      (memo_slot),
    .memo_gen       (memo_gen),
    .memo_mask      (memo_mask),
    .memo_hit       (memo_hit),
    .start_valid    (start_valid),
    .start_entry    (start_entry),
    .ret_valid      (ret_valid),
    .ret_slot       (ret_slot),
    .job_valid      (job_valid),
    .job_ack        (job_ack),
    .job_slot       (job_slot),
    .job_entry      (job_entry),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_slot       (acc_slot),
    .acc_wdata      (acc_wdata),
    .rd_entry       (rd_entry),
    .look_slot      (look_slot),
    .look_state     (look_state),
    .st_slot        (st_slot),
    .st_we          (st_we),
    .st_wstate      (st_wstate),
    .stat_loss      (stats.loss_accepted),
    .stat_ack       (stats.ack_accepted),
    .stat_stale     (stats.event_stale),
    .stat_recorded  (stats.packet_recorded)
  );

  // PACKET MAP
  rfr_pmap u_pmap (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .init_busy  (init_busy),
    .init_index (init_index),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_slot   (acc_slot),
    .acc_wdata  (acc_wdata),
    .rd_entry   (rd_entry),
    .look_slot  (look_slot),
    .look_state (look_state),
    .st_slot    (st_slot),
    .st_we      (st_we),
    .st_wstate  (st_wstate),
    .ret_valid  (ret_valid),
    .ret_slot   (ret_slot),
    .chk_slot   (chk_slot),
    .chk_state  (chk_state)
  );

  // SEND
  rfr_send #(
    .PEND_DEPTH (PEND_DEPTH)
  ) u_send (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .snd_valid      (snd_valid),
    .snd_ready      (snd_ready),
    .snd_data       (snd_data),
    .chk_slot       (chk_slot),
    .chk_state      (chk_state),
    .free_valid     (free_valid),
    .free_index     (free_index),
    .free_count     (free_count),
    .pop_valid      (pop_valid),
    .pop_bank       (pop_bank),
    .bwr_valid      (bwr_valid),
    .bwr            (bwr),
    .bwr_ready      (bwr_ready),
    .fc_valid       (fc_valid),
    .fc             (fc),
    .fc_ready       (fc_ready),
    .rec_valid      (rec_valid),
    .rec_slot       (rec_slot),
    .rec_entry      (rec_entry),
    .rec_memo_ack   (rec_memo_ack),
    .rec_memo_loss  (rec_memo_loss),
    .rec_pend       (rec_pend),
    .rec_ready      (rec_ready),
    .rec_done       (rec_done),
    .memo_head_ack  (memo_head_ack),
    .memo_head_loss (memo_head_loss),
    .memo_valid     (memo_valid),
    .memo_ack       (memo_ack),
    .memo_slot      (memo_slot),
    .memo_gen       (memo_gen),
    .memo_mask      (memo_mask),
    .memo_hit       (memo_hit),
    .start_valid    (start_valid),
    .start_entry    (start_entry)
  );

  // RECLAIM
  rfr_reclaim #(
    .JOB_SLOTS   (JOB_SLOTS),
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_reclaim (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_ack        (job_ack),
    .job_slot       (job_slot),
    .job_entry      (job_entry),
    .walker_busy    (walker_busy),
    .walker_slot    (walker_slot),
    .staged_valid   (staged_valid),
    .staged_slot    (staged_slot),
    .rcl_valid      (rcl_valid),
    .rcl            (rcl),
    .rcl_ready      (rcl_ready),
    .rcl_rvalid     (rcl_rvalid),
    .rcl_rtag       (rcl_rtag),
    .rcl_rdata      (rcl_rdata),
    .adv_valid      (adv_valid),
    .adv            (adv),
    .adv_ready      (adv_ready),
    .ret_valid      (ret_valid),
    .ret_slot       (ret_slot),
    .stat_reclaimed (stats.list_reclaimed)
  );

endmodule
