// Loss and ack ports, the ordered decision stage, kill broadcast and staged walk lists.
module rfr_events
  import rfr_pkg::*;
#(
  parameter int JOB_SLOTS   = 8,
  parameter int STAGE_DEPTH = 4,
  parameter int PEND_DEPTH  = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        init_done,

  // LOSS AND ACK PORTS
  input  logic                        loss_valid,
  output logic                        loss_ready,
  /* verilator lint_off UNUSEDSIGNAL */ // reserved event bits
  input  event_t                      loss_data,
  input  logic                        ack_valid,
  output logic                        ack_ready,
  input  event_t                      ack_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output kill_t                       kill,

  // DISPATCH
  output logic                        disp_valid,
  output walk_list_t                  disp_list,
  input  logic                        disp_ready,
  output logic [STAGE_DEPTH-1:0]      staged_valid,
  output logic [STAGE_DEPTH-1:0][9:0] staged_slot,

  // RELEASE
  input  logic                        rel_valid,
  input  release_t                    rel,
  output logic                        rel_ready,

  // RECORD AND PENDING PACKETS
  input  logic                        rec_valid,
  input  logic [9:0]                  rec_slot,
  input  pmap_entry_t                 rec_entry,
  input  logic                        rec_memo_ack,   // remembered events of the offered record
  input  logic                        rec_memo_loss,
  input  logic [$clog2(PEND_DEPTH)-1:0] rec_pend,     // pending entry of the offered record
  output logic                        rec_ready,
  output logic                        rec_done,
  input  logic                        memo_head_ack,
  input  logic                        memo_head_loss,
  output logic                        memo_valid,
  output logic                        memo_ack,
  output logic [9:0]                  memo_slot,
  output logic [3:0]                  memo_gen,
  output logic [PEND_DEPTH-1:0]       memo_mask,
  input  logic                        memo_hit,
  input  logic                        start_valid,
  input  logic [$clog2(PEND_DEPTH)-1:0] start_entry,

  // RETIRE AND RECLAIM JOBS
  input  logic                        ret_valid,
  input  logic [9:0]                  ret_slot,
  output logic                        job_valid,
  output logic                        job_ack,
  output logic [9:0]                  job_slot,
  output pmap_entry_t                 job_entry,

  // PACKET MAP
  output logic                        acc_valid,
  output logic                        acc_write,
  output logic [9:0]                  acc_slot,
  output pmap_entry_t                 acc_wdata,
  input  pmap_entry_t                 rd_entry,
  output logic [9:0]                  look_slot,
  input  slot_state_t                 look_state,
  output logic [9:0]                  st_slot,
  output logic                        st_we,
  output slot_state_t                 st_wstate,

  // STATISTICS
  output logic                        stat_loss,
  output logic                        stat_ack,
  output logic                        stat_stale,
  output logic                        stat_recorded
);

  typedef enum logic [2:0] {
    EV_LOSS    = 3'd0,
    EV_ACK     = 3'd1,
    EV_RECORD  = 3'd2,
    EV_RELEASE = 3'd3
  } event_kind_t;

  typedef struct packed {
    logic        valid;
    event_kind_t kind;
    logic        job_claim;
    logic        stage_claim;
    logic [9:0]  slot;
    logic [3:0]  gen;
    logic        killed;
    logic [PEND_DEPTH-1:0] keep;   // pending entries the event may be kept with
    pmap_entry_t entry;
  } stage_t;

  localparam int STAGE_BITS = $clog2(STAGE_DEPTH);
  localparam int JOB_BITS   = $clog2(JOB_SLOTS + 1);

  // ACK REGISTER AND KILL
  // The ack register always wins the next selection, so kill.valid is high for exactly one cycle.
  logic       ack_accept;
  logic       ack_held;
  logic [9:0] ack_slot;
  logic [3:0] ack_gen;

  assign ack_accept = ack_valid & ack_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_held <= 1'b0;
      ack_slot <= 10'd0;
      ack_gen  <= 4'd0;
    end else begin
      ack_held <= ack_accept;
      if (ack_accept) begin
        ack_slot <= ack_data.slot;
        ack_gen  <= ack_data.gen;
      end
    end
  end

  assign kill.valid = ack_held;
  assign kill.slot  = ack_slot;
  assign kill.gen   = ack_gen;

  // PACKET STARTS
  // An event may be kept only with the packets that were pending when it was accepted. Each event
  // carries a bit for every pending entry, set on acceptance and cleared when a packet starts in
  // that entry later, so the decision stage judges it as on its acceptance edge.
  logic [PEND_DEPTH-1:0] start_clear;

  assign start_clear = start_valid ? (PEND_DEPTH'(1) << start_entry) : '0;

  // LOSS QUEUE
  logic       loss_push;
  logic       loss_pop;
  logic       loss_ready_q;
  logic       loss_wptr;
  logic       loss_rptr;
  logic [1:0] loss_count;
  logic [1:0] loss_count_next;
  logic [9:0] loss_slot [2];
  logic [3:0] loss_gen  [2];
  logic [PEND_DEPTH-1:0] loss_keep [2];
  logic [1:0] loss_live;

  // The distributed reset is a flop too, so the gated ready still leaves through one gate. It
  // drops on the edge the unit enters reset instead of one edge later.
  assign loss_ready      = loss_ready_q & rst_n;
  assign loss_push       = loss_valid & loss_ready;
  assign loss_count_next = loss_count + {1'b0, loss_push} - {1'b0, loss_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_wptr    <= 1'b0;
      loss_rptr    <= 1'b0;
      loss_count   <= 2'd0;
      loss_ready_q <= 1'b0;
      loss_slot    <= '{default: '0};
      loss_gen     <= '{default: '0};
      loss_keep    <= '{default: '0};
    end else begin
      for (int i = 0; i < 2; i++) begin
        loss_keep[i] <= loss_keep[i] & ~start_clear;
      end
      if (loss_push) begin
        loss_slot[loss_wptr] <= loss_data.slot;
        loss_gen[loss_wptr]  <= loss_data.gen;
        loss_keep[loss_wptr] <= '1;
        loss_wptr            <= ~loss_wptr;
      end
      if (loss_pop) begin
        loss_rptr <= ~loss_rptr;
      end
      loss_count   <= loss_count_next;
      loss_ready_q <= init_done & (loss_count_next < 2'd2);
    end
  end

  assign loss_live[0] = (loss_count == 2'd2) | ((loss_count == 2'd1) & ~loss_rptr);
  assign loss_live[1] = (loss_count == 2'd2) | ((loss_count == 2'd1) & loss_rptr);

  // RELEASE QUEUE
  logic       rel_push;
  logic       rel_pop;
  logic       rel_wptr;
  logic       rel_rptr;
  logic [1:0] rel_count;
  logic [1:0] rel_count_next;
  release_t   rel_entry [2];
  logic [1:0] rel_live;
  logic       rel_head_live;

  assign rel_push       = rel_valid & rel_ready;
  assign rel_count_next = rel_count + {1'b0, rel_push} - {1'b0, rel_pop};
  assign rel_head_live  = (rel_count != 2'd0) & rel_live[rel_rptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_wptr  <= 1'b0;
      rel_rptr  <= 1'b0;
      rel_count <= 2'd0;
      rel_ready <= 1'b0;
      rel_entry <= '{default: '0};
      rel_live  <= 2'b00;
    end else begin
      // Undecided releases of the killed packet are dropped, so its ack finds WALK
      for (int i = 0; i < 2; i++) begin
        if (kill.valid & (kill.slot == rel_entry[i].slot) & (kill.gen == rel_entry[i].gen)) begin
          rel_live[i] <= 1'b0;
        end
      end
      if (rel_push) begin
        rel_entry[rel_wptr] <= rel;
        rel_live[rel_wptr]  <= 1'b1;
        rel_wptr            <= ~rel_wptr;
      end
      if (rel_pop) begin
        rel_rptr <= ~rel_rptr;
      end
      rel_count <= rel_count_next;
      rel_ready <= init_done & (rel_count_next < 2'd2);
    end
  end

  // CREDITS
  // Jobs and staged lists are claimed when an event enters the pipeline, so the decision never stalls.
  stage_t               p1;
  stage_t               p2;
  logic [JOB_BITS-1:0]  jobs_used;
  logic [STAGE_BITS:0]  stage_count;
  logic [JOB_BITS:0]    job_claims;
  logic [STAGE_BITS+1:0] stage_claims;
  logic                 job_room;
  logic                 stage_room;

  assign job_claims   = {1'b0, jobs_used} + {{JOB_BITS{1'b0}}, p1.job_claim} + {{JOB_BITS{1'b0}}, p2.job_claim};
  assign stage_claims = {1'b0, stage_count} + {{(STAGE_BITS+1){1'b0}}, p1.stage_claim}
                      + {{(STAGE_BITS+1){1'b0}}, p2.stage_claim};
  assign job_room     = (job_claims + {{JOB_BITS{1'b0}}, ack_ready}) < (JOB_BITS+1)'(JOB_SLOTS);
  assign stage_room   = stage_claims < (STAGE_BITS+2)'(STAGE_DEPTH);

  // RECORD CLAIMS
  // A record claims a job or a staged list only when its packet can end in RECLAIM or WALK. Besides
  // the events already remembered, only a loss or ack ahead of it in the pipeline can still be
  // remembered with it before its decision, so those two stages are compared as well.
  logic rec_at_p1;
  logic rec_at_p2;
  logic rec_ahead_ack;
  logic rec_ahead_loss;
  logic rec_job;
  logic rec_stage;
  logic rec_behind_loss;

  assign rec_at_p1      = p1.valid & (p1.slot == rec_slot) & (p1.gen == rec_entry.gen) & p1.keep[rec_pend];
  assign rec_at_p2      = p2.valid & (p2.slot == rec_slot) & (p2.gen == rec_entry.gen) & p2.keep[rec_pend];
  assign rec_ahead_ack  = (rec_at_p1 & (p1.kind == EV_ACK)) | (rec_at_p2 & (p2.kind == EV_ACK));
  assign rec_ahead_loss = (rec_at_p1 & (p1.kind == EV_LOSS)) | (rec_at_p2 & (p2.kind == EV_LOSS));
  assign rec_job        = rec_memo_ack | rec_ahead_ack;
  assign rec_stage      = rec_memo_loss | rec_ahead_loss;

  // A waiting loss that was accepted before the record's packet started must be decided first, or
  // it would find the packet recorded and walk it.
  always_comb begin
    rec_behind_loss = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (loss_live[i] & (loss_slot[i] == rec_slot) & (loss_gen[i] == rec_entry.gen) & ~loss_keep[i][rec_pend]) begin
        rec_behind_loss = 1'b1;
      end
    end
  end

  // EVENT SELECTION
  logic   sel_ack;
  logic   sel_rel;
  logic   sel_rec;
  logic   sel_loss;
  stage_t p0;

  // A dead release at the head is popped without taking the stage. The kill cycle never selects a
  // release (the ack wins), so a release killed there is never offered.
  assign sel_ack  = ack_held;
  assign sel_rel  = ~ack_held & rel_head_live & job_room;
  assign sel_rec  = ~ack_held & ~sel_rel & rec_valid & ~rec_behind_loss & (job_room | ~rec_job)
                  & (stage_room | ~rec_stage);
  assign sel_loss = ~ack_held & ~sel_rel & ~sel_rec & (loss_count != 2'd0) & stage_room;

  assign rec_ready = sel_rec;
  assign rel_pop   = sel_rel | ((rel_count != 2'd0) & ~rel_live[rel_rptr]);
  assign loss_pop  = sel_loss;

  always_comb begin
    p0             = '0;
    p0.valid       = sel_ack | sel_rel | sel_rec | sel_loss;
    p0.job_claim   = sel_ack | sel_rel | (sel_rec & rec_job);
    p0.stage_claim = sel_loss | (sel_rec & rec_stage);
    p0.entry       = rec_entry;
    p0.keep        = '1;
    if (sel_ack) begin
      p0.kind = EV_ACK;
      p0.slot = ack_slot;
      p0.gen  = ack_gen;
    end else if (sel_rel) begin
      p0.kind = EV_RELEASE;
      p0.slot = rel_entry[rel_rptr].slot;
      p0.gen  = rel_entry[rel_rptr].gen;
    end else if (sel_rec) begin
      p0.kind = EV_RECORD;
      p0.slot = rec_slot;
      p0.gen  = rec_entry.gen;
    end else begin
      p0.kind = EV_LOSS;
      p0.slot = loss_slot[loss_rptr];
      p0.gen  = loss_gen[loss_rptr];
      p0.keep = loss_keep[loss_rptr];
    end
  end

  // PACKET MAP ACCESS
  assign acc_valid = p0.valid;
  assign acc_write = sel_rec;
  assign acc_slot  = p0.slot;
  assign acc_wdata = rec_entry;

  // LOOKUP STAGES
  // The slot state is read one stage early. When the decision or a retire writes the same slot in
  // that cycle, its new state is taken instead, so every event still sees the state left by the one
  // before. The two writes never meet on one slot, because the decision writes no RECLAIM slot.
  logic        p1_hit;
  slot_state_t st_state;

  assign p1_hit    = kill.valid & (kill.slot == p1.slot) & (kill.gen == p1.gen);
  assign look_slot = p1.slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1       <= '0;
      p2       <= '0;
      st_state <= SLOT_FREE;
    end else begin
      p1        <= p0;
      p1.keep   <= p0.keep & ~start_clear;
      p2        <= p1;
      p2.killed <= p1.killed | p1_hit;
      p2.keep   <= p1.keep & ~start_clear;
      if (p1.kind != EV_RECORD) begin
        p2.entry <= rd_entry;
      end
      if (st_we & (st_slot == p1.slot)) begin
        st_state <= st_wstate;
      end else if (ret_valid & (ret_slot == p1.slot)) begin
        st_state <= SLOT_FREE;
      end else begin
        st_state <= look_state;
      end
    end
  end

  // DECISION
  // Retires bypass this stage and write RECLAIM to FREE beside it. An event decided in the cycle of
  // its slot's retire still sees RECLAIM, which orders it just before the retire. That order is
  // safe for every kind: a loss or ack on RECLAIM is stale, and it would be stale on the FREE slot
  // too, since a packet pending on the slot carries a new gen. A release on RECLAIM writes nothing.
  // A record never meets RECLAIM, because send starts a packet only on a FREE slot.
  logic p2_hit;
  logic killed;
  logic gen_match;
  logic current;
  logic stage_push;
  logic stale;

  assign p2_hit    = kill.valid & (kill.slot == p2.slot) & (kill.gen == p2.gen);
  assign killed    = p2.killed | p2_hit;
  assign gen_match = p2.entry.gen == p2.gen;
  assign current   = (st_state != SLOT_FREE) & gen_match;
  assign st_slot   = p2.slot;
  assign memo_slot = p2.slot;
  assign memo_gen  = p2.gen;
  assign memo_mask = p2.keep;
  assign memo_ack  = p2.kind == EV_ACK;
  assign job_slot  = p2.slot;
  assign job_entry = p2.entry;

  always_comb begin
    st_we      = 1'b0;
    st_wstate  = st_state;
    stage_push = 1'b0;
    job_valid  = 1'b0;
    job_ack    = 1'b0;
    memo_valid = 1'b0;
    rec_done   = 1'b0;
    stale      = 1'b0;
    if (p2.valid) begin
      case (p2.kind)
        EV_LOSS: begin
          if (~killed & (st_state == SLOT_LIVE) & gen_match) begin
            st_we      = 1'b1;
            st_wstate  = SLOT_WALK;
            stage_push = 1'b1;
          end else if (~killed & ~current) begin
            memo_valid = 1'b1;
            stale      = ~memo_hit;
          end else begin
            stale = 1'b1;
          end
        end
        EV_ACK: begin
          if (((st_state == SLOT_LIVE) | (st_state == SLOT_WALK)) & gen_match) begin
            st_we     = 1'b1;
            st_wstate = SLOT_RECLAIM;
            job_valid = 1'b1;
            job_ack   = 1'b1;
          end else if (~current) begin
            memo_valid = 1'b1;
            stale      = ~memo_hit;
          end else begin
            stale = 1'b1;
          end
        end
        EV_RELEASE: begin
          if (~killed & (st_state == SLOT_WALK) & gen_match) begin
            st_we     = 1'b1;
            st_wstate = SLOT_RECLAIM;
            job_valid = 1'b1;
          end else if (~killed & ~((st_state == SLOT_RECLAIM) & gen_match)) begin
            stale = 1'b1;
          end
        end
        default: begin  // EV_RECORD
          rec_done = 1'b1;
          st_we    = 1'b1;
          if (memo_head_ack) begin
            st_wstate = SLOT_RECLAIM;
            job_valid = 1'b1;
            job_ack   = 1'b1;
          end else if (memo_head_loss & ~killed) begin
            st_wstate  = SLOT_WALK;
            stage_push = 1'b1;
          end else begin
            st_wstate = SLOT_LIVE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_used <= '0;
    end else begin
      jobs_used <= jobs_used + JOB_BITS'(job_valid) - JOB_BITS'(ret_valid);
    end
  end

  // STAGED LISTS
  // A staged list that the kill hits is dropped in place and never offered, not even on the kill cycle.
  walk_list_t              stage_list [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0]  stage_live;
  logic [STAGE_BITS-1:0]   stage_wptr;
  logic [STAGE_BITS-1:0]   stage_rptr;
  logic                    stage_pop;
  logic                    head_hit;
  walk_list_t              stage_new;

  assign disp_list  = stage_list[stage_rptr];
  assign head_hit   = kill.valid & (kill.slot == disp_list.slot) & (kill.gen == disp_list.gen);
  assign disp_valid = stage_live[stage_rptr] & ~head_hit;
  assign stage_pop  = ((stage_count != '0) & ~stage_live[stage_rptr]) | (disp_valid & disp_ready);

  assign stage_new.slot  = p2.slot;
  assign stage_new.gen   = p2.gen;
  assign stage_new.head  = p2.entry.head;
  assign stage_new.tail  = p2.entry.tail;
  assign stage_new.count = p2.entry.count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_list  <= '{default: '0};
      stage_live  <= '0;
      stage_wptr  <= '0;
      stage_rptr  <= '0;
      stage_count <= '0;
    end else begin
      for (int i = 0; i < STAGE_DEPTH; i++) begin
        if (kill.valid & (kill.slot == stage_list[i].slot) & (kill.gen == stage_list[i].gen)) begin
          stage_live[i] <= 1'b0;
        end
      end
      if (stage_pop) begin
        stage_live[stage_rptr] <= 1'b0;
        stage_rptr             <= stage_rptr + 1'b1;
      end
      if (stage_push) begin
        stage_list[stage_wptr] <= stage_new;
        stage_live[stage_wptr] <= 1'b1;
        stage_wptr             <= stage_wptr + 1'b1;
      end
      stage_count <= stage_count + (STAGE_BITS+1)'(stage_push) - (STAGE_BITS+1)'(stage_pop);
    end
  end

  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_staged
    assign staged_valid[i] = stage_live[i];
    assign staged_slot[i]  = stage_list[i].slot;
  end

  // ACK READY
  // An accepted ack enters the pipeline without a credit check, so ready is only granted while a
  // reclaim job stays free for it, and other events leave one job free while ready is high.
  logic [JOB_BITS:0] ack_claims;
  logic              ack_ready_q;

  assign ack_ready = ack_ready_q & rst_n;

  assign ack_claims = job_claims + {{JOB_BITS{1'b0}}, p0.job_claim} + {{JOB_BITS{1'b0}}, ack_accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_ready_q <= 1'b0;
    end else begin
      ack_ready_q <= init_done & (ack_claims < (JOB_BITS+1)'(JOB_SLOTS));
    end
  end

  // STATISTICS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_loss     <= 1'b0;
      stat_ack      <= 1'b0;
      stat_stale    <= 1'b0;
      stat_recorded <= 1'b0;
    end else begin
      stat_loss     <= loss_push;
      stat_ack      <= ack_accept;
      stat_stale    <= stale;
      stat_recorded <= rec_done;
    end
  end

endmodule
