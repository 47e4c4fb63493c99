// Walker against its mutant 29, side by side under the crossbar's hop rules.
module walker_mutant29
  import rfr_pkg::*;
(
  input logic       scan_en_in,
  input kill_t      kill_in,
  input logic       take_in,
  input walk_list_t list_in,
  input logic       grant_in,
  input logic       return_valid_in,
  input logic       return_retry_in,
  input desc_t      return_desc_in,
  input logic       queue_pop_in
);

  // CLOCK AND RESET
  // The entry clock gates need the global-clock model, in which clk toggles on every step and a
  // clock cycle takes two steps. Reset is held for the first cycle only.
  (* gclk *) logic global_clock;

  logic clk = 1'b0;
  logic reset_cycle = 1'b1;
  logic rst_n;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  always_ff @(posedge clk) begin
    reset_cycle <= 1'b0;
  end

  assign rst_n = !reset_cycle;

  // INPUT FLOPS
  // Every driver of the walker is clocked by clk, so an input changes only just after a rising
  // edge and never between two of them.
  logic       scan_en;
  kill_t      kill;
  logic       take;
  walk_list_t list;
  logic       grant;
  logic       return_valid;
  logic       return_retry;
  desc_t      return_desc;
  logic       queue_pop;

  always_ff @(posedge clk) begin
    scan_en      <= scan_en_in;
    kill         <= kill_in;
    take         <= take_in;
    list         <= list_in;
    grant        <= grant_in;
    return_valid <= return_valid_in;
    return_retry <= return_retry_in;
    return_desc  <= return_desc_in;
    queue_pop    <= queue_pop_in;
  end

  // WALKERS
  logic        busy_original,          busy_mutant;
  logic [9:0]  slot_original,          slot_mutant;
  logic        request_valid_original, request_valid_mutant;
  logic [2:0]  request_bank_original,  request_bank_mutant;
  logic [7:0]  request_index_original, request_index_mutant;
  logic        queue_valid_original,   queue_valid_mutant;
  walk_frame_t queue_frame_original,   queue_frame_mutant;
  logic        started_original,       started_mutant;
  logic        tail_mismatch_original, tail_mismatch_mutant;

  rfr_walker u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .kill          (kill),
    .take          (take),
    .list          (list),
    .busy          (busy_original),
    .slot          (slot_original),
    .request_valid (request_valid_original),
    .request_bank  (request_bank_original),
    .request_index (request_index_original),
    .grant         (grant),
    .return_valid  (return_valid),
    .return_retry  (return_retry),
    .return_desc   (return_desc),
    .queue_valid   (queue_valid_original),
    .queue_frame   (queue_frame_original),
    .queue_pop     (queue_pop),
    .started       (started_original),
    .tail_mismatch (tail_mismatch_original)
  );

  rfr_walker_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .kill          (kill),
    .take          (take),
    .list          (list),
    .busy          (busy_mutant),
    .slot          (slot_mutant),
    .request_valid (request_valid_mutant),
    .request_bank  (request_bank_mutant),
    .request_index (request_index_mutant),
    .grant         (grant),
    .return_valid  (return_valid),
    .return_retry  (return_retry),
    .return_desc   (return_desc),
    .queue_valid   (queue_valid_mutant),
    .queue_frame   (queue_frame_mutant),
    .queue_pop     (queue_pop),
    .started       (started_mutant),
    .tail_mismatch (tail_mismatch_mutant)
  );

  // HOP IN FLIGHT
  // Set by a grant and cleared by the return or retry, as the bank pipeline carries the granted
  // walker's number from the request station to the return station.
  logic hop_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_pending <= 1'b0;
    end else if (grant) begin
      hop_pending <= 1'b1;
    end else if (return_valid) begin
      hop_pending <= 1'b0;
    end
  end

  // CROSSBAR RULES
  // Take, list, kill, pop, scan_en and return_desc are left free in every cycle, and so is the
  // latency of a hop, which the crossbar fixes at five cycles.
  always_comb begin
    // A bank picks only among walkers whose request_valid is up (want in the crossbar).
    assume (!grant || request_valid_original);
    // A return station fires only for the read or retry that this walker's grant started.
    assume (!return_valid || hop_pending);
    // return_retry is set from the same bank select as return_valid.
    assume (!return_retry || return_valid);
  end

  // POWER-UP
  // The entries have no reset, so both copies start from the same flop contents.
  always_comb begin
    if (reset_cycle) begin
      assume (u_mutant.busy          == u_original.busy);
      assume (u_mutant.slot          == u_original.slot);
      assume (u_mutant.gen           == u_original.gen);
      assume (u_mutant.tail          == u_original.tail);
      assume (u_mutant.hops_left     == u_original.hops_left);
      assume (u_mutant.outstanding   == u_original.outstanding);
      assume (u_mutant.aborted       == u_original.aborted);
      assume (u_mutant.request_valid == u_original.request_valid);
      assume (u_mutant.request_bank  == u_original.request_bank);
      assume (u_mutant.request_index == u_original.request_index);
      assume (u_mutant.started       == u_original.started);
      assume (u_mutant.tail_mismatch == u_original.tail_mismatch);
      assume (u_mutant.entry_valid   == u_original.entry_valid);
      assume (u_mutant.entry_head    == u_original.entry_head);
      assume (u_mutant.entry_tail    == u_original.entry_tail);
    end
  end

  // EQUAL OUTPUTS
  always_comb begin
    busy_equal:          assert (busy_mutant          == busy_original);
    slot_equal:          assert (slot_mutant          == slot_original);
    request_valid_equal: assert (request_valid_mutant == request_valid_original);
    request_bank_equal:  assert (request_bank_mutant  == request_bank_original);
    request_index_equal: assert (request_index_mutant == request_index_original);
    queue_valid_equal:   assert (queue_valid_mutant   == queue_valid_original);
    queue_frame_equal:   assert (queue_frame_mutant   == queue_frame_original);
    started_equal:       assert (started_mutant       == started_original);
    tail_mismatch_equal: assert (tail_mismatch_mutant == tail_mismatch_original);
  end

  // INDUCTION INVARIANTS
  // The copies differ at most in an invalid tail entry. The walker keeps one hop in flight and
  // asks for it only with the tail entry free, which stays free until that hop returns.
  always_comb begin
    if (rst_n) begin
      gen_alike:         assert (u_mutant.gen         == u_original.gen);
      tail_alike:        assert (u_mutant.tail        == u_original.tail);
      hops_alike:        assert (u_mutant.hops_left   == u_original.hops_left);
      outstanding_alike: assert (u_mutant.outstanding == u_original.outstanding);
      aborted_alike:     assert (u_mutant.aborted     == u_original.aborted);
      valid_alike:       assert (u_mutant.entry_valid == u_original.entry_valid);
      head_alike:        assert (u_mutant.entry_head  == u_original.entry_head);
      tail_entry_alike:  assert (!u_original.entry_valid[1] || u_mutant.entry_tail == u_original.entry_tail);

      hop_tracked:       assert (hop_pending == u_original.outstanding);
      one_hop:           assert (!(u_original.request_valid && u_original.outstanding));
      idle_quiet:        assert (u_original.busy || !(u_original.request_valid || u_original.outstanding));
      tail_free:         assert (!(u_original.request_valid || u_original.outstanding) || !u_original.entry_valid[1]);
    end
  end

  // REACHED CASES
  // A retry while a frame waits in the queue, and the mutant's tail loaded apart from the original.
  always_comb begin
    if (rst_n) begin
      retry_with_frame:  cover (return_retry && u_original.entry_valid[0] && u_original.busy);
      tail_loaded_apart: cover (u_mutant.entry_tail != u_original.entry_tail && u_original.entry_valid[0]);
    end
  end

endmodule
