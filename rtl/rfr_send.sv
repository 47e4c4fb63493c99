// Send port, descriptor writes and packet records.
module rfr_send
  import rfr_pkg::*;
#(
  parameter int PEND_DEPTH = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           init_done,

  // SEND PORT
  input  logic                           snd_valid,
  output logic                           snd_ready,
  /* verilator lint_off UNUSEDSIGNAL */ // link field of a beat is ignored
  input  send_beat_t                     snd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // SLOT STATE
  output logic [9:0]                     chk_slot,
  input  slot_state_t                    chk_state,

  // FREE LISTS AND BANK WRITES
  input  logic [NUM_BANKS-1:0]           free_valid,
  input  logic [NUM_BANKS-1:0][7:0]      free_index,
  input  logic [NUM_BANKS-1:0][8:0]      free_count,
  output logic                           pop_valid,
  output logic [2:0]                     pop_bank,
  output logic                           bwr_valid,
  output bank_write_t                    bwr,
  input  logic                           bwr_ready,

  // FLOW-CONTROL RECORD
  output logic                           fc_valid,
  output fc_record_t                     fc,
  input  logic                           fc_ready,

  // RECORD AND PENDING PACKETS
  output logic                           rec_valid,
  output logic [9:0]                     rec_slot,
  output pmap_entry_t                    rec_entry,
  output logic                           rec_memo_ack,
  output logic                           rec_memo_loss,
  output logic [$clog2(PEND_DEPTH)-1:0]  rec_pend,
  input  logic                           rec_ready,
  input  logic                           rec_done,
  output logic                           memo_head_ack,
  output logic                           memo_head_loss,
  input  logic                           memo_valid,
  input  logic                           memo_ack,
  input  logic [9:0]                     memo_slot,
  input  logic [3:0]                     memo_gen,
  input  logic [PEND_DEPTH-1:0]          memo_mask,
  output logic                           memo_hit,
  output logic                           start_valid,
  output logic [$clog2(PEND_DEPTH)-1:0]  start_entry
);

  localparam int PEND_BITS = $clog2(PEND_DEPTH);

  // SKID BUFFER
  // Three entries, so the beat behind the head is present at the full rate and its slot can be
  // checked a cycle before it reaches the head.
  localparam int SKID_DEPTH = 3;

  logic                        skid_push;
  logic                        skid_pop;
  logic [1:0]                  skid_wptr;
  logic [1:0]                  skid_rptr;
  logic [1:0]                  skid_second;
  logic [1:0]                  skid_count;
  logic [1:0]                  skid_count_next;
  logic [SKID_DEPTH-1:0]       skid_clk;
  send_beat_t [SKID_DEPTH-1:0] skid_beat;
  send_beat_t                  head;
  logic                        head_valid;
  logic                        snd_ready_q;

  function automatic logic [1:0] skid_next(logic [1:0] ptr);
    return (ptr == 2'(SKID_DEPTH - 1)) ? 2'd0 : ptr + 2'd1;
  endfunction

  // Pointer code 3 never occurs, but an array read there is left undefined and
  // synthesis picks any value, so the equivalence check cannot pair the netlist
  // with the RTL without a reset. These selects define every code.
  function automatic send_beat_t skid_pick(send_beat_t [SKID_DEPTH-1:0] beats, logic [1:0] ptr);
    return ptr[1] ? beats[2] : (ptr[0] ? beats[1] : beats[0]);
  endfunction

  function automatic logic ok_pick(logic [SKID_DEPTH-1:0] ok, logic [1:0] ptr);
    return ptr[1] ? ok[2] : (ptr[0] ? ok[1] : ok[0]);
  endfunction

  assign snd_ready = snd_ready_q & rst_n;
  assign skid_push = snd_valid & snd_ready;

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    send_beat_t beat;

    rfr_clock_gate u_gate (
      .clk     (clk),
      .en      (skid_push & (skid_wptr == 2'(e))),
      .test_en (scan_en),
      .gclk    (skid_clk[e])
    );

    always_ff @(posedge skid_clk[e]) begin
      beat <= snd_data;
    end

    assign skid_beat[e] = beat;
  end

  assign skid_second = skid_next(skid_rptr);
  assign head        = skid_pick(skid_beat, skid_rptr);
  assign head_valid  = skid_count != 2'd0;

  // PENDING PACKETS
  // Every packet from its first beat at the port until its record is decided, oldest first.
  // Loss and ack events that arrive in that time are remembered here.
  logic [PEND_DEPTH-1:0]       pend_valid;
  logic [PEND_DEPTH-1:0]       pend_started;
  logic [PEND_DEPTH-1:0]       pend_ack;
  logic [PEND_DEPTH-1:0]       pend_loss;
  logic [PEND_DEPTH-1:0][9:0]  pend_slot;
  logic [PEND_DEPTH-1:0][3:0]  pend_gen;
  logic [PEND_BITS-1:0]        pend_wptr;
  logic [PEND_BITS-1:0]        pend_rptr;
  logic [PEND_BITS-1:0]        offer_ptr;   // packet of the record offered to the decision stage
  logic [PEND_BITS-1:0]        start_ptr;
  logic [PEND_BITS:0]          pend_count;
  logic                        pend_push;
  logic [PEND_DEPTH-1:0]       memo_match;
  logic [PEND_DEPTH-1:0]       memo_keep;
  logic [PEND_DEPTH-1:0]       started_match;
  logic                        take_first;
  logic                        rec_pop;

  assign pend_push   = skid_push & snd_data.first;
  assign start_valid = pend_push;
  assign start_entry = pend_wptr;

  // A loss is kept only by a packet that holds no kept event yet, an ack by one that holds no kept
  // ack. Any other match is a second kept event, which is stale.
  for (genvar i = 0; i < PEND_DEPTH; i++) begin : g_pend_match
    assign memo_match[i]    = pend_valid[i] & memo_mask[i] & (pend_slot[i] == memo_slot) & (pend_gen[i] == memo_gen);
    assign memo_keep[i]     = memo_match[i] & ~pend_ack[i] & (memo_ack | ~pend_loss[i]);
    assign started_match[i] = pend_valid[i] & pend_started[i] & (pend_slot[i] == chk_slot);
  end

  assign memo_hit       = |memo_keep;
  assign memo_head_ack  = pend_ack[pend_rptr];
  assign memo_head_loss = pend_loss[pend_rptr];
  assign rec_memo_ack   = pend_ack[offer_ptr];
  assign rec_memo_loss  = pend_loss[offer_ptr];
  assign rec_pend       = offer_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid   <= '0;
      pend_started <= '0;
      pend_ack     <= '0;
      pend_loss    <= '0;
      pend_slot    <= '0;
      pend_gen     <= '0;
      pend_wptr    <= '0;
      pend_rptr    <= '0;
      offer_ptr    <= '0;
      start_ptr    <= '0;
      pend_count   <= '0;
    end else begin
      if (memo_valid) begin
        for (int i = 0; i < PEND_DEPTH; i++) begin
          if (memo_keep[i] & memo_ack) begin
            pend_ack[i] <= 1'b1;
          end
          if (memo_keep[i] & ~memo_ack) begin
            pend_loss[i] <= 1'b1;
          end
        end
      end
      if (take_first) begin
        pend_started[start_ptr] <= 1'b1;
        start_ptr               <= start_ptr + 1'b1;
      end
      if (rec_done) begin
        pend_valid[pend_rptr] <= 1'b0;
        pend_rptr             <= pend_rptr + 1'b1;
      end
      if (rec_pop) begin
        offer_ptr <= offer_ptr + 1'b1;
      end
      if (pend_push) begin
        pend_valid[pend_wptr]   <= 1'b1;
        pend_started[pend_wptr] <= 1'b0;
        pend_ack[pend_wptr]     <= 1'b0;
        pend_loss[pend_wptr]    <= 1'b0;
        pend_slot[pend_wptr]    <= snd_data.slot;
        pend_gen[pend_wptr]     <= snd_data.gen;
        pend_wptr               <= pend_wptr + 1'b1;
      end
      pend_count <= pend_count + (PEND_BITS+1)'(pend_push) - (PEND_BITS+1)'(rec_done);
    end
  end

  // SLOT CHECK
  // One skid entry is checked per cycle: the head while it is an unchecked first beat, else the
  // entry behind it, so the next packet can start right after the last beat of the one before.
  // A result stays valid while its entry waits. A slot only leaves FREE through the record of a
  // started packet, and the started packets and the head are all compared.
  logic                  check_head;
  logic [1:0]            check_entry;
  send_beat_t            check_beat;
  logic                  check_present;
  logic                  check_first;
  logic                  ahead_match;
  logic                  slot_free;
  logic [SKID_DEPTH-1:0] chk_ok;
  logic                  head_blocked;

  assign check_head    = head_valid & head.first & ~ok_pick(chk_ok, skid_rptr);
  assign check_entry   = check_head ? skid_rptr : skid_second;
  assign check_beat    = skid_pick(skid_beat, check_entry);
  assign check_present = check_head | (skid_count >= 2'd2);
  assign check_first   = check_beat.first;
  assign chk_slot      = check_beat.slot;
  assign ahead_match   = ~check_head & head.first & (head.slot == chk_slot);
  assign slot_free     = (chk_state == SLOT_FREE) & ~|started_match & ~ahead_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_ok       <= '0;
      head_blocked <= 1'b0;
    end else begin
      for (int e = 0; e < SKID_DEPTH; e++) begin
        if ((skid_pop & (skid_rptr == 2'(e))) | (skid_push & (skid_wptr == 2'(e)))) begin
          chk_ok[e] <= 1'b0;
        end else if (check_present & (check_entry == 2'(e))) begin
          chk_ok[e] <= check_first & slot_free;
        end
      end
      head_blocked <= check_head & ~slot_free;
    end
  end

  // BANK CHOICE
  logic [NUM_BANKS-1:0] eligible;
  logic [2:0]           rr_bank;
  logic [2:0]           pick_bank;
  logic                 pick_ok;
  logic [2:0]           next_bank;
  logic                 next_bank_ok;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_eligible
    assign eligible[b] = free_count[b] >= 9'd32;
  end

  always_comb begin
    pick_bank = rr_bank;
    pick_ok   = 1'b0;
    for (int i = NUM_BANKS - 1; i >= 0; i--) begin
      if (eligible[rr_bank + 3'(i)]) begin
        pick_bank = rr_bank + 3'(i);
        pick_ok   = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_bank      <= 3'd0;
      next_bank    <= 3'd0;
      next_bank_ok <= 1'b0;
    end else begin
      next_bank    <= pick_bank;
      next_bank_ok <= pick_ok;
      if (take_first) begin
        rr_bank <= next_bank + 3'd1;
      end
    end
  end

  // DESCRIPTOR WRITER
  // Each descriptor is written one beat late, once the next free index is known for its link.
  logic       busy;
  logic       final_write;
  logic [2:0] cur_bank;
  logic [7:0] head_index;
  logic [9:0] cur_slot;
  logic [3:0] cur_gen;
  logic [5:0] cur_count;
  desc_t      prev_desc;
  logic [7:0] prev_index;
  logic       rec_wait;
  logic       head_fc;
  logic       bwr_free;
  logic       fc_free;
  logic       rec_free;
  logic       take_next;
  logic       take;
  logic       finish;
  logic [2:0] bank;
  logic [7:0] index;

  assign head_fc  = (head.desc.ftype == TYPE_MAX_DATA) | (head.desc.ftype == TYPE_MAX_STREAM_DATA);
  assign bwr_free = ~bwr_valid | bwr_ready;
  assign fc_free  = ~fc_valid | fc_ready | ~head_fc;
  assign bank     = busy ? cur_bank : next_bank;
  assign index    = free_index[bank];

  assign take_first = ~busy & (~final_write | finish) & head_valid & head.first & ok_pick(chk_ok, skid_rptr) & next_bank_ok
                    & free_valid[next_bank] & fc_free;
  assign take_next  = busy & head_valid & free_valid[cur_bank] & bwr_free & fc_free;
  assign take       = take_first | take_next;
  assign finish     = final_write & bwr_free & rec_free;
  assign skid_pop   = take;
  assign pop_valid  = take;
  assign pop_bank   = bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      final_write <= 1'b0;
      cur_bank    <= 3'd0;
      head_index  <= 8'd0;
      cur_slot    <= 10'd0;
      cur_gen     <= 4'd0;
      cur_count   <= 6'd0;
      prev_desc   <= '0;
      prev_index  <= 8'd0;
      bwr_valid   <= 1'b0;
      bwr         <= '0;
      fc_valid    <= 1'b0;
      fc          <= '0;
    end else begin
      if (bwr_ready) begin
        bwr_valid <= 1'b0;
      end
      if (fc_ready) begin
        fc_valid <= 1'b0;
      end

      if (take) begin
        prev_desc  <= head.desc;
        prev_index <= index;
        busy       <= ~head.last;
        if (take_first) begin
          cur_bank   <= next_bank;
          head_index <= index;
          cur_slot   <= head.slot;
          cur_gen    <= head.gen;
          cur_count  <= 6'd1;
        end else begin
          cur_count     <= cur_count + 6'd1;
          bwr_valid     <= 1'b1;
          bwr.bank      <= cur_bank;
          bwr.index     <= prev_index;
          bwr.desc      <= prev_desc;
          bwr.desc.link <= {cur_bank, index};
        end
        if (head_fc) begin
          fc_valid  <= 1'b1;
          fc.handle <= head.desc.handle;
          fc.value  <= head.desc.value;
        end
      end

      // Last descriptor links to itself. A new packet can start in the same cycle, since its first
      // beat writes nothing.
      final_write <= (take & head.last) | (final_write & ~finish);
      if (finish) begin
        bwr_valid     <= 1'b1;
        bwr.bank      <= cur_bank;
        bwr.index     <= prev_index;
        bwr.desc      <= prev_desc;
        bwr.desc.link <= {cur_bank, prev_index};
      end
    end
  end

  // RECORD QUEUE
  // Four entries, so one-frame packets keep finishing while the decision stage is taken by other
  // events for a few cycles. The newest record waits (rec_wait) until the bank has taken its last
  // descriptor write, so no walk can read the list before it. An older entry is always past that
  // point, because a finish needs the write register free.
  localparam int REC_DEPTH = 4;

  logic [9:0]  rec_slot_q  [REC_DEPTH];
  pmap_entry_t rec_entry_q [REC_DEPTH];
  logic [1:0]  rec_wptr;
  logic [1:0]  rec_rptr;
  logic [2:0]  rec_count;

  assign rec_valid = (rec_count >= 3'd2) | ((rec_count == 3'd1) & ~rec_wait);
  assign rec_slot  = rec_slot_q[rec_rptr];
  assign rec_entry = rec_entry_q[rec_rptr];
  assign rec_pop   = rec_valid & rec_ready;
  assign rec_free  = (rec_count != 3'(REC_DEPTH)) | rec_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_wait    <= 1'b0;
      rec_wptr    <= 2'd0;
      rec_rptr    <= 2'd0;
      rec_count   <= 3'd0;
      rec_slot_q  <= '{default: '0};
      rec_entry_q <= '{default: '0};
    end else begin
      rec_wait <= finish | (rec_wait & ~bwr_ready);
      if (finish) begin
        rec_slot_q[rec_wptr]        <= cur_slot;
        rec_entry_q[rec_wptr].spare <= 3'd0;
        rec_entry_q[rec_wptr].gen   <= cur_gen;
        rec_entry_q[rec_wptr].count <= cur_count;
        rec_entry_q[rec_wptr].tail  <= prev_index;
        rec_entry_q[rec_wptr].head  <= {cur_bank, head_index};
        rec_wptr                    <= rec_wptr + 2'd1;
      end
      if (rec_pop) begin
        rec_rptr <= rec_rptr + 2'd1;
      end
      rec_count <= rec_count + 3'(finish) - 3'(rec_pop);
    end
  end

  // PORT READY
  // Ready assumes a beat is taken whenever it is offered, so it never depends on snd_valid. It may
  // fall one cycle after the head is found blocked, which the skid count covers.
  logic [PEND_BITS:0] pend_count_next;

  assign skid_count_next = skid_count + {1'b0, snd_ready} - {1'b0, skid_pop};
  assign pend_count_next = pend_count + (PEND_BITS+1)'(snd_ready) - (PEND_BITS+1)'(rec_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_wptr   <= 2'd0;
      skid_rptr   <= 2'd0;
      skid_count  <= 2'd0;
      snd_ready_q <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_wptr <= skid_next(skid_wptr);
      end
      if (skid_pop) begin
        skid_rptr <= skid_second;
      end
      skid_count  <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      snd_ready_q <= init_done & ~head_blocked & (skid_count_next < 2'(SKID_DEPTH))
                   & (pend_count_next < (PEND_BITS+1)'(PEND_DEPTH));
    end
  end

endmodule
