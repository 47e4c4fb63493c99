// Stream table with its operation pipeline, write buffer and side table of acknowledged ranges.
module rfr_stab
  import rfr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // LOOKUP FROM THE MERGE REGISTER
  input  logic          lookup_valid,
  input  logic [8:0]    lookup_handle,
  output logic [61:0]   lookup_ack_off,   // row of the lookup in stage C
  output logic [61:0]   lookup_fc_value,

  // READ-MODIFY-WRITE CHANNELS
  input  logic          adv_valid,
  input  ack_advance_t  adv,
  output logic          adv_ready,
  input  logic          fc_valid,
  input  fc_record_t    fc,
  output logic          fc_ready,
  input  logic          stab_cmd_valid,
  input  stab_cmd_t     stab_cmd,
  output logic          stab_cmd_ready,
  output logic          stab_rsp_valid,
  output stab_row_t     stab_rsp,
  output logic          cmd_hold,         // command waits to issue

  input  logic          init_busy,
  input  logic [7:0]    init_index,

  output logic          side_table_full
);

  localparam int QUEUE_DEPTH  = 4;
  localparam int RETRY_DEPTH  = 8;
  localparam int WBUF_DEPTH   = 4;
  localparam int SIDE_ENTRIES = 8;
  localparam int TRIM_LOST    = 124;  // row bit

  typedef enum logic [2:0] {
    OP_NONE,
    OP_LOOKUP,
    OP_ADVANCE,
    OP_RECORD,
    OP_COMMAND
  } op_kind_t;

  // ADVANCE QUEUE
  ack_advance_t [QUEUE_DEPTH-1:0] advq_op;
  logic [QUEUE_DEPTH-1:0]         advq_live;
  logic [1:0]                     advq_wr;
  logic [1:0]                     advq_rd;
  logic [2:0]                     advq_count;

  // RETRY BUFFER
  ack_advance_t [RETRY_DEPTH-1:0] retry_op;
  logic [RETRY_DEPTH-1:0]         retry_valid;
  logic [RETRY_DEPTH-1:0]         retry_busy;   // retried advance in flight
  logic [RETRY_DEPTH-1:0]         retry_kick;   // A reached the start, or a range of the row was kept
  logic [RETRY_DEPTH-1:0]         retry_next;   // entry to try next, one-hot
  logic                           kick_valid;   // A moved in stage C a cycle ago
  logic [8:0]                     kick_handle;
  logic [61:0]                    kick_ack_off;

  // RECORD QUEUE
  fc_record_t [QUEUE_DEPTH-1:0]   fcq_op;
  logic [1:0]                     fcq_wr;
  logic [1:0]                     fcq_rd;
  logic [2:0]                     fcq_count;

  // COMMAND
  logic                           cmd_pending;
  logic                           cmd_issued;
  stab_cmd_t                      cmd_q;

  // SIDE TABLE
  logic [SIDE_ENTRIES-1:0]        side_valid;
  logic [SIDE_ENTRIES-1:0][8:0]   side_handle;
  logic [SIDE_ENTRIES-1:0][61:0]  side_start;
  logic [SIDE_ENTRIES-1:0][61:0]  side_end;

  // LANES, ONE PER MACRO
  op_kind_t [1:0]                         r_kind;
  op_kind_t [1:0]                         c_kind;
  logic [1:0][7:0]                        r_addr;
  logic [1:0][7:0]                        c_addr;
  stab_row_t [1:0]                        read_row;
  stab_row_t [1:0]                        fwd_row;
  logic [1:0]                             fwd_hit;
  logic [1:0]                             res_hit;
  stab_row_t [1:0]                        res_row;
  stab_row_t [1:0]                        row_sel;
  stab_row_t [1:0]                        new_row;
  logic [1:0]                             c_write;
  logic [1:0][WBUF_DEPTH-1:0]             wb_valid;
  logic [1:0][WBUF_DEPTH-1:0][7:0]        wb_addr;
  stab_row_t [1:0][WBUF_DEPTH-1:0]        wb_row;

  // SHARED PAYLOAD STAGES
  logic         adv_r_valid;
  logic         adv_r_retry;
  logic [2:0]   adv_r_entry;
  ack_advance_t adv_r;
  logic [61:0]  adv_r_end;
  logic         adv_c_valid;
  logic         adv_c_retry;
  logic [2:0]   adv_c_entry;
  ack_advance_t adv_c;
  logic [61:0]  adv_c_end;
  logic         fc_r_valid;
  fc_record_t   fc_r;
  logic         fc_c_valid;
  fc_record_t   fc_c;

  // ISSUE
  logic [1:0]                     lookup_lane;
  logic [1:0]                     lane_open;
  logic [1:0]                     room;
  logic                           rmw_in_pipe;
  logic                           advq_head;
  logic                           advq_skip;
  logic                           side_free;
  logic [RETRY_DEPTH-1:0]         retry_blocked;
  logic [RETRY_DEPTH-1:0]         retry_eligible;
  logic [RETRY_DEPTH-1:0]         retry_first;
  logic [RETRY_DEPTH-1:0]         retry_go;
  logic [2:0]                     retry_entry;
  ack_advance_t                   retry_pick;
  logic                           adv_retry;
  logic                           adv_cand;
  ack_advance_t                   adv_pick;
  logic                           adv_lane;
  logic                           fc_lane;
  logic                           cmd_lane;
  logic                           adv_want;
  logic                           fc_want;
  logic                           clash;
  logic                           fc_turn;
  logic                           adv_go;
  logic                           fc_go;
  logic                           cmd_go;
  op_kind_t [1:0]                 issue_kind;
  logic [1:0]                     wb_go;
  logic [1:0][1:0]                wb_pick;
  logic [1:0]                     mem_ce;
  logic [1:0]                     mem_we;
  logic [1:0][7:0]                mem_addr;
  logic [1:0][127:0]              mem_wdata;
  logic [1:0][127:0]              mem_rdata;

  function automatic logic is_rmw(input op_kind_t kind);
    return kind == OP_ADVANCE || kind == OP_RECORD || kind == OP_COMMAND;
  endfunction

  assign rmw_in_pipe = is_rmw(r_kind[0]) || is_rmw(r_kind[1]) || is_rmw(c_kind[0]) || is_rmw(c_kind[1]);

  // Room is counted for every read-modify-write in flight, so a result always finds a write buffer entry.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [2:0] used;
      used = 3'(is_rmw(r_kind[m])) + 3'(is_rmw(c_kind[m]));
      for (int k = 0; k < WBUF_DEPTH; k++) begin
        used = used + 3'(wb_valid[m][k]);
      end
      lookup_lane[m] = !init_busy && lookup_valid && lookup_handle[0] == 1'(m);
      lane_open[m]   = !init_busy && !lookup_lane[m];
      room[m]        = used < 3'(WBUF_DEPTH);
    end
  end

  // A parked advance is tried again, ahead of newer advances, when the side table has a free entry or
  // its kick is set. The entry is chosen a cycle ahead into retry_next, so only a one-hot select and the
  // valid bits lie on the macro address path. A side table that fills in that cycle costs one retry
  // that finds it full and stays parked.
  assign advq_head = advq_count != '0 && advq_live[advq_rd];
  assign advq_skip = advq_count != '0 && !advq_live[advq_rd];
  assign adv_retry = |(retry_next & retry_valid);
  assign adv_cand  = adv_retry || advq_head;

  always_comb begin
    retry_pick  = '0;
    retry_entry = '0;
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      if (retry_next[i]) begin
        retry_pick  = retry_pick | retry_op[i];
        retry_entry = retry_entry | 3'(i);
      end
    end
  end

  assign adv_pick = adv_retry ? retry_pick : advq_op[advq_rd];

  assign adv_lane = adv_pick.handle[0];
  assign fc_lane  = fcq_op[fcq_rd].handle[0];
  assign cmd_lane = cmd_q.handle[0];

  // Advances of one handle issue at least two cycles apart, so the side table match taken in stage R
  // is still exact in stage C.
  assign adv_want = !cmd_pending && adv_cand && lane_open[adv_lane] && room[adv_lane]
                 && !(adv_r_valid && adv_r.handle == adv_pick.handle);
  assign fc_want  = !cmd_pending && fcq_count != '0 && lane_open[fc_lane] && room[fc_lane];
  assign clash    = adv_want && fc_want && adv_lane == fc_lane;
  assign adv_go   = adv_want && !(clash && fc_turn);
  assign fc_go    = fc_want && !(clash && !fc_turn);
  assign cmd_go   = cmd_pending && !cmd_issued && !rmw_in_pipe && lane_open[cmd_lane] && room[cmd_lane];

  // NEXT RETRY
  // An entry is left out while an advance of its handle issues or is in stage R, as that advance will be
  // in stage R or C when the entry issues. This also leaves out the entry issued in this cycle, whose
  // busy bit is only set at the clock edge.
  assign side_free = !(&side_valid);

  always_comb begin
    retry_go = '0;
    retry_go[retry_entry] = adv_go && adv_retry;
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      retry_blocked[i] = (adv_go && retry_op[i].handle == adv_pick.handle)
                      || (adv_r_valid && retry_op[i].handle == adv_r.handle);
    end
    retry_eligible = retry_valid & ~retry_busy & ~retry_blocked & (retry_kick | {RETRY_DEPTH{side_free}});
    retry_first = '0;
    for (int i = RETRY_DEPTH - 1; i >= 0; i--) begin
      if (retry_eligible[i]) begin
        retry_first    = '0;
        retry_first[i] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (lookup_lane[m]) begin
        issue_kind[m] = OP_LOOKUP;
      end else if (cmd_go && cmd_lane == 1'(m)) begin
        issue_kind[m] = OP_COMMAND;
      end else if (adv_go && adv_lane == 1'(m)) begin
        issue_kind[m] = OP_ADVANCE;
      end else if (fc_go && fc_lane == 1'(m)) begin
        issue_kind[m] = OP_RECORD;
      end else begin
        issue_kind[m] = OP_NONE;
      end

      wb_pick[m] = '0;
      for (int k = WBUF_DEPTH - 1; k >= 0; k--) begin
        if (wb_valid[m][k]) begin
          wb_pick[m] = 2'(k);
        end
      end
      wb_go[m] = !init_busy && issue_kind[m] == OP_NONE && |wb_valid[m];

      mem_ce[m]    = init_busy || wb_go[m] || issue_kind[m] != OP_NONE;
      mem_we[m]    = init_busy || wb_go[m];
      mem_wdata[m] = init_busy ? '0 : wb_row[m][wb_pick[m]];
      case (issue_kind[m])
        OP_LOOKUP:  mem_addr[m] = lookup_handle[8:1];
        OP_COMMAND: mem_addr[m] = cmd_q.handle[8:1];
        OP_ADVANCE: mem_addr[m] = adv_pick.handle[8:1];
        OP_RECORD:  mem_addr[m] = fcq_op[fcq_rd].handle[8:1];
        default:    mem_addr[m] = wb_addr[m][wb_pick[m]];
      endcase
      if (init_busy) begin
        mem_addr[m] = init_index;
      end
    end
  end

  // MACROS
  for (genvar m = 0; m < 2; m++) begin : g_stab
    rfr_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (mem_ce[m]),
      .we      (mem_we[m]),
      .addr    (mem_addr[m]),
      .wdata   (mem_wdata[m]),
      .rdata   (mem_rdata[m])
    );
  end

  // LANE PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_kind <= {OP_NONE, OP_NONE};
      c_kind <= {OP_NONE, OP_NONE};
    end else begin
      r_kind <= issue_kind;
      c_kind <= r_kind;
    end
  end

  always_ff @(posedge clk) begin
    r_addr <= mem_addr;
    c_addr <= r_addr;
  end

  // STAGE R
  // The macro word is captured only in the cycle after a read, and a row still in the write buffer
  // is taken from there instead.
  for (genvar m = 0; m < 2; m++) begin : g_read
    logic gclk_read;
    logic hit;
    stab_row_t hit_row;

    always_comb begin
      hit     = 1'b0;
      hit_row = '0;
      for (int k = 0; k < WBUF_DEPTH; k++) begin
        if (wb_valid[m][k] && wb_addr[m][k] == r_addr[m]) begin
          hit     = 1'b1;
          hit_row = hit_row | wb_row[m][k];
        end
      end
    end

    rfr_clock_gate u_gate (
      .clk     (clk),
      .en      (r_kind[m] != OP_NONE),
      .test_en (scan_en),
      .gclk    (gclk_read)
    );

    stab_row_t read_q;
    stab_row_t fwd_q;
    logic fwd_hit_q;
    logic res_hit_q;

    always_ff @(posedge gclk_read) begin
      read_q    <= mem_rdata[m];
      fwd_q     <= hit_row;
      fwd_hit_q <= hit;
      res_hit_q <= c_kind[m] != OP_NONE && c_addr[m] == r_addr[m];
    end

    assign read_row[m] = read_q;
    assign fwd_row[m]  = fwd_q;
    assign fwd_hit[m]  = fwd_hit_q;
    assign res_hit[m]  = res_hit_q;
  end

  // STAGE C ROW SELECT
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (res_hit[m]) begin
        row_sel[m] = res_row[m];
      end else if (fwd_hit[m]) begin
        row_sel[m] = fwd_row[m];
      end else begin
        row_sel[m] = read_row[m];
      end
    end
  end

  assign lookup_ack_off  = row_sel[c_kind[1] == OP_LOOKUP].ack_off;
  assign lookup_fc_value = row_sel[c_kind[1] == OP_LOOKUP].fc_value;

  // ACK ADVANCE
  // A row that has lost a range keeps none above A, so a range above A is dropped there.
  logic [61:0] adv_ack_off;
  logic [61:0] adv_new_ack_off;
  logic        adv_trim_lost;
  logic        adv_start_le;
  logic        advance;
  logic        above;
  logic        insert;
  logic        dropped;

  assign adv_ack_off     = row_sel[adv_c.handle[0]].ack_off;
  assign adv_trim_lost   = row_sel[adv_c.handle[0]][TRIM_LOST];
  assign adv_start_le    = adv_c.offset <= adv_ack_off;
  assign adv_new_ack_off = c_fold_any ? c_fold_end : adv_c_end;
  assign advance         = adv_c_valid && adv_start_le && adv_ack_off < adv_c_end;
  assign above           = adv_c_valid && !adv_start_le && adv_c.length != '0;
  assign insert          = above && !adv_trim_lost;
  assign dropped         = above && adv_trim_lost;

  // SIDE TABLE MATCH
  // Ranges of one handle are kept disjoint and not touching, so at most one range holds a given
  // offset and the fold and merge results are one-hot selects.
  logic [SIDE_ENTRIES-1:0] r_same;
  logic [SIDE_ENTRIES-1:0] r_fold;
  logic [SIDE_ENTRIES-1:0] r_fold_hit;
  logic [SIDE_ENTRIES-1:0] r_overlap;
  logic [SIDE_ENTRIES-1:0] r_low;
  logic [SIDE_ENTRIES-1:0] r_high;
  logic [61:0]             r_fold_end;
  logic [61:0]             r_low_start;
  logic [61:0]             r_high_end;
  logic [2:0]              r_first_overlap;

  always_comb begin
    r_fold_end      = '0;
    r_low_start     = '0;
    r_high_end      = '0;
    r_first_overlap = '0;
    for (int i = SIDE_ENTRIES - 1; i >= 0; i--) begin
      logic start_le_end;
      logic end_gt_end;
      r_same[i]     = side_valid[i] && side_handle[i] == adv_r.handle;
      start_le_end  = side_start[i] <= adv_r_end;
      end_gt_end    = side_end[i] > adv_r_end;
      r_fold[i]     = r_same[i] && start_le_end;
      r_fold_hit[i] = r_fold[i] && end_gt_end;
      r_overlap[i]  = r_fold[i] && adv_r.offset <= side_end[i];
      r_low[i]      = r_overlap[i] && side_start[i] < adv_r.offset;
      r_high[i]     = r_overlap[i] && end_gt_end;
      r_fold_end    = r_fold_end | (r_fold_hit[i] ? side_end[i] : '0);
      r_low_start   = r_low_start | (r_low[i] ? side_start[i] : '0);
      r_high_end    = r_high_end | (r_high[i] ? side_end[i] : '0);
      if (r_overlap[i]) begin
        r_first_overlap = 3'(i);
      end
    end
  end

  // PARKED ENTRY MATCH
  logic [RETRY_DEPTH-1:0] r_park_same;

  always_comb begin
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      r_park_same[i] = retry_valid[i] && retry_op[i].handle == adv_r.handle;
    end
  end

  logic [SIDE_ENTRIES-1:0] c_same;
  logic [RETRY_DEPTH-1:0]  c_park_same;
  logic [SIDE_ENTRIES-1:0] c_fold;
  logic [SIDE_ENTRIES-1:0] c_overlap;
  logic                    c_fold_any;
  logic                    c_low_any;
  logic                    c_high_any;
  logic [61:0]             c_fold_end;
  logic [61:0]             c_low_start;
  logic [61:0]             c_high_end;
  logic [2:0]              c_first_overlap;

  always_ff @(posedge clk) begin
    c_same          <= r_same;
    c_park_same     <= r_park_same;
    c_fold          <= r_fold;
    c_overlap       <= r_overlap;
    c_fold_any      <= |r_fold_hit;
    c_low_any       <= |r_low;
    c_high_any      <= |r_high;
    c_fold_end      <= r_fold_end;
    c_low_start     <= r_low_start;
    c_high_end      <= r_high_end;
    c_first_overlap <= r_first_overlap;
  end

  // SIDE TABLE UPDATE
  logic [2:0]              first_free;
  logic [2:0]              place;
  logic                    insert_ok;
  logic                    full;
  logic                    forget;
  logic                    open_c;
  logic [61:0]             merged_start;
  logic [61:0]             merged_end;
  logic [SIDE_ENTRIES-1:0] side_write;
  logic [SIDE_ENTRIES-1:0] side_clear;

  assign open_c = (c_kind[0] == OP_COMMAND || c_kind[1] == OP_COMMAND) && cmd_q.op == STAB_CMD_OPEN;

  always_comb begin
    first_free = '0;
    for (int i = SIDE_ENTRIES - 1; i >= 0; i--) begin
      if (!side_valid[i]) begin
        first_free = 3'(i);
      end
    end
  end

  assign merged_start = c_low_any ? c_low_start : adv_c.offset;
  assign merged_end   = c_high_any ? c_high_end : adv_c_end;
  assign place        = |c_overlap ? c_first_overlap : first_free;
  assign insert_ok    = insert && (|c_overlap || !(&side_valid));
  assign full         = insert && !(|c_overlap) && &side_valid;

  always_comb begin
    for (int i = 0; i < SIDE_ENTRIES; i++) begin
      side_write[i] = insert_ok && place == 3'(i);
      side_clear[i] = (advance && c_fold[i])
                   || (insert_ok && c_overlap[i])
                   || (forget && c_same[i])
                   || (open_c && side_valid[i] && side_handle[i] == cmd_q.handle);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else begin
      for (int i = 0; i < SIDE_ENTRIES; i++) begin
        if (side_write[i]) begin
          side_valid[i] <= 1'b1;
        end else if (side_clear[i]) begin
          side_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SIDE_ENTRIES; i++) begin
      if (side_write[i]) begin
        side_handle[i] <= adv_c.handle;
        side_start[i]  <= merged_start;
        side_end[i]    <= merged_end;
      end
    end
  end

  // PARKING
  // A new range that finds every parking entry taken too is forgotten, and its row loses trimming
  // above A. A retried range is never forgotten.
  logic       retry_free;
  logic [2:0] retry_place;
  logic       park;
  logic       forget_above;
  logic       adv_write;

  always_comb begin
    retry_place = '0;
    for (int i = RETRY_DEPTH - 1; i >= 0; i--) begin
      if (!retry_valid[i]) begin
        retry_place = 3'(i);
      end
    end
  end

  assign retry_free      = !(&retry_valid);
  assign park            = full && !adv_c_retry && retry_free;
  assign forget          = full && !adv_c_retry && !retry_free;
  assign side_table_full = forget || (dropped && !adv_c_retry);

  // The row write of an advance is selected by the start compare, so the forget terms stay off the
  // write buffer enable, which is a near-critical path.
  assign forget_above = adv_c_valid && adv_c.length != '0 && !adv_trim_lost && !(|c_overlap) && &side_valid
                     && !adv_c_retry && !retry_free;
  assign adv_write    = adv_start_le ? advance : forget_above;

  // FLOW CONTROL RECORD
  logic raise;

  assign raise = fc_c_valid && fc_c.value > row_sel[fc_c.handle[0]].fc_value;

  // NEW ROW
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      new_row[m] = row_sel[m];
      c_write[m] = 1'b0;
      case (c_kind[m])
        OP_ADVANCE: begin
          if (advance) begin
            new_row[m].ack_off = adv_new_ack_off;
          end
          if (forget) begin
            new_row[m][TRIM_LOST] = 1'b1;
          end
          c_write[m] = adv_write;
        end
        OP_RECORD: begin
          if (raise) begin
            new_row[m].fc_value = fc_c.value;
            c_write[m] = 1'b1;
          end
        end
        OP_COMMAND: begin
          if (cmd_q.op == STAB_CMD_WRITE) begin
            new_row[m]            = cmd_q.wdata;
            new_row[m][TRIM_LOST] = row_sel[m][TRIM_LOST];
            c_write[m]            = 1'b1;
          end else if (cmd_q.op == STAB_CMD_OPEN) begin
            new_row[m] = '0;
            c_write[m] = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // RESULT AND WRITE BUFFER
  // A result for a row already buffered replaces that entry, even one being written back in the
  // same cycle, so each row has at most one entry.
  logic [1:0][1:0] wb_place;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic       hit;
      logic [1:0] hit_index;
      logic [1:0] free_index;
      hit        = 1'b0;
      hit_index  = '0;
      free_index = '0;
      for (int k = WBUF_DEPTH - 1; k >= 0; k--) begin
        if (wb_valid[m][k] && wb_addr[m][k] == c_addr[m]) begin
          hit       = 1'b1;
          hit_index = 2'(k);
        end
        if (!wb_valid[m][k]) begin
          free_index = 2'(k);
        end
      end
      wb_place[m] = hit ? hit_index : free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (wb_go[m]) begin
          wb_valid[m][wb_pick[m]] <= 1'b0;
        end
        if (c_write[m]) begin
          wb_valid[m][wb_place[m]] <= 1'b1;
        end
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_lane
    logic gclk_result;

    rfr_clock_gate u_result_gate (
      .clk     (clk),
      .en      (c_kind[m] != OP_NONE),
      .test_en (scan_en),
      .gclk    (gclk_result)
    );

    stab_row_t result_q;

    always_ff @(posedge gclk_result) begin
      result_q <= new_row[m];
    end

    assign res_row[m] = result_q;
  end

  // The write buffer is loaded late in the cycle, after the compare, so it uses plain enables.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < WBUF_DEPTH; k++) begin
        if (c_write[m] && wb_place[m] == 2'(k)) begin
          wb_addr[m][k] <= c_addr[m];
          wb_row[m][k]  <= new_row[m];
        end
      end
    end
  end

  // PAYLOAD STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adv_r_valid <= 1'b0;
      adv_c_valid <= 1'b0;
      fc_r_valid  <= 1'b0;
      fc_c_valid  <= 1'b0;
      fc_turn     <= 1'b0;
    end else begin
      adv_r_valid <= adv_go;
      adv_c_valid <= adv_r_valid;
      fc_r_valid  <= fc_go;
      fc_c_valid  <= fc_r_valid;
      if (clash) begin
        fc_turn <= adv_go;
      end
    end
  end

  always_ff @(posedge clk) begin
    adv_r       <= adv_pick;
    adv_r_end   <= adv_pick.offset + 62'(adv_pick.length);
    adv_r_retry <= adv_retry;
    adv_r_entry <= retry_entry;
    adv_c       <= adv_r;
    adv_c_end   <= adv_r_end;
    adv_c_retry <= adv_r_retry;
    adv_c_entry <= adv_r_entry;
    fc_r        <= fcq_op[fcq_rd];
    fc_c        <= fc_r;
  end

  // QUEUES
  // OPEN drops the queued and held advances of its handle when it reaches stage C, where no other
  // read-modify-write is in flight.
  logic advq_push;
  logic advq_pop;
  logic fcq_push;
  logic fcq_pop;

  assign adv_ready = advq_count < 3'(QUEUE_DEPTH);
  assign fc_ready  = fcq_count < 3'(QUEUE_DEPTH);
  assign advq_push = adv_valid && adv_ready;
  assign advq_pop  = (adv_go && !adv_retry) || advq_skip;
  assign fcq_push  = fc_valid && fc_ready;
  assign fcq_pop   = fc_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advq_live  <= '0;
      advq_wr    <= '0;
      advq_rd    <= '0;
      advq_count <= '0;
      fcq_wr     <= '0;
      fcq_rd     <= '0;
      fcq_count  <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (open_c && advq_op[i].handle == cmd_q.handle) begin
          advq_live[i] <= 1'b0;
        end
      end

      if (advq_push) begin
        advq_live[advq_wr] <= 1'b1;
        advq_wr <= advq_wr + 2'd1;
      end
      if (advq_pop) begin
        advq_rd <= advq_rd + 2'd1;
      end
      advq_count <= advq_count + 3'(advq_push) - 3'(advq_pop);

      if (fcq_push) begin
        fcq_wr <= fcq_wr + 2'd1;
      end
      if (fcq_pop) begin
        fcq_rd <= fcq_rd + 2'd1;
      end
      fcq_count <= fcq_count + 3'(fcq_push) - 3'(fcq_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (advq_push) begin
      advq_op[advq_wr] <= adv;
    end
    if (fcq_push) begin
      fcq_op[fcq_wr] <= fc;
    end
  end

  // KICKS
  // An advance kicks the parked entries of its row whose start the new A reached. The start compares
  // are made a cycle after stage C from registered copies of the handle and the new A, to keep them off
  // the stage C paths. An entry parked in that cycle is not valid yet and is not kicked, which is
  // right, because it was compared against the row that already held the new A.
  logic [RETRY_DEPTH-1:0] retry_reached;
  logic [RETRY_DEPTH-1:0] retry_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kick_valid <= 1'b0;
    end else begin
      kick_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (adv_c_valid) begin
      kick_handle  <= adv_c.handle;
      kick_ack_off <= adv_new_ack_off;
    end
  end

  always_comb begin
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      retry_reached[i] = kick_valid && retry_valid[i] && retry_op[i].handle == kick_handle
                      && retry_op[i].offset <= kick_ack_off;
    end
  end

  // RETRY ENTRIES
  // A forgotten range or an open drops the parked ranges of its row with their kicks. The issue rule
  // keeps a retry of that row from issuing then, and one that did would be left to its own stage C,
  // which finds the row trim_lost and frees the entry. A dropped entry still named by retry_next does
  // not issue, because adv_retry also needs its valid bit.
  always_comb begin
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      retry_drop[i] = (open_c && retry_op[i].handle == cmd_q.handle)
                   || (forget && c_park_same[i] && !retry_go[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= '0;
      retry_busy  <= '0;
      retry_kick  <= '0;
      retry_next  <= '0;
    end else begin
      retry_next <= retry_first;
      for (int i = 0; i < RETRY_DEPTH; i++) begin
        if (retry_go[i]) begin
          retry_busy[i] <= 1'b1;
          retry_kick[i] <= 1'b0;
        end
        if (retry_reached[i] || (insert_ok && c_park_same[i])) begin
          retry_kick[i] <= 1'b1;
        end
      end
      if (adv_c_valid && adv_c_retry) begin
        retry_busy[adv_c_entry] <= 1'b0;
        if (!full) begin
          retry_valid[adv_c_entry] <= 1'b0;
        end
      end
      if (park) begin
        retry_valid[retry_place] <= 1'b1;
        retry_kick[retry_place]  <= 1'b0;
      end
      for (int i = 0; i < RETRY_DEPTH; i++) begin
        if (retry_drop[i]) begin
          retry_valid[i] <= 1'b0;
          retry_kick[i]  <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      retry_op[retry_place] <= adv_c;
    end
  end

  // COMMANDS
  logic cmd_done;

  assign cmd_done       = c_kind[0] == OP_COMMAND || c_kind[1] == OP_COMMAND;
  assign stab_cmd_ready = !cmd_pending;
  assign cmd_hold       = cmd_pending && !cmd_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pending    <= 1'b0;
      cmd_issued     <= 1'b0;
      stab_rsp_valid <= 1'b0;
    end else begin
      stab_rsp_valid <= cmd_done;
      if (stab_cmd_valid && stab_cmd_ready) begin
        cmd_pending <= 1'b1;
      end
      if (cmd_go) begin
        cmd_issued <= 1'b1;
      end
      if (cmd_done) begin
        cmd_pending <= 1'b0;
        cmd_issued  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stab_cmd_valid && stab_cmd_ready) begin
      cmd_q <= stab_cmd;
    end
    if (cmd_done) begin
      if (cmd_q.op == STAB_CMD_READ) begin
        stab_rsp <= row_sel[cmd_lane];
      end else if (cmd_q.op == STAB_CMD_WRITE) begin
        stab_rsp <= cmd_q.wdata;
      end else begin
        stab_rsp <= '0;
      end
    end
  end

endmodule
