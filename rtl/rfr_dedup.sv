// Clip, drop or pass each walked frame against its stream table row.
module rfr_dedup
  import rfr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         m_valid,
  input  walk_frame_t  m_frame,
  input  kill_t        kill,

  // ROW OF THE FRAME IN STAGE C
  input  logic [61:0]  lookup_ack_off,
  input  logic [61:0]  lookup_fc_value,

  output logic         enq_valid,
  output desc_t        enq_desc,
  output logic [9:0]   enq_slot,
  output logic [3:0]   enq_gen,
  output logic         enq_last,
  output logic         enq_marker,  // dropped last frame, no transfer
  output logic [1:0]   busy_count,  // frames in stages R, C and D

  output logic         frame_dropped,
  output logic         frame_clipped,
  output logic [2:0]   kill_count   // frames removed by the kill this cycle
);

  function automatic logic killed(input kill_t k, input logic [9:0] slot, input logic [3:0] gen);
    return k.valid && slot == k.slot && gen == k.gen;
  endfunction

  // STAGE R
  logic        r_valid;
  walk_frame_t r_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= m_valid && !killed(kill, m_frame.slot, m_frame.gen);
    end
  end

  always_ff @(posedge clk) begin
    r_frame <= m_frame;
  end

  // STAGE C
  logic        c_valid;
  walk_frame_t c_frame;
  logic [61:0] c_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= r_valid && !killed(kill, r_frame.slot, r_frame.gen);
    end
  end

  always_ff @(posedge clk) begin
    c_frame <= r_frame;
    c_end   <= r_frame.desc.value + 62'(r_frame.desc.length);
  end

  // RULES
  logic is_stream;
  logic is_flow;
  logic fin;
  logic ack_le_off;
  logic end_le_ack;
  logic fc_older;
  logic drop;
  logic moved;

  assign is_stream  = c_frame.desc.ftype[7:3] == TYPE_STREAM[7:3];
  assign is_flow    = c_frame.desc.ftype == TYPE_MAX_DATA || c_frame.desc.ftype == TYPE_MAX_STREAM_DATA;
  assign fin        = |(c_frame.desc.ftype & STREAM_BIT_FIN);
  assign ack_le_off = lookup_ack_off <= c_frame.desc.value;
  assign end_le_ack = c_end <= lookup_ack_off;
  assign fc_older   = c_frame.desc.value < lookup_fc_value;

  assign drop  = (is_stream && !fin && end_le_ack) || (is_flow && fc_older);
  assign moved = is_stream && !ack_le_off && (!end_le_ack || (fin && c_frame.desc.length != '0));

  // STAGE D
  logic        d_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  walk_frame_t d_frame;  // walker index unread
  /* verilator lint_on UNUSEDSIGNAL */
  logic [61:0] d_end;
  logic [61:0] d_ack_off;
  logic        d_drop;
  logic        d_moved;
  logic        d_to_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid && !killed(kill, c_frame.slot, c_frame.gen);
    end
  end

  always_ff @(posedge clk) begin
    d_frame   <= c_frame;
    d_end     <= c_end;
    d_ack_off <= lookup_ack_off;
    d_drop    <= drop;
    d_moved   <= moved;
    d_to_end  <= end_le_ack;
  end

  // REWRITE
  // The new length is taken from the low 16 bits only, because it never exceeds the old one.
  logic        d_live;
  logic [61:0] start;

  assign d_live = d_valid && !killed(kill, d_frame.slot, d_frame.gen);
  assign start  = d_to_end ? d_end : d_ack_off;

  always_comb begin
    enq_desc      = d_frame.desc;
    enq_desc.link = {1'b0, d_frame.slot};
    if (d_moved) begin
      enq_desc.value  = start;
      enq_desc.length = d_end[15:0] - start[15:0];
      enq_desc.ftype  = d_frame.desc.ftype | STREAM_BIT_OFF;
    end
  end

  assign enq_valid  = d_live && (!d_drop || d_frame.last);
  assign enq_slot   = d_frame.slot;
  assign enq_gen    = d_frame.gen;
  assign enq_last   = d_frame.last;
  assign enq_marker = d_drop;

  assign busy_count = 2'(r_valid) + 2'(c_valid) + 2'(d_valid);

  // STATISTICS
  assign frame_dropped = d_live && d_drop;
  assign frame_clipped = d_live && d_moved;
  assign kill_count = 3'(m_valid && killed(kill, m_frame.slot, m_frame.gen))
                    + 3'(r_valid && killed(kill, r_frame.slot, r_frame.gen))
                    + 3'(c_valid && killed(kill, c_frame.slot, c_frame.gen))
                    + 3'(d_valid && killed(kill, d_frame.slot, d_frame.gen));

endmodule
