// List walker with its request register and output queue.
module rfr_walker
  import rfr_pkg::*;
#(
  parameter int WALKER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  kill_t       kill,

  // LIST FROM DISPATCH
  input  logic        take,
  input  walk_list_t  list,
  output logic        busy,
  output logic [9:0]  slot,

  // REQUEST REGISTER AND RETURN
  output logic        request_valid,
  output logic [2:0]  request_bank,
  output logic [7:0]  request_index,
  input  logic        grant,
  input  logic        return_valid,
  input  logic        return_retry,
  input  desc_t       return_desc,

  // OUTPUT QUEUE
  output logic        queue_valid,
  output walk_frame_t queue_frame,
  input  logic        queue_pop,

  // STATISTICS
  output logic        started,
  output logic        tail_mismatch
);

  localparam logic [2:0] WALKER_ID = 3'(WALKER);

  typedef struct packed {
    desc_t       desc;
    logic [9:0]  slot;
    logic [3:0]  gen;
    logic        last;
  } entry_t;

  logic [3:0] gen;
  logic [7:0] tail;
  logic [5:0] hops_left;     // frames not yet returned, the outstanding one included
  logic       outstanding;
  logic       aborted;       // killed, waiting for the outstanding read to return

  // KILL MATCHES
  logic kill_list;
  logic kill_take;

  assign kill_list = kill.valid && busy && !aborted && kill.slot == slot && kill.gen == gen;
  assign kill_take = kill.valid && kill.slot == list.slot && kill.gen == list.gen;

  // OUTPUT QUEUE
  // A kill removes every entry of its (slot, gen), whichever list it came from.
  logic [1:0]        entry_valid;
  entry_t            entry_head;
  entry_t            entry_tail;
  logic [1:0]        entry_kill;
  logic [1:0]        entry_load;
  logic [1:0]        entry_gclk;
  logic              keep_head;
  logic              keep_tail;
  logic              push;
  entry_t            push_frame;
  logic              queue_full_next;

  assign push = return_valid && !return_retry && busy && !aborted && !kill_list;

  assign push_frame.desc = return_desc;
  assign push_frame.slot = slot;
  assign push_frame.gen  = gen;
  assign push_frame.last = hops_left == 6'd1;

  assign entry_kill[0] = kill.valid && entry_head.slot == kill.slot && entry_head.gen == kill.gen;
  assign entry_kill[1] = kill.valid && entry_tail.slot == kill.slot && entry_tail.gen == kill.gen;

  assign keep_head = entry_valid[0] && !entry_kill[0] && !queue_pop;
  assign keep_tail = entry_valid[1] && !entry_kill[1];

  // The gates open whenever a frame returns or the tail waits, so their enables see neither the
  // kill nor the pop. Entries loaded without a push stay invalid.
  assign entry_load[0]   = (return_valid && !return_retry) || entry_valid[1];
  assign entry_load[1]   = return_valid && !return_retry;
  assign queue_full_next = (keep_head && keep_tail) || (push && (keep_head || keep_tail));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= keep_head || keep_tail || push;
      entry_valid[1] <= queue_full_next;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry_gate
    rfr_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load[e]),
      .test_en (scan_en),
      .gclk    (entry_gclk[e])
    );
  end

  always_ff @(posedge entry_gclk[0]) begin
    if (!keep_head) begin
      entry_head <= keep_tail ? entry_tail : push_frame;
    end
  end

  always_ff @(posedge entry_gclk[1]) begin
    entry_tail <= push_frame;
  end

  assign queue_valid        = entry_valid[0];
  assign queue_frame.desc   = entry_head.desc;
  assign queue_frame.slot   = entry_head.slot;
  assign queue_frame.gen    = entry_head.gen;
  assign queue_frame.walker = WALKER_ID;
  assign queue_frame.last   = entry_head.last;

  // REQUEST ADDRESS
  // Every returned link is loaded, whether or not the walk goes on, which keeps the kill out of this
  // path. The tail check reads the address before the load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_bank  <= '0;
      request_index <= '0;
    end else if (take && !busy) begin
      request_bank  <= list.head[10:8];
      request_index <= list.head[7:0];
    end else if (return_valid && !return_retry) begin
      request_bank  <= return_desc.link[10:8];
      request_index <= return_desc.link[7:0];
    end
  end

  // LIST STATE
  // A hop is issued only while the queue keeps a free entry for its frame, which is its credit. A
  // killed request still waiting for its grant is left to be granted and read, so that leaving the
  // list never waits for the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      slot          <= '0;
      gen           <= '0;
      tail          <= '0;
      hops_left     <= '0;
      outstanding   <= 1'b0;
      aborted       <= 1'b0;
      request_valid <= 1'b0;
      started       <= 1'b0;
      tail_mismatch <= 1'b0;
    end else begin
      started       <= 1'b0;
      tail_mismatch <= 1'b0;

      if (grant) begin
        request_valid <= 1'b0;
        outstanding   <= 1'b1;
      end else if (return_valid) begin
        outstanding <= 1'b0;
      end

      if (!busy) begin
        if (take && !kill_take) begin
          busy          <= 1'b1;
          slot          <= list.slot;
          gen           <= list.gen;
          tail          <= list.tail;
          hops_left     <= list.count;
          aborted       <= 1'b0;
          request_valid <= !queue_full_next;
          started       <= 1'b1;
        end
      end else if (aborted) begin
        if (return_valid) begin
          busy    <= 1'b0;
          aborted <= 1'b0;
        end
      end else if (kill_list) begin
        if (request_valid || (outstanding && !return_valid)) begin
          aborted <= 1'b1;
        end else begin
          busy <= 1'b0;
        end
      end else if (return_valid && return_retry) begin
        request_valid <= 1'b1;
      end else if (return_valid) begin
        if (hops_left == 6'd1) begin
          busy          <= 1'b0;
          tail_mismatch <= request_index != tail;
        end else begin
          hops_left     <= hops_left - 6'd1;
          request_valid <= !queue_full_next;
        end
      end else if (!request_valid && !outstanding) begin
        request_valid <= !queue_full_next;
      end
    end
  end

  // HOP TIMING
  // A request granted in the first cycle after its register was loaded returns on the sixth edge
  // and not before. The check is written from the return end, with the request five samples back.
  // A bank that refuses the read answers on that edge too, with return_retry in place of the frame.
  property hop_six_edges;
    @(posedge clk) disable iff (!rst_n)
      $past(request_valid, 5) && ~$past(request_valid, 6) && $past(grant, 5)
        |-> return_valid && ~$past(return_valid, 1) && ~$past(return_valid, 2)
            && ~$past(return_valid, 3) && ~$past(return_valid, 4);
  endproperty

  assert property (hop_six_edges);

endmodule
