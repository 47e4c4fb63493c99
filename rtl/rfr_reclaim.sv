// Reclaim jobs that read acknowledged lists, splice them onto the free lists and retire their slots.
module rfr_reclaim
  import rfr_pkg::*;
#(
  parameter int JOB_SLOTS   = 8,
  parameter int STAGE_DEPTH = 4,
  parameter int ADV_DEPTH   = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // NEW JOBS
  input  logic                           job_valid,
  input  logic                           job_ack,
  input  logic [9:0]                     job_slot,
  /* verilator lint_off UNUSEDSIGNAL */ // spare and generation bits
  input  pmap_entry_t                    job_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // LIST HOLDERS
  input  logic [MAX_WALKERS-1:0]         walker_busy,
  input  logic [MAX_WALKERS-1:0][9:0]    walker_slot,
  input  logic [STAGE_DEPTH-1:0]         staged_valid,
  input  logic [STAGE_DEPTH-1:0][9:0]    staged_slot,

  // BANK ACCESS
  output logic                           rcl_valid,
  output rcl_req_t                       rcl,
  input  logic                           rcl_ready,
  input  logic                           rcl_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */ // tag bit 3 and reserved descriptor bits
  input  logic [3:0]                     rcl_rtag,
  input  desc_t                          rcl_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // ACK_ADVANCE
  output logic                           adv_valid,
  output ack_advance_t                   adv,
  input  logic                           adv_ready,

  // RETIRE
  output logic                           ret_valid,
  output logic [9:0]                     ret_slot,

  output logic                           stat_reclaimed
);

  localparam int JOB_BITS = $clog2(JOB_SLOTS);
  localparam int ADV_BITS = $clog2(ADV_DEPTH);

  typedef enum logic [1:0] {
    JOB_WAIT   = 2'd0,
    JOB_READ   = 2'd1,
    JOB_SPLICE = 2'd2,
    JOB_RETIRE = 2'd3
  } job_phase_t;

  // JOB TABLE
  logic       [JOB_SLOTS-1:0]      job_live;
  logic       [JOB_SLOTS-1:0]      job_is_ack;
  job_phase_t [JOB_SLOTS-1:0]      job_phase;
  logic       [JOB_SLOTS-1:0][9:0] job_slot_of;
  logic       [JOB_SLOTS-1:0][2:0] job_bank;
  logic       [JOB_SLOTS-1:0][7:0] job_head;
  logic       [JOB_SLOTS-1:0][7:0] job_tail;
  logic       [JOB_SLOTS-1:0][5:0] job_count;
  logic       [JOB_SLOTS-1:0][7:0] read_index;
  logic       [JOB_SLOTS-1:0][5:0] reads_left;
  logic       [JOB_SLOTS-1:0]      read_busy;
  logic       [JOB_SLOTS-1:0]      splice_sent;

  // FREE ENTRY
  logic [JOB_BITS-1:0] alloc;

  always_comb begin
    alloc = '0;
    for (int j = JOB_SLOTS - 1; j >= 0; j--) begin
      if (!job_live[j]) begin
        alloc = JOB_BITS'(j);
      end
    end
  end

  // HOLDER CHECK
  // One waiting job is checked per cycle. No new holder of its slot can appear once the job
  // exists, because the slot is in RECLAIM and its staged lists were killed or dispatched.
  logic [JOB_BITS-1:0] check_ptr;
  logic                held;

  always_comb begin
    held = 1'b0;
    for (int w = 0; w < MAX_WALKERS; w++) begin
      if (walker_busy[w] & (walker_slot[w] == job_slot_of[check_ptr])) begin
        held = 1'b1;
      end
    end
    for (int s = 0; s < STAGE_DEPTH; s++) begin
      if (staged_valid[s] & (staged_slot[s] == job_slot_of[check_ptr])) begin
        held = 1'b1;
      end
    end
  end

  // REQUEST CHOICE
  logic [ADV_BITS:0]    adv_count;
  logic [ADV_BITS:0]    reads_out;   // reads issued and not yet returned
  logic                 read_room;
  logic [JOB_SLOTS-1:0] want;
  logic [JOB_BITS-1:0]  rr_job;
  logic [JOB_BITS-1:0]  pick;
  logic                 pick_ok;
  logic                 rcl_free;
  logic                 issue;
  logic [JOB_BITS-1:0]  rcl_job;

  // Reads are limited so that every returning STREAM descriptor finds room in the advance queue.
  assign read_room = (adv_count + reads_out) < (ADV_BITS+1)'(ADV_DEPTH);

  for (genvar j = 0; j < JOB_SLOTS; j++) begin : g_want
    assign want[j] = job_live[j]
                   & (((job_phase[j] == JOB_READ) & ~read_busy[j] & read_room)
                   | ((job_phase[j] == JOB_SPLICE) & ~splice_sent[j]));
  end

  always_comb begin
    pick    = rr_job;
    pick_ok = 1'b0;
    for (int i = JOB_SLOTS - 1; i >= 0; i--) begin
      if (want[rr_job + JOB_BITS'(i)]) begin
        pick    = rr_job + JOB_BITS'(i);
        pick_ok = 1'b1;
      end
    end
  end

  assign rcl_free = ~rcl_valid | rcl_ready;
  assign issue    = rcl_free & pick_ok;

  // RETIRE CHOICE
  // An acked list retires only after its advances have left, so the stream table has taken every
  // ACK_ADVANCE of a packet before its slot can be reused. The retire writes the slot state itself,
  // one a cycle, and never waits.
  logic [JOB_BITS-1:0] ret_job;

  always_comb begin
    ret_valid = 1'b0;
    ret_job   = '0;
    for (int j = JOB_SLOTS - 1; j >= 0; j--) begin
      if (job_live[j] & (job_phase[j] == JOB_RETIRE) & (~job_is_ack[j] | (adv_count == '0))) begin
        ret_valid = 1'b1;
        ret_job   = JOB_BITS'(j);
      end
    end
  end

  assign ret_slot = job_slot_of[ret_job];

  // READ RETURN
  logic [JOB_BITS-1:0] back;
  logic                back_stream;
  logic                back_last;

  assign back        = rcl_rtag[JOB_BITS-1:0];
  assign back_stream = rcl_rdata.ftype[7:3] == TYPE_STREAM[7:3];
  assign back_last   = (read_index[back] == job_tail[back]) | (reads_left[back] == 6'd1);

  // JOB UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_live    <= '0;
      job_is_ack  <= '0;
      job_phase   <= '{default: JOB_WAIT};
      job_slot_of <= '0;
      job_bank    <= '0;
      job_head    <= '0;
      job_tail    <= '0;
      job_count   <= '0;
      read_index  <= '0;
      reads_left  <= '0;
      read_busy   <= '0;
      splice_sent <= '0;
      check_ptr   <= '0;
      reads_out   <= '0;
      rr_job      <= '0;
      rcl_job     <= '0;
      rcl_valid   <= 1'b0;
      rcl         <= '0;
    end else begin
      check_ptr <= check_ptr + 1'b1;
      if (job_live[check_ptr] & (job_phase[check_ptr] == JOB_WAIT) & ~held) begin
        job_phase[check_ptr] <= job_is_ack[check_ptr] ? JOB_READ : JOB_SPLICE;
      end

      if (rcl_valid & rcl_ready) begin
        rcl_valid <= 1'b0;
        if (rcl.op == RCL_SPLICE) begin
          job_phase[rcl_job] <= JOB_RETIRE;
        end
      end

      if (issue) begin
        rcl_valid   <= 1'b1;
        rcl_job     <= pick;
        rr_job      <= pick + 1'b1;
        rcl.bank    <= job_bank[pick];
        rcl.tail    <= job_tail[pick];
        rcl.count   <= job_count[pick];
        rcl.tag     <= 4'(pick);
        if (job_phase[pick] == JOB_SPLICE) begin
          rcl.op             <= RCL_SPLICE;
          rcl.index          <= job_head[pick];
          splice_sent[pick]  <= 1'b1;
        end else begin
          rcl.op             <= RCL_READ;
          rcl.index          <= read_index[pick];
          read_busy[pick]    <= 1'b1;
        end
      end

      reads_out <= reads_out + (ADV_BITS+1)'(issue & (job_phase[pick] == JOB_READ)) - (ADV_BITS+1)'(rcl_rvalid);

      if (rcl_rvalid) begin
        read_busy[back] <= 1'b0;
        if (back_last) begin
          job_phase[back] <= JOB_SPLICE;
        end else begin
          read_index[back] <= rcl_rdata.link[7:0];
          reads_left[back] <= reads_left[back] - 6'd1;
        end
      end

      if (ret_valid) begin
        job_live[ret_job] <= 1'b0;
      end

      if (job_valid) begin
        job_live[alloc]    <= 1'b1;
        job_is_ack[alloc]  <= job_ack;
        job_phase[alloc]   <= JOB_WAIT;
        job_slot_of[alloc] <= job_slot;
        job_bank[alloc]    <= job_entry.head[10:8];
        job_head[alloc]    <= job_entry.head[7:0];
        job_tail[alloc]    <= job_entry.tail;
        job_count[alloc]   <= job_entry.count;
        read_index[alloc]  <= job_entry.head[7:0];
        reads_left[alloc]  <= job_entry.count;
        read_busy[alloc]   <= 1'b0;
        splice_sent[alloc] <= 1'b0;
      end
    end
  end

  // ADVANCE QUEUE
  ack_advance_t [ADV_DEPTH-1:0] adv_entry;
  logic [ADV_DEPTH-1:0]       adv_clk;
  logic [ADV_BITS-1:0]        adv_wptr;
  logic [ADV_BITS-1:0]        adv_rptr;
  logic                       adv_push;
  logic                       adv_pop;
  ack_advance_t               adv_new;

  assign adv_push       = rcl_rvalid & back_stream;
  assign adv_pop        = adv_valid & adv_ready;
  assign adv_new.handle = rcl_rdata.handle;
  assign adv_new.offset = rcl_rdata.value;
  assign adv_new.length = rcl_rdata.length;

  for (genvar i = 0; i < ADV_DEPTH; i++) begin : g_adv
    rfr_clock_gate u_gate (
      .clk     (clk),
      .en      (adv_push & (adv_wptr == ADV_BITS'(i))),
      .test_en (scan_en),
      .gclk    (adv_clk[i])
    );

    ack_advance_t entry;

    always_ff @(posedge adv_clk[i]) begin
      entry <= adv_new;
    end

    assign adv_entry[i] = entry;
  end

  assign adv_valid = adv_count != '0;
  assign adv       = adv_entry[adv_rptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adv_wptr  <= '0;
      adv_rptr  <= '0;
      adv_count <= '0;
    end else begin
      if (adv_push) begin
        adv_wptr <= adv_wptr + 1'b1;
      end
      if (adv_pop) begin
        adv_rptr <= adv_rptr + 1'b1;
      end
      adv_count <= adv_count + (ADV_BITS+1)'(adv_push) - (ADV_BITS+1)'(adv_pop);
    end
  end

  // STATISTICS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_reclaimed <= 1'b0;
    end else begin
      stat_reclaimed <= rcl_valid & rcl_ready & (rcl.op == RCL_SPLICE);
    end
  end

endmodule
