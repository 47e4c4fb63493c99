// Requeue output queue, port register and walk release.
module rfr_requeue
  import rfr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          enq_valid,
  input  desc_t         enq_desc,
  input  logic [9:0]    enq_slot,
  input  logic [3:0]    enq_gen,
  input  logic          enq_last,
  input  logic          enq_marker,
  input  logic [2:0]    pipe_count,  // frames between the merge and the queue
  output logic          credit,

  input  logic          ack_valid,
  input  logic          ack_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   ack_data,  // reserved bits unread
  /* verilator lint_on UNUSEDSIGNAL */

  output logic          rq_valid,
  input  logic          rq_ready,
  output logic [127:0]  rq_data,

  output logic          rel_valid,
  output release_t      rel,
  input  logic          rel_ready,

  output logic          frame_requeued,
  output logic [3:0]    kill_count   // frames removed by the kill this cycle
);

  localparam int DEPTH     = 8;
  localparam int REL_DEPTH = 4;

  // ACK REGISTER COPY
  // The copy matches the kill broadcast cycle for cycle and saves the long wire from the event pipeline
  // to the queue entries.
  logic       copy_valid;
  logic [9:0] copy_slot;
  logic [3:0] copy_gen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= ack_valid && ack_ready;
    end
  end

  always_ff @(posedge clk) begin
    copy_slot <= ack_data[9:0];
    copy_gen  <= ack_data[13:10];
  end

  // QUEUE STATE
  logic [DEPTH-1:0]       entry_live;
  logic [DEPTH-1:0]       entry_marker;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0][9:0]  entry_slot;
  logic [DEPTH-1:0][3:0]  entry_gen;
  desc_t [DEPTH-1:0]      entry_desc;
  logic [2:0]             wr_ptr;
  logic [2:0]             rd_ptr;
  logic [3:0]             count;
  logic [DEPTH-1:0]       entry_kill;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_kill[i] = copy_valid && entry_live[i]
                   && entry_slot[i] == copy_slot && entry_gen[i] == copy_gen;
    end
  end

  // PORT REGISTER STATE
  logic         port_valid;
  logic         port_last;
  logic [9:0]   port_slot;
  logic [3:0]   port_gen;
  logic         port_kill;
  logic         transfer;

  // The match of the presented frame against the ack is taken on the acceptance edge, so rq_valid
  // leaves through one gate from registers.
  logic port_match;

  // rq_valid also falls on the edge the unit enters reset, one edge before port_valid clears
  assign port_kill = port_valid && port_match;
  assign rq_valid  = port_valid && !port_kill && rst_n;
  assign transfer  = rq_valid && rq_ready;

  // HEAD
  logic       head_busy;
  logic       head_live;
  logic       port_free;
  logic       last_transfer;
  logic       release_room;
  logic [2:0] rel_count;
  logic       head_take;
  logic       head_drop;
  logic       port_load;
  logic       marker_release;
  logic       push;
  logic       pop;

  assign head_busy     = count != '0;
  assign head_live     = head_busy && entry_live[rd_ptr] && !entry_kill[rd_ptr];
  assign port_free     = !port_valid || transfer || port_kill;
  assign last_transfer = transfer && port_last;

  // A last frame or drop marker leaves the queue only when its release is sure to find room, counting
  // the last frame that the port register may still hold. A marker also waits for an edge on which the
  // port raises no release, so that one release at most is written per edge.
  assign release_room = rel_count + 3'(port_valid && port_last) < 3'(REL_DEPTH);
  assign head_take    = head_live && port_free
                     && !(entry_last[rd_ptr] && !release_room)
                     && !(entry_marker[rd_ptr] && last_transfer);

  assign head_drop      = head_busy && !head_live;
  assign port_load      = head_take && !entry_marker[rd_ptr];
  assign marker_release = head_take && entry_marker[rd_ptr];

  assign push = enq_valid;
  assign pop  = head_take || head_drop;

  assign credit = {1'b0, count} + {2'b0, pipe_count} < 5'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_live <= '0;
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      count      <= '0;
    end else begin
      entry_live <= entry_live & ~entry_kill;
      if (pop) begin
        entry_live[rd_ptr] <= 1'b0;
        rd_ptr <= rd_ptr + 3'd1;
      end
      if (push) begin
        entry_live[wr_ptr] <= 1'b1;
        wr_ptr <= wr_ptr + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // QUEUE ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gclk_entry;

    rfr_clock_gate u_gate (
      .clk     (clk),
      .en      (push && wr_ptr == 3'(i)),
      .test_en (scan_en),
      .gclk    (gclk_entry)
    );

    desc_t      desc_q;
    logic [9:0] slot_q;
    logic [3:0] gen_q;
    logic       last_q;
    logic       marker_q;

    always_ff @(posedge gclk_entry) begin
      desc_q   <= enq_desc;
      slot_q   <= enq_slot;
      gen_q    <= enq_gen;
      last_q   <= enq_last;
      marker_q <= enq_marker;
    end

    assign entry_desc[i]   = desc_q;
    assign entry_slot[i]   = slot_q;
    assign entry_gen[i]    = gen_q;
    assign entry_last[i]   = last_q;
    assign entry_marker[i] = marker_q;
  end

  // PORT REGISTER
  logic gclk_port;

  rfr_clock_gate u_port_gate (
    .clk     (clk),
    .en      (port_load),
    .test_en (scan_en),
    .gclk    (gclk_port)
  );

  always_ff @(posedge gclk_port) begin
    rq_data   <= entry_desc[rd_ptr];
    port_slot <= entry_slot[rd_ptr];
    port_gen  <= entry_gen[rd_ptr];
    port_last <= entry_last[rd_ptr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_match <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= port_load;
      end
      if (port_load) begin
        port_match <= ack_valid && ack_ready && ack_data[13:0] == {entry_gen[rd_ptr], entry_slot[rd_ptr]};
      end else begin
        port_match <= ack_valid && ack_ready && ack_data[13:0] == {port_gen, port_slot};
      end
    end
  end

  // RELEASE
  // A release that the kill hits is dropped here, so the ack still finds its walk undecided. That
  // includes the release of a last frame transferred on the acceptance edge itself.
  release_t [REL_DEPTH-1:0] rel_entry;
  logic [REL_DEPTH-1:0]     rel_live;
  logic [REL_DEPTH-1:0]     rel_kill;
  logic [1:0]               rel_wr;
  logic [1:0]               rel_rd;
  logic                     rel_push;
  logic                     rel_pop;
  logic                     rel_drop;

  always_comb begin
    for (int i = 0; i < REL_DEPTH; i++) begin
      rel_kill[i] = copy_valid && rel_live[i]
                 && rel_entry[i].slot == copy_slot && rel_entry[i].gen == copy_gen;
    end
  end

  assign rel_push  = last_transfer || marker_release;
  assign rel_valid = rel_count != '0 && rel_live[rel_rd] && !rel_kill[rel_rd];
  assign rel_drop  = rel_count != '0 && !rel_valid;
  assign rel_pop   = (rel_valid && rel_ready) || rel_drop;
  assign rel       = rel_entry[rel_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_wr    <= '0;
      rel_rd    <= '0;
      rel_count <= '0;
      rel_live  <= '0;
    end else begin
      rel_live <= rel_live & ~rel_kill;
      if (rel_pop) begin
        rel_live[rel_rd] <= 1'b0;
        rel_rd <= rel_rd + 2'd1;
      end
      if (rel_push) begin
        rel_live[rel_wr] <= 1'b1;
        rel_wr <= rel_wr + 2'd1;
      end
      rel_count <= rel_count + 3'(rel_push) - 3'(rel_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (last_transfer) begin
      rel_entry[rel_wr].slot <= port_slot;
      rel_entry[rel_wr].gen  <= port_gen;
    end else if (marker_release) begin
      rel_entry[rel_wr].slot <= entry_slot[rd_ptr];
      rel_entry[rel_wr].gen  <= entry_gen[rd_ptr];
    end
  end

  // STATISTICS
  assign frame_requeued = transfer;
  always_comb begin
    kill_count = 4'(port_kill);
    for (int i = 0; i < DEPTH; i++) begin
      kill_count = kill_count + 4'(entry_kill[i] && !entry_marker[i]);
    end
  end

endmodule
