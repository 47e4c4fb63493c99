`timescale 1ns/1ps

// Reaches inside the design, so it is bound into our own bench builds only and never listed with the
// sign-off bench files. The bench passes without it.
module rfr_probe;
  import rfr_pkg::*;

  localparam int WALKERS = 7;
  localparam int HISTORY = 8;

  // CAUSES OF A CYCLE WITHOUT A REQUEUE TRANSFER
  typedef enum logic [3:0] {
    CAUSE_RQ_READY,
    CAUSE_KILLED,
    CAUSE_RELEASE_WAIT,
    CAUSE_DEDUP_DROP,
    CAUSE_CREDIT,
    CAUSE_BANK_RESERVED,
    CAUSE_BANK_WALKER,
    CAUSE_BANK_REFUSED,
    CAUSE_DISPATCH,
    CAUSE_DECISION_BUSY,
    CAUSE_DECISION_PIPE,
    CAUSE_NO_LOSS,
    CAUSE_HOP,
    CAUSE_OTHER
  } cause_t;

  localparam int CAUSES = 14;

  function automatic string cause_name(int cause);
    case (cause)
      CAUSE_RQ_READY:      return "requeue_port_not_ready";
      CAUSE_KILLED:        return "frame_killed";
      CAUSE_RELEASE_WAIT:  return "requeue_release_wait";
      CAUSE_DEDUP_DROP:    return "dedup_drop";
      CAUSE_CREDIT:        return "merge_no_credit";
      CAUSE_BANK_RESERVED: return "walker_bank_reserved";
      CAUSE_BANK_WALKER:   return "walker_bank_other_walker";
      CAUSE_BANK_REFUSED:  return "walker_read_refused";
      CAUSE_DISPATCH:      return "walker_dispatch";
      CAUSE_DECISION_BUSY: return "decision_stage_busy";
      CAUSE_DECISION_PIPE: return "decision_pipeline";
      CAUSE_NO_LOSS:       return "no_loss_waiting";
      CAUSE_HOP:           return "walker_hop_in_flight";
      default:             return "other";
    endcase
  endfunction

  // DESIGN SIGNALS
  wire clk = violane_rfr_tb.clk;

  wire                    rq_valid     = violane_rfr_tb.rq_valid;
  wire                    rq_ready     = violane_rfr_tb.rq_ready;
  wire                    loss_valid   = violane_rfr_tb.loss_valid;
  wire                    port_valid   = violane_rfr_tb.dut.u_frame.u_requeue.port_valid;
  wire                    port_kill    = violane_rfr_tb.dut.u_frame.u_requeue.port_kill;
  wire                    head_busy    = violane_rfr_tb.dut.u_frame.u_requeue.head_busy;
  wire                    head_live    = violane_rfr_tb.dut.u_frame.u_requeue.head_live;
  wire                    marker_take  = violane_rfr_tb.dut.u_frame.u_requeue.marker_release;
  wire                    d_valid      = violane_rfr_tb.dut.u_frame.u_dedup.d_valid;
  wire                    d_live       = violane_rfr_tb.dut.u_frame.u_dedup.d_live;
  wire                    d_drop       = violane_rfr_tb.dut.u_frame.u_dedup.d_drop;
  wire                    m_valid      = violane_rfr_tb.dut.u_frame.u_merge.m_valid;
  wire                    merge_found  = violane_rfr_tb.dut.u_frame.u_merge.found;
  wire                    merge_credit = violane_rfr_tb.dut.u_frame.u_merge.credit;
  wire [MAX_WALKERS-1:0]  queue_valid  = violane_rfr_tb.dut.u_walk.wq_valid;
  wire [MAX_WALKERS-1:0]  walker_on    = violane_rfr_tb.dut.u_walk.walker_enable;
  wire [MAX_WALKERS-1:0]  walker_busy  = violane_rfr_tb.dut.u_walk.walker_busy;
  wire [WALKERS-1:0]      request      = violane_rfr_tb.dut.u_walk.request_valid;
  wire [WALKERS-1:0][2:0] request_bank = violane_rfr_tb.dut.u_walk.request_bank;
  wire [WALKERS-1:0]      grant        = violane_rfr_tb.dut.u_walk.grant;
  wire [WALKERS-1:0]      returned     = violane_rfr_tb.dut.u_walk.return_valid;
  wire [WALKERS-1:0]      retried      = violane_rfr_tb.dut.u_walk.return_retry;
  wire [NUM_BANKS-1:0]    reserve      = violane_rfr_tb.dut.u_walk.bank_reserve;
  wire                    disp_valid   = violane_rfr_tb.dut.u_ctrl.u_events.disp_valid;
  wire [1:0]              loss_count   = violane_rfr_tb.dut.u_ctrl.u_events.loss_count;
  wire                    sel_ack      = violane_rfr_tb.dut.u_ctrl.u_events.sel_ack;
  wire                    sel_rel      = violane_rfr_tb.dut.u_ctrl.u_events.sel_rel;
  wire                    sel_rec      = violane_rfr_tb.dut.u_ctrl.u_events.sel_rec;
  wire                    sel_loss     = violane_rfr_tb.dut.u_ctrl.u_events.sel_loss;
  wire                    stage_room   = violane_rfr_tb.dut.u_ctrl.u_events.stage_room;
  wire                    memo_valid   = violane_rfr_tb.dut.u_ctrl.u_events.memo_valid;
  wire                    memo_ack     = violane_rfr_tb.dut.u_ctrl.u_events.memo_ack;
  wire                    job_room     = violane_rfr_tb.dut.u_ctrl.u_events.job_room;
  wire                    ack_held     = violane_rfr_tb.dut.u_ctrl.u_events.ack_held;
  wire [1:0]              event_rels   = violane_rfr_tb.dut.u_ctrl.u_events.rel_count;
  wire [2:0]              requeue_rels = violane_rfr_tb.dut.u_frame.u_requeue.rel_count;
  wire [3:0]              jobs_used    = violane_rfr_tb.dut.u_ctrl.u_events.jobs_used;
  wire [7:0]              job_live     = violane_rfr_tb.dut.u_ctrl.u_reclaim.job_live;
  wire [7:0]              job_is_ack   = violane_rfr_tb.dut.u_ctrl.u_reclaim.job_is_ack;
  wire [7:0][1:0]         job_phase    = violane_rfr_tb.dut.u_ctrl.u_reclaim.job_phase;

  logic [WALKERS-1:0] outstanding;
  logic [WALKERS-1:0] tail_valid;

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    assign outstanding[w] = violane_rfr_tb.dut.u_walk.g_walker[w].u_walker.outstanding;
    assign tail_valid[w]  = violane_rfr_tb.dut.u_walk.g_walker[w].u_walker.entry_valid[1];
  end

  logic [NUM_BANKS-1:0] slot_free;      // the reservation of two cycles before frees this slot
  logic [NUM_BANKS-1:0] walk_issue;
  logic [NUM_BANKS-1:0] write_issue;
  logic [NUM_BANKS-1:0] prefetch_issue;
  logic [NUM_BANKS-1:0] reclaim_issue;
  logic [NUM_BANKS-1:0] write_waiting;
  logic [NUM_BANKS-1:0] reclaim_want;
  logic [NUM_BANKS-1:0] other_want;
  logic [NUM_BANKS-1:0] reclaim_next;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    assign slot_free[b]      = violane_rfr_tb.dut.u_walk.g_bank[b].u_bank.reserve_delayed;
    assign walk_issue[b]     = violane_rfr_tb.dut.u_walk.g_bank[b].u_bank.walk_issue;
    assign write_issue[b]    = violane_rfr_tb.dut.u_walk.g_bank[b].u_bank.write_issue;
    assign prefetch_issue[b] = violane_rfr_tb.dut.u_walk.g_bank[b].u_bank.prefetch_issue;
    assign reclaim_issue[b]  = violane_rfr_tb.dut.u_walk.g_bank[b].u_bank.rcl_issue;
    assign write_waiting[b]  = violane_rfr_tb.dut.u_walk.g_bank[b].u_bank.write_valid;
    assign reclaim_want[b]   = violane_rfr_tb.dut.u_walk.g_bank[b].u_bank.rcl_want;
    assign other_want[b]     = violane_rfr_tb.dut.u_walk.g_bank[b].u_bank.other_want;
    assign reclaim_next[b]   = violane_rfr_tb.dut.u_walk.g_bank[b].u_bank.rcl_read_next_slot;
  end

  // CYCLE HISTORY
  typedef struct packed {
    logic   transfer;
    logic   port_valid;
    logic   port_kill;
    logic   rq_ready;
    logic   head_busy;
    logic   head_live;
    logic   marker_take;
    logic   d_valid;
    logic   d_live;
    logic   d_drop;
    logic   m_valid;
    logic   found;
    logic   credit;
    logic   any_head;
    logic   job_room;
    logic   ack_held;
    logic [1:0] event_rels;
    logic [2:0] requeue_rels;
    logic [3:0] jobs_used;
    logic [3:0] acks_reading;      // reclaim jobs of acks waiting for or reading their list
    logic [3:0] releases_waiting;  // reclaim jobs of releases before their splice is taken
    cause_t walker_cause;
  } snapshot_t;

  snapshot_t          history [HISTORY];
  logic [WALKERS-1:0] in_retry;
  logic [2:0]         loss_selected;  // a loss entered the event pipeline in one of the last cycles

  // The walker side of a merge bubble, in this order: a walker waiting for its bank, a walker whose
  // read was refused, an idle walker and the reason it has no list, then walkers all between hops.
  function automatic cause_t walker_cause();
    logic [WALKERS-1:0] waiting;
    logic [WALKERS-1:0] on_reserved;
    logic [WALKERS-1:0] idle;
    waiting = walker_busy[WALKERS-1:0] & request & ~grant;
    for (int w = 0; w < WALKERS; w++) on_reserved[w] = reserve[request_bank[w]];
    idle = walker_on[WALKERS-1:0] & ~walker_busy[WALKERS-1:0];
    if ((waiting & on_reserved) != '0) return CAUSE_BANK_RESERVED;
    if (waiting != '0) return CAUSE_BANK_WALKER;
    if ((walker_busy[WALKERS-1:0] & in_retry) != '0) return CAUSE_BANK_REFUSED;
    if (idle != '0) begin
      if (disp_valid) return CAUSE_DISPATCH;
      if (loss_selected != '0) return CAUSE_DECISION_PIPE;
      if (loss_count != '0 || loss_valid === 1'b1) return CAUSE_DECISION_BUSY;
      return CAUSE_NO_LOSS;
    end
    if ((walker_busy[WALKERS-1:0] & outstanding) != '0) return CAUSE_HOP;
    return CAUSE_OTHER;
  endfunction

  // A cycle without a transfer is traced back through the fixed stages: the port register, the
  // queue head a cycle before, dedup stage D two cycles before, the merge register five cycles before
  // and the merge choice six cycles before, where the walkers are asked.
  function automatic cause_t bubble_cause();
    if (history[0].port_valid && history[0].port_kill) return CAUSE_KILLED;
    if (history[0].port_valid) return CAUSE_RQ_READY;
    if (history[1].head_busy) begin
      if (!history[1].head_live) return CAUSE_KILLED;
      if (history[1].marker_take) return CAUSE_DEDUP_DROP;
      return CAUSE_RELEASE_WAIT;
    end
    if (history[2].d_valid) begin
      if (!history[2].d_live) return CAUSE_KILLED;
      if (history[2].d_drop) return CAUSE_DEDUP_DROP;
      return CAUSE_OTHER;
    end
    if (history[5].m_valid) return CAUSE_KILLED;
    if (history[6].found && !history[6].credit) return CAUSE_CREDIT;
    if (history[6].found) return CAUSE_OTHER;
    if (history[6].any_head) return CAUSE_KILLED;
    return history[6].walker_cause;
  endfunction

  // WINDOWS
  // 0 is the sustained window and 1 the send-fed window of the workload run.
  localparam int WINDOWS = 2;

  bit     window_open   [WINDOWS];
  longint window_cycles [WINDOWS];
  longint window_beats  [WINDOWS];
  longint causes        [WINDOWS][CAUSES];
  longint reserved      [WINDOWS][NUM_BANKS];  // slots freed by a reservation
  longint reserved_used [WINDOWS][NUM_BANKS];
  longint reserved_for  [WINDOWS][NUM_BANKS][3];  // reclaim, send write, prefetch
  longint walks         [WINDOWS][NUM_BANKS];
  longint decisions     [WINDOWS][5];             // ack, release, record, loss, none
  longint loss_behind   [WINDOWS];                // cycles a loss waited while the stage took another event
  longint kept_losses   [WINDOWS];
  logic [NUM_BANKS-1:0][1:0] reason_q;            // why each bank asked for a reservation
  logic [NUM_BANKS-1:0][1:0] reason_qq;

  function automatic string window_name(int index);
    return index == 0 ? "sustained" : "send_fed";
  endfunction

  task automatic report(int index);
    longint total;
    longint bubbles;
    bubbles = window_cycles[index] - window_beats[index];
    total   = 0;
    $display("ACCOUNT %s cycles %0d", window_name(index), window_cycles[index]);
    $display("ACCOUNT %s requeue_beats %0d", window_name(index), window_beats[index]);
    $display("ACCOUNT %s cycles_without_beat %0d", window_name(index), bubbles);
    for (int c = 0; c < CAUSES; c++) begin
      if (causes[index][c] != 0) $display("ACCOUNT %s %s %0d", window_name(index), cause_name(c), causes[index][c]);
      total += causes[index][c];
    end
    if (total != bubbles) begin
      $display("BENCH FAIL probe: %s causes add up to %0d of %0d cycles without a beat", window_name(index), total, bubbles);
      violane_rfr_tb.errors++;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      $display("BANK %s %0d walk_reads %0d reserved_slots %0d used %0d for_reclaim %0d for_write %0d for_prefetch %0d",
               window_name(index), b, walks[index][b], reserved[index][b], reserved_used[index][b],
               reserved_for[index][b][0], reserved_for[index][b][1], reserved_for[index][b][2]);
    end
    $display("DECISION %s ack %0d release %0d record %0d loss %0d idle %0d loss_waiting_behind %0d kept_losses %0d",
             window_name(index), decisions[index][0], decisions[index][1], decisions[index][2], decisions[index][3],
             decisions[index][4], loss_behind[index], kept_losses[index]);
  endtask

  initial begin
    for (int i = 0; i < WINDOWS; i++) begin
      window_open[i]   = 1'b0;
      window_cycles[i] = 0;
      window_beats[i]  = 0;
      loss_behind[i]   = 0;
      kept_losses[i]   = 0;
      for (int c = 0; c < CAUSES; c++) causes[i][c] = 0;
      for (int d = 0; d < 5; d++) decisions[i][d] = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        reserved[i][b]      = 0;
        reserved_used[i][b] = 0;
        walks[i][b]         = 0;
        for (int k = 0; k < 3; k++) reserved_for[i][b][k] = 0;
      end
    end
    in_retry      = '0;
    loss_selected = '0;
    reason_q      = '0;
    reason_qq     = '0;
  end

  // SAMPLING
  always @(posedge clk) begin
    snapshot_t now;
    bit        on [WINDOWS];

    now.transfer     = rq_valid === 1'b1 && rq_ready === 1'b1;
    now.port_valid   = port_valid;
    now.port_kill    = port_kill;
    now.rq_ready     = rq_ready;
    now.head_busy    = head_busy;
    now.head_live    = head_live;
    now.marker_take  = marker_take;
    now.d_valid      = d_valid;
    now.d_live       = d_live;
    now.d_drop       = d_drop;
    now.m_valid      = m_valid;
    now.found        = merge_found;
    now.credit       = merge_credit;
    now.any_head     = queue_valid[WALKERS-1:0] != '0;
    now.job_room     = job_room;
    now.ack_held     = ack_held;
    now.event_rels   = event_rels;
    now.requeue_rels = requeue_rels;
    now.jobs_used    = jobs_used;
    now.acks_reading = 0;
    now.releases_waiting = 0;
    for (int j = 0; j < 8; j++) begin
      if (job_live[j] && job_is_ack[j] && job_phase[j] <= 2'd1) now.acks_reading++;
      if (job_live[j] && !job_is_ack[j] && job_phase[j] <= 2'd2) now.releases_waiting++;
    end
    now.walker_cause = walker_cause();
    for (int k = HISTORY - 1; k > 0; k--) history[k] = history[k - 1];
    history[0] = now;

    on[0] = violane_rfr_tb.sustained_on;
    on[1] = violane_rfr_tb.window_on;
    for (int i = 0; i < WINDOWS; i++) begin
      if (on[i]) begin
        window_cycles[i]++;
        if (now.transfer) begin
          window_beats[i]++;
        end else begin
          automatic cause_t cause = bubble_cause();
          causes[i][cause]++;
          if (cause == CAUSE_RELEASE_WAIT) begin
            $display("RELEASE_WAIT %s cycle %0d requeue_releases %0d event_releases %0d job_room %0d jobs_used %0d acks_reading %0d releases_waiting %0d",
                     window_name(i), violane_rfr_tb.cycle, history[1].requeue_rels, history[1].event_rels,
                     history[1].job_room, history[1].jobs_used, history[1].acks_reading,
                     history[1].releases_waiting);
          end
        end
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (walk_issue[b]) walks[i][b]++;
          if (slot_free[b]) begin
            reserved[i][b]++;
            reserved_for[i][b][reason_qq[b]]++;
            if (write_issue[b] || prefetch_issue[b] || reclaim_issue[b]) reserved_used[i][b]++;
          end
        end
        if (sel_ack) decisions[i][0]++;
        else if (sel_rel) decisions[i][1]++;
        else if (sel_rec) decisions[i][2]++;
        else if (sel_loss) decisions[i][3]++;
        else decisions[i][4]++;
        if (loss_count != '0 && stage_room && !sel_loss) loss_behind[i]++;
        if (memo_valid && !memo_ack) kept_losses[i]++;
      end
      if (window_open[i] && !on[i]) begin
        report(i);
        if (i == 0 && kept_losses[i] != 0) begin
          $display("BENCH FAIL probe: %0d losses of the sustained window found no recorded packet", kept_losses[i]);
          violane_rfr_tb.errors++;
        end
      end
      window_open[i] = on[i];
    end

    // A request for a reservation frees the bank slot two edges later.
    reason_qq <= reason_q;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (reclaim_want[b]) reason_q[b] <= 2'd0;
      else if (write_waiting[b]) reason_q[b] <= 2'd1;
      else reason_q[b] <= 2'd2;
    end

    for (int w = 0; w < WALKERS; w++) begin
      if (returned[w]) in_retry[w] <= retried[w];
      else if (!walker_busy[w]) in_retry[w] <= 1'b0;
    end
    loss_selected <= {loss_selected[1:0], sel_loss};
  end

  // WALKER TAIL
  // A hop is asked for only while the walker queue will keep its tail entry free, and nothing but the
  // hop's own return can fill the tail, so every return, retry or frame, finds the tail empty.
  always @(posedge clk) begin
    for (int w = 0; w < WALKERS; w++) begin
      if (returned[w] && tail_valid[w]) begin
        $display("BENCH FAIL probe cycle %0d: walker %0d got a return with its queue tail full", violane_rfr_tb.cycle, w);
        violane_rfr_tb.errors++;
      end
    end
  end

  // CASE PREMISES
  // Two directed cases rest on conditions inside the design that the ports do not show: the walkers
  // of bank_walks_and_sends must read the chosen bank, and the open of open_after_retire must find
  // the row's advance still queued.
  wire                     open_c     = violane_rfr_tb.dut.u_frame.u_stab.open_c;
  wire [3:0]               advq_live  = violane_rfr_tb.dut.u_frame.u_stab.advq_live;
  wire [1:0]               advq_rd    = violane_rfr_tb.dut.u_frame.u_stab.advq_rd;
  wire [2:0]               advq_count = violane_rfr_tb.dut.u_frame.u_stab.advq_count;
  ack_advance_t [3:0]      advq_op;
  stab_cmd_t               cmd_q;

  assign advq_op = violane_rfr_tb.dut.u_frame.u_stab.advq_op;
  assign cmd_q   = violane_rfr_tb.dut.u_frame.u_stab.cmd_q;

  int     target_last   = -1;
  longint target_walks  = 0;
  longint other_walks   = 0;
  longint target_writes = 0;
  bit     open_last     = 1'b0;
  longint open_dropped  = 0;
  logic [3:0] open_entries = '0;  // queue entries whose advance an open dropped

  always @(posedge clk) begin
    int target;
    target = violane_rfr_tb.walk_target_bank;
    if (target >= 0) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (walk_issue[b] && b == target) target_walks++;
        if (walk_issue[b] && b != target) other_walks++;
      end
      if (write_issue[target]) target_writes++;
    end
    if (target_last >= 0 && target != target_last) begin
      $display("PROBE bank_walks_and_sends bank %0d: %0d walker reads in the bank, %0d in others, %0d send writes in the bank",
               target_last, target_walks, other_walks, target_writes);
      if (target_walks < 9 * other_walks || target_writes == 0) begin
        $display("BENCH FAIL probe: the walkers of bank_walks_and_sends did not read bank %0d alone", target_last);
        violane_rfr_tb.errors++;
      end
      target_walks  = 0;
      other_walks   = 0;
      target_writes = 0;
    end
    target_last = target;

    if (violane_rfr_tb.open_case_on && open_c) begin
      for (int k = 0; k < 4; k++) begin
        automatic logic [1:0] index = advq_rd + 2'(k);
        if (k < int'(advq_count) && advq_live[index] && advq_op[index].handle == cmd_q.handle) begin
          open_dropped++;
          open_entries[index] = 1'b1;
        end
      end
    end
    if (open_last && !violane_rfr_tb.open_case_on) begin
      $display("PROBE open_after_retire: the open dropped %0d queued advances of its row, queue entries dropped so far %b",
               open_dropped, open_entries);
      if (open_dropped == 0) begin
        $display("BENCH FAIL probe: the open of open_after_retire found no advance of its row in the queue");
        violane_rfr_tb.errors++;
      end
      open_dropped = 0;
    end
    open_last = violane_rfr_tb.open_case_on;
  end

  // STAB_CMD WAIT
  // Core cycles from the stream table taking a command to its response, bounded by 8 in release 1.1
  // whatever the traffic. A core reset abandons the command.
  localparam int STAB_CORE_BOUND = 8;

  wire stab_cmd_valid = violane_rfr_tb.dut.stab_cmd_valid;
  wire stab_cmd_ready = violane_rfr_tb.dut.stab_cmd_ready;
  wire stab_rsp_valid = violane_rfr_tb.dut.stab_rsp_valid;
  wire lookup_valid   = violane_rfr_tb.dut.u_frame.u_stab.lookup_valid;
  wire stab_rst_n     = violane_rfr_tb.dut.u_frame.u_stab.rst_n;

  longint stab_taken     = -1;
  longint stab_core_max  = 0;
  longint stab_core_seen = 0;
  longint lookup_window  = 0;  // cycles of the stab_cmd_bound case
  longint lookup_cycles  = 0;  // of them with a lookup
  longint lookup_run     = 0;
  longint lookup_run_max = 0;
  bit     lookup_last    = 1'b0;

  // The core reset of core_reset_store is meant to find its command in the stream table.
  bit reset_last = 1'b1;

  always @(posedge clk) begin
    if (reset_last && stab_rst_n !== 1'b1 && violane_rfr_tb.reset_case_on) begin
      if (stab_taken >= 0) begin
        $display("PROBE core_reset_store: the core reset reached the stream table with a command waiting");
      end else begin
        $display("BENCH FAIL probe: the core reset of core_reset_store found no command in the stream table");
        violane_rfr_tb.errors++;
      end
    end
    reset_last = stab_rst_n === 1'b1;
    if (stab_rst_n !== 1'b1) begin
      stab_taken = -1;
    end else begin
      if (stab_rsp_valid === 1'b1 && stab_taken >= 0) begin
        automatic longint waited = violane_rfr_tb.cycle - stab_taken;
        stab_core_seen++;
        if (waited > stab_core_max) begin
          stab_core_max = waited;
          $display("PROBE stab_cmd_core_wait_max %0d at cycle %0d, command %0d", waited, violane_rfr_tb.cycle, stab_core_seen);
        end
        if (waited > STAB_CORE_BOUND) begin
          $display("BENCH FAIL probe cycle %0d: STAB_CMD answered %0d core cycles after the stream table took it, bound %0d",
                   violane_rfr_tb.cycle, waited, STAB_CORE_BOUND);
          violane_rfr_tb.errors++;
        end
        stab_taken = -1;
      end
      if (stab_cmd_valid === 1'b1 && stab_cmd_ready === 1'b1) stab_taken = violane_rfr_tb.cycle;
    end

    if (violane_rfr_tb.lookup_case_on) begin
      lookup_window++;
      if (lookup_valid === 1'b1) begin
        lookup_cycles++;
        lookup_run++;
        if (lookup_run > lookup_run_max) lookup_run_max = lookup_run;
      end else begin
        lookup_run = 0;
      end
    end
    if (lookup_last && !violane_rfr_tb.lookup_case_on) begin
      $display("PROBE stab_cmd_bound: lookups in %0d of %0d cycles, longest run %0d cycles", lookup_cycles,
               lookup_window, lookup_run_max);
      if (lookup_window < 1000 || lookup_cycles * 10 < lookup_window * 9) begin
        $display("BENCH FAIL probe: the lookups of stab_cmd_bound did not fill nine cycles in ten");
        violane_rfr_tb.errors++;
      end
    end
    lookup_last = violane_rfr_tb.lookup_case_on;
  end

  // RECLAIM REQUESTS
  // A reclaim request must serve a job that asks for one. The sign-off bench sees a request for
  // another job only through its later effects, which its 1 GHz runs do not reach.
  wire       job_rst_n = violane_rfr_tb.dut.u_ctrl.u_reclaim.rst_n;
  wire       job_issue = violane_rfr_tb.dut.u_ctrl.u_reclaim.issue;
  wire [2:0] job_pick  = violane_rfr_tb.dut.u_ctrl.u_reclaim.pick;
  wire [7:0] job_want  = violane_rfr_tb.dut.u_ctrl.u_reclaim.want;

  always @(posedge clk) begin
    if (job_rst_n === 1'b1 && job_issue === 1'b1 && job_want[job_pick] !== 1'b1) begin
      $display("BENCH FAIL probe cycle %0d: reclaim request for job %0d, which asks for none (wanting %b)",
               violane_rfr_tb.cycle, job_pick, job_want);
      violane_rfr_tb.errors++;
    end
  end

  final begin
    if (open_entries != '0 && open_entries != '1) begin
      $display("BENCH FAIL probe: the opens of open_after_retire dropped advances only from queue entries %b", open_entries);
    end
  end

endmodule

bind violane_rfr_tb rfr_probe u_probe ();
