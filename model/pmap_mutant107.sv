// Event pipeline and packet map against packet map mutant 107, side by side from one reset.
//
// Mutant 107 loads the read select of the packet map on every access, writes included, in place
// of reads alone. Both copies run the unchanged rfr_events beside their own rfr_pmap, on the same
// inputs. Two parts that the mutant does not touch are cut out of both copies of the packet map:
// the four memories (proof_sram_256x32.sv) and the slot-state flops (model/proof.mk). Their
// outputs are free in every cycle and the same in both copies, which is what two copies of the
// same logic give as long as their inputs have been equal in every cycle before, and those inputs
// are asserted equal below. Every output of
// the pair is then equal in every cycle, but job_entry, which is equal whenever job_valid is up;
// the reclaim block reads job_entry only in the branch of job_valid (rfr_reclaim.sv, job
// allocation), which is all that the proof assumes of it.
module pmap_mutant107
  import rfr_pkg::*;
(
  input logic                  clk,
  input logic                  rst_in,
  input logic                  scan_en,
  input logic                  init_done,
  input logic                  init_busy,
  input logic [7:0]            init_index,
  input logic                  loss_valid,
  input event_t                loss_data,
  input logic                  ack_valid,
  input event_t                ack_data,
  input logic                  disp_ready,
  input logic                  rel_valid,
  input release_t              rel,
  input logic                  rec_valid,
  input logic [9:0]            rec_slot,
  input pmap_entry_t           rec_entry,
  input logic                  rec_memo_ack,
  input logic                  rec_memo_loss,
  input logic [2:0]            rec_pend,
  input logic                  memo_head_ack,
  input logic                  memo_head_loss,
  input logic                  memo_hit,
  input logic                  start_valid,
  input logic [2:0]            start_entry,
  input logic                  ret_valid,
  input logic [9:0]            ret_slot,
  input logic [9:0]            chk_slot
);

  localparam int JOB_SLOTS   = 8;
  localparam int STAGE_DEPTH = 4;
  localparam logic [2:0] EV_RECORD = 3'd2;

  // RESET
  // Reset is held in the first cycle, and is free after it.
  logic reset_cycle = 1'b1;
  logic rst_n;

  always_ff @(posedge clk) begin
    reset_cycle <= 1'b0;
  end

  assign rst_n = !reset_cycle && rst_in;

  // TWO COPIES
  // Outputs of each copy, named as in rfr_control.
  typedef struct packed {
    logic                        loss_ready;
    logic                        ack_ready;
    kill_t                       kill;
    logic                        disp_valid;
    walk_list_t                  disp_list;
    logic [STAGE_DEPTH-1:0]      staged_valid;
    logic [STAGE_DEPTH-1:0][9:0] staged_slot;
    logic                        rel_ready;
    logic                        rec_ready;
    logic                        rec_done;
    logic                        memo_valid;
    logic                        memo_ack;
    logic [9:0]                  memo_slot;
    logic [3:0]                  memo_gen;
    logic [7:0]                  memo_mask;
    logic                        job_valid;
    logic                        job_ack;
    logic [9:0]                  job_slot;
    logic                        stat_loss;
    logic                        stat_ack;
    logic                        stat_stale;
    logic                        stat_recorded;
    slot_state_t                 chk_state;
  } outputs_t;

  outputs_t    out_original,       out_mutant;
  pmap_entry_t job_entry_original, job_entry_mutant;

  // Wires between the event pipeline and the packet map of each copy.
  logic        acc_valid_original,  acc_valid_mutant;
  logic        acc_write_original,  acc_write_mutant;
  logic [9:0]  acc_slot_original,   acc_slot_mutant;
  pmap_entry_t acc_wdata_original,  acc_wdata_mutant;
  pmap_entry_t rd_entry_original,   rd_entry_mutant;
  logic [9:0]  look_slot_original,  look_slot_mutant;
  slot_state_t look_state_original, look_state_mutant;
  logic [9:0]  st_slot_original,    st_slot_mutant;
  logic        st_we_original,      st_we_mutant;
  slot_state_t st_wstate_original,  st_wstate_mutant;

  rfr_events #(
    .JOB_SLOTS   (JOB_SLOTS),
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_events_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .loss_valid     (loss_valid),
    .loss_ready     (out_original.loss_ready),
    .loss_data      (loss_data),
    .ack_valid      (ack_valid),
    .ack_ready      (out_original.ack_ready),
    .ack_data       (ack_data),
    .kill           (out_original.kill),
    .disp_valid     (out_original.disp_valid),
    .disp_list      (out_original.disp_list),
    .disp_ready     (disp_ready),
    .staged_valid   (out_original.staged_valid),
    .staged_slot    (out_original.staged_slot),
    .rel_valid      (rel_valid),
    .rel            (rel),
    .rel_ready      (out_original.rel_ready),
    .rec_valid      (rec_valid),
    .rec_slot       (rec_slot),
    .rec_entry      (rec_entry),
    .rec_memo_ack   (rec_memo_ack),
    .rec_memo_loss  (rec_memo_loss),
    .rec_pend       (rec_pend),
    .rec_ready      (out_original.rec_ready),
    .rec_done       (out_original.rec_done),
    .memo_head_ack  (memo_head_ack),
    .memo_head_loss (memo_head_loss),
    .memo_valid     (out_original.memo_valid),
    .memo_ack       (out_original.memo_ack),
    .memo_slot      (out_original.memo_slot),
    .memo_gen       (out_original.memo_gen),
    .memo_mask      (out_original.memo_mask),
    .memo_hit       (memo_hit),
    .start_valid    (start_valid),
    .start_entry    (start_entry),
    .ret_valid      (ret_valid),
    .ret_slot       (ret_slot),
    .job_valid      (out_original.job_valid),
    .job_ack        (out_original.job_ack),
    .job_slot       (out_original.job_slot),
    .job_entry      (job_entry_original),
    .acc_valid      (acc_valid_original),
    .acc_write      (acc_write_original),
    .acc_slot       (acc_slot_original),
    .acc_wdata      (acc_wdata_original),
    .rd_entry       (rd_entry_original),
    .look_slot      (look_slot_original),
    .look_state     (look_state_original),
    .st_slot        (st_slot_original),
    .st_we          (st_we_original),
    .st_wstate      (st_wstate_original),
    .stat_loss      (out_original.stat_loss),
    .stat_ack       (out_original.stat_ack),
    .stat_stale     (out_original.stat_stale),
    .stat_recorded  (out_original.stat_recorded)
  );

  rfr_pmap u_pmap_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .init_busy  (init_busy),
    .init_index (init_index),
    .acc_valid  (acc_valid_original),
    .acc_write  (acc_write_original),
    .acc_slot   (acc_slot_original),
    .acc_wdata  (acc_wdata_original),
    .rd_entry   (rd_entry_original),
    .look_slot  (look_slot_original),
    .look_state (look_state_original),
    .st_slot    (st_slot_original),
    .st_we      (st_we_original),
    .st_wstate  (st_wstate_original),
    .ret_valid  (ret_valid),
    .ret_slot   (ret_slot),
    .chk_slot   (chk_slot),
    .chk_state  (out_original.chk_state)
  );

  rfr_events #(
    .JOB_SLOTS   (JOB_SLOTS),
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_events_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .loss_valid     (loss_valid),
    .loss_ready     (out_mutant.loss_ready),
    .loss_data      (loss_data),
    .ack_valid      (ack_valid),
    .ack_ready      (out_mutant.ack_ready),
    .ack_data       (ack_data),
    .kill           (out_mutant.kill),
    .disp_valid     (out_mutant.disp_valid),
    .disp_list      (out_mutant.disp_list),
    .disp_ready     (disp_ready),
    .staged_valid   (out_mutant.staged_valid),
    .staged_slot    (out_mutant.staged_slot),
    .rel_valid      (rel_valid),
    .rel            (rel),
    .rel_ready      (out_mutant.rel_ready),
    .rec_valid      (rec_valid),
    .rec_slot       (rec_slot),
    .rec_entry      (rec_entry),
    .rec_memo_ack   (rec_memo_ack),
    .rec_memo_loss  (rec_memo_loss),
    .rec_pend       (rec_pend),
    .rec_ready      (out_mutant.rec_ready),
    .rec_done       (out_mutant.rec_done),
    .memo_head_ack  (memo_head_ack),
    .memo_head_loss (memo_head_loss),
    .memo_valid     (out_mutant.memo_valid),
    .memo_ack       (out_mutant.memo_ack),
    .memo_slot      (out_mutant.memo_slot),
    .memo_gen       (out_mutant.memo_gen),
    .memo_mask      (out_mutant.memo_mask),
    .memo_hit       (memo_hit),
    .start_valid    (start_valid),
    .start_entry    (start_entry),
    .ret_valid      (ret_valid),
    .ret_slot       (ret_slot),
    .job_valid      (out_mutant.job_valid),
    .job_ack        (out_mutant.job_ack),
    .job_slot       (out_mutant.job_slot),
    .job_entry      (job_entry_mutant),
    .acc_valid      (acc_valid_mutant),
    .acc_write      (acc_write_mutant),
    .acc_slot       (acc_slot_mutant),
    .acc_wdata      (acc_wdata_mutant),
    .rd_entry       (rd_entry_mutant),
    .look_slot      (look_slot_mutant),
    .look_state     (look_state_mutant),
    .st_slot        (st_slot_mutant),
    .st_we          (st_we_mutant),
    .st_wstate      (st_wstate_mutant),
    .stat_loss      (out_mutant.stat_loss),
    .stat_ack       (out_mutant.stat_ack),
    .stat_stale     (out_mutant.stat_stale),
    .stat_recorded  (out_mutant.stat_recorded)
  );

  rfr_pmap_mutant u_pmap_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .init_busy  (init_busy),
    .init_index (init_index),
    .acc_valid  (acc_valid_mutant),
    .acc_write  (acc_write_mutant),
    .acc_slot   (acc_slot_mutant),
    .acc_wdata  (acc_wdata_mutant),
    .rd_entry   (rd_entry_mutant),
    .look_slot  (look_slot_mutant),
    .look_state (look_state_mutant),
    .st_slot    (st_slot_mutant),
    .st_we      (st_we_mutant),
    .st_wstate  (st_wstate_mutant),
    .ret_valid  (ret_valid),
    .ret_slot   (ret_slot),
    .chk_slot   (chk_slot),
    .chk_state  (out_mutant.chk_state)
  );

  // MEMORIES
  // The same read data in both copies; the memories' inputs are asserted equal below.
  always_comb begin
    assume (u_pmap_mutant.g_pmap[0].u_sram.rdata == u_pmap_original.g_pmap[0].u_sram.rdata);
    assume (u_pmap_mutant.g_pmap[1].u_sram.rdata == u_pmap_original.g_pmap[1].u_sram.rdata);
    assume (u_pmap_mutant.g_pmap[2].u_sram.rdata == u_pmap_original.g_pmap[2].u_sram.rdata);
    assume (u_pmap_mutant.g_pmap[3].u_sram.rdata == u_pmap_original.g_pmap[3].u_sram.rdata);
  end

  // SLOT STATES
  // The same lookups in both copies; the writes and lookup slots are asserted equal below.
  always_comb begin
    assume (look_state_mutant == look_state_original);
    assume (out_mutant.chk_state == out_original.chk_state);
  end

  logic slot_inputs_alike;

  assign slot_inputs_alike = (st_we_mutant == st_we_original) && (st_slot_mutant == st_slot_original) &&
                             (st_wstate_mutant == st_wstate_original) &&
                             (look_slot_mutant == look_slot_original);

  logic [3:0] sram_alike;

  for (genvar m = 0; m < 4; m++) begin : g_sram
    assign sram_alike[m] =
      (u_pmap_mutant.g_pmap[m].u_sram.scan_en == u_pmap_original.g_pmap[m].u_sram.scan_en) &&
      (u_pmap_mutant.g_pmap[m].u_sram.ce      == u_pmap_original.g_pmap[m].u_sram.ce) &&
      (u_pmap_mutant.g_pmap[m].u_sram.we      == u_pmap_original.g_pmap[m].u_sram.we) &&
      (u_pmap_mutant.g_pmap[m].u_sram.addr    == u_pmap_original.g_pmap[m].u_sram.addr) &&
      (u_pmap_mutant.g_pmap[m].u_sram.wdata   == u_pmap_original.g_pmap[m].u_sram.wdata);
  end

  // STATE OF THE TWO COPIES
  // Equal in every flop but two: the read select, which is equal whenever the event in p1 is a
  // valid one other than a record (its access in the cycle before was a read, which loads the
  // select alike in both), and the entry of p2, which is equal whenever p2 is valid (it is loaded
  // from the memory only when p1 is not a record, and nothing reads it without p2.valid).
  logic p1_reads;

  assign p1_reads = u_events_original.p1.valid && (u_events_original.p1.kind != EV_RECORD);

  logic ack_alike, loss_alike, rel_alike, pipe_alike, p2_entry_alike, read_select_alike;
  logic credits_alike, stage_alike, stats_alike;

  assign ack_alike =
    (u_events_mutant.ack_held    == u_events_original.ack_held) &&
    (u_events_mutant.ack_slot    == u_events_original.ack_slot) &&
    (u_events_mutant.ack_gen     == u_events_original.ack_gen) &&
    (u_events_mutant.ack_ready_q == u_events_original.ack_ready_q);
  assign loss_alike =
    (u_events_mutant.loss_wptr    == u_events_original.loss_wptr) &&
    (u_events_mutant.loss_rptr    == u_events_original.loss_rptr) &&
    (u_events_mutant.loss_count   == u_events_original.loss_count) &&
    (u_events_mutant.loss_ready_q == u_events_original.loss_ready_q) &&
    (u_events_mutant.loss_slot[0] == u_events_original.loss_slot[0]) &&
    (u_events_mutant.loss_slot[1] == u_events_original.loss_slot[1]) &&
    (u_events_mutant.loss_gen[0]  == u_events_original.loss_gen[0]) &&
    (u_events_mutant.loss_gen[1]  == u_events_original.loss_gen[1]) &&
    (u_events_mutant.loss_keep[0] == u_events_original.loss_keep[0]) &&
    (u_events_mutant.loss_keep[1] == u_events_original.loss_keep[1]);
  assign rel_alike =
    (u_events_mutant.rel_wptr     == u_events_original.rel_wptr) &&
    (u_events_mutant.rel_rptr     == u_events_original.rel_rptr) &&
    (u_events_mutant.rel_count    == u_events_original.rel_count) &&
    (u_events_mutant.rel_ready    == u_events_original.rel_ready) &&
    (u_events_mutant.rel_live     == u_events_original.rel_live) &&
    (u_events_mutant.rel_entry[0] == u_events_original.rel_entry[0]) &&
    (u_events_mutant.rel_entry[1] == u_events_original.rel_entry[1]);
  assign pipe_alike =
    (u_events_mutant.p1          == u_events_original.p1) &&
    (u_events_mutant.p2[60:32]   == u_events_original.p2[60:32]) &&
    (u_events_mutant.st_state    == u_events_original.st_state);
  assign p2_entry_alike = !u_events_original.p2.valid ||
                          (u_events_mutant.p2.entry == u_events_original.p2.entry);
  assign read_select_alike = !p1_reads ||
                             (u_pmap_mutant.read_macro == u_pmap_original.read_macro);
  assign credits_alike = (u_events_mutant.jobs_used == u_events_original.jobs_used);
  assign stage_alike =
    (u_events_mutant.stage_live    == u_events_original.stage_live) &&
    (u_events_mutant.stage_wptr    == u_events_original.stage_wptr) &&
    (u_events_mutant.stage_rptr    == u_events_original.stage_rptr) &&
    (u_events_mutant.stage_count   == u_events_original.stage_count) &&
    (u_events_mutant.stage_list[0] == u_events_original.stage_list[0]) &&
    (u_events_mutant.stage_list[1] == u_events_original.stage_list[1]) &&
    (u_events_mutant.stage_list[2] == u_events_original.stage_list[2]) &&
    (u_events_mutant.stage_list[3] == u_events_original.stage_list[3]);
  assign stats_alike =
    (u_events_mutant.stat_loss     == u_events_original.stat_loss) &&
    (u_events_mutant.stat_ack      == u_events_original.stat_ack) &&
    (u_events_mutant.stat_stale    == u_events_original.stat_stale) &&
    (u_events_mutant.stat_recorded == u_events_original.stat_recorded);

  // POWER-UP
  // Both copies start from the same flop contents.
  always_comb begin
    if (reset_cycle) begin
      assume (ack_alike && loss_alike && rel_alike && pipe_alike && p2_entry_alike &&
              read_select_alike && credits_alike && stage_alike && stats_alike);
    end
  end

  // EQUAL OUTPUTS AND MEMORY INPUTS
  always_comb begin
    if (!reset_cycle) begin
      outputs_equal:   assert (out_mutant == out_original);
      job_entry_equal: assert (!out_original.job_valid || job_entry_mutant == job_entry_original);
      sram_equal:      assert (sram_alike == 4'hf);
      slot_inputs_equal: assert (slot_inputs_alike);
    end
  end

  // INDUCTION INVARIANTS
  always_comb begin
    if (!reset_cycle) begin
      ack_equal:         assert (ack_alike);
      loss_equal:        assert (loss_alike);
      rel_equal:         assert (rel_alike);
      pipe_equal:        assert (pipe_alike);
      p2_entry_equal:    assert (p2_entry_alike);
      read_select_equal: assert (read_select_alike);
      credits_equal:     assert (credits_alike);
      stage_equal:       assert (stage_alike);
      stats_equal:       assert (stats_alike);
    end
  end

  // REACHED CASES
  // The proof is not vacuous: the copies' read selects do come apart after a record's write, and
  // a reclaim job is still decided after that.
  logic parted;

  always_ff @(posedge clk) begin
    if (u_pmap_mutant.read_macro != u_pmap_original.read_macro) begin
      parted <= 1'b1;
    end
  end

  initial parted = 1'b0;

  always_comb begin
    if (!reset_cycle) begin
      select_parts: cover (u_pmap_mutant.read_macro != u_pmap_original.read_macro);
      job_after:    cover (parted && out_original.job_valid);
    end
  end

endmodule
