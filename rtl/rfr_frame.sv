// Frame path from the walker queues through dedup to the requeue port.
module rfr_frame
  import rfr_pkg::*;
#(
  parameter int NUM_WALKERS = 7
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // WALKER QUEUES
  input  logic [MAX_WALKERS-1:0]        wq_valid,
  input  walk_frame_t [MAX_WALKERS-1:0] wq_frame,
  output logic [MAX_WALKERS-1:0]        wq_pop,

  // KILL AND ACK PORT
  input  kill_t                         kill,
  input  logic                          ack_valid,
  input  logic                          ack_ready,
  input  logic [31:0]                   ack_data,

  // REQUEUE PORT AND RELEASE
  output logic                          rq_valid,
  input  logic                          rq_ready,
  output logic [127:0]                  rq_data,
  output logic                          rel_valid,
  output release_t                      rel,
  input  logic                          rel_ready,

  // STREAM TABLE OPERATIONS
  input  logic                          adv_valid,
  input  ack_advance_t                  adv,
  output logic                          adv_ready,
  input  logic                          fc_valid,
  input  fc_record_t                    fc,
  output logic                          fc_ready,
  input  logic                          stab_cmd_valid,
  input  stab_cmd_t                     stab_cmd,
  output logic                          stab_cmd_ready,
  output logic                          stab_rsp_valid,
  output stab_row_t                     stab_rsp,

  input  logic                          init_busy,
  input  logic [7:0]                    init_index,

  output frame_stats_t                  stats
);

  // MERGE
  logic        credit;
  logic        m_valid;
  walk_frame_t m_frame;
  logic        m_lookup;
  logic        cmd_hold;

  rfr_merge #(.NUM_WALKERS(NUM_WALKERS)) u_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wq_valid  (wq_valid),
    .wq_frame  (wq_frame),
    .wq_pop    (wq_pop),
    .kill      (kill),
    .credit    (credit),
    .init_busy (init_busy),
    .hold      (cmd_hold),
    .m_valid   (m_valid),
    .m_frame   (m_frame),
    .m_lookup  (m_lookup)
  );

  // STREAM TABLE
  logic [61:0] lookup_ack_off;
  logic [61:0] lookup_fc_value;
  logic        side_table_full;

  rfr_stab u_stab (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_valid    (m_lookup),
    .lookup_handle   (m_frame.desc.handle),
    .lookup_ack_off  (lookup_ack_off),
    .lookup_fc_value (lookup_fc_value),
    .adv_valid       (adv_valid),
    .adv             (adv),
    .adv_ready       (adv_ready),
    .fc_valid        (fc_valid),
    .fc              (fc),
    .fc_ready        (fc_ready),
    .stab_cmd_valid  (stab_cmd_valid),
    .stab_cmd        (stab_cmd),
    .stab_cmd_ready  (stab_cmd_ready),
    .stab_rsp_valid  (stab_rsp_valid),
    .stab_rsp        (stab_rsp),
    .cmd_hold        (cmd_hold),
    .init_busy       (init_busy),
    .init_index      (init_index),
    .side_table_full (side_table_full)
  );

  // DEDUP
  logic       enq_valid;
  desc_t      enq_desc;
  logic [9:0] enq_slot;
  logic [3:0] enq_gen;
  logic       enq_last;
  logic       enq_marker;
  logic [1:0] busy_count;
  logic       frame_dropped;
  logic       frame_clipped;
  logic [2:0] dedup_kills;

  rfr_dedup u_dedup (
    .clk             (clk),
    .rst_n           (rst_n),
    .m_valid         (m_valid),
    .m_frame         (m_frame),
    .kill            (kill),
    .lookup_ack_off  (lookup_ack_off),
    .lookup_fc_value (lookup_fc_value),
    .enq_valid       (enq_valid),
    .enq_desc        (enq_desc),
    .enq_slot        (enq_slot),
    .enq_gen         (enq_gen),
    .enq_last        (enq_last),
    .enq_marker      (enq_marker),
    .busy_count      (busy_count),
    .frame_dropped   (frame_dropped),
    .frame_clipped   (frame_clipped),
    .kill_count      (dedup_kills)
  );

  // REQUEUE
  logic [2:0] pipe_count;
  logic       frame_requeued;
  logic [3:0] requeue_kills;

  assign pipe_count = 3'(m_valid) + 3'(busy_count);

  rfr_requeue u_requeue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enq_valid      (enq_valid),
    .enq_desc       (enq_desc),
    .enq_slot       (enq_slot),
    .enq_gen        (enq_gen),
    .enq_last       (enq_last),
    .enq_marker     (enq_marker),
    .pipe_count     (pipe_count),
    .credit         (credit),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_data       (ack_data),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_data        (rq_data),
    .rel_valid      (rel_valid),
    .rel            (rel),
    .rel_ready      (rel_ready),
    .frame_requeued (frame_requeued),
    .kill_count     (requeue_kills)
  );

  // STATISTICS
  // One kill can remove several frames in one cycle, so they are counted out one pulse per cycle.
  logic [5:0] kills_waiting;
  logic [6:0] kills_sum;
  logic [5:0] kills_next;

  assign kills_sum  = 7'(kills_waiting) + 7'(dedup_kills) + 7'(requeue_kills) - 7'(kills_waiting != '0);
  assign kills_next = kills_sum[6] ? '1 : kills_sum[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats         <= '0;
      kills_waiting <= '0;
    end else begin
      kills_waiting         <= kills_next;
      stats.frame_requeued  <= frame_requeued;
      stats.frame_dropped   <= frame_dropped;
      stats.frame_clipped   <= frame_clipped;
      stats.frame_killed    <= kills_waiting != '0;
      stats.side_table_full <= side_table_full;
    end
  end

endmodule
