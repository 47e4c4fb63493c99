--- a/rtl/rfr_frame.sv
+++ b/rtl/rfr_frame.sv
@@ -51,6 +51,7 @@
   logic        m_valid;
   walk_frame_t m_frame;
   logic        m_lookup;
+  logic        cmd_hold;
 
   rfr_merge #(.NUM_WALKERS(NUM_WALKERS)) u_merge (
     .clk       (clk),
@@ -62,6 +63,7 @@
     .kill      (kill),
     .credit    (credit),
     .init_busy (init_busy),
+    .hold      (cmd_hold),
     .m_valid   (m_valid),
     .m_frame   (m_frame),
     .m_lookup  (m_lookup)
@@ -91,6 +93,7 @@
     .stab_cmd_ready  (stab_cmd_ready),
     .stab_rsp_valid  (stab_rsp_valid),
     .stab_rsp        (stab_rsp),
+    .cmd_hold        (cmd_hold),
     .init_busy       (init_busy),
     .init_index      (init_index),
     .side_table_full (side_table_full)
--- a/rtl/rfr_merge.sv
+++ b/rtl/rfr_merge.sv
@@ -15,6 +15,7 @@
   input  kill_t                         kill,
   input  logic                          credit,
   input  logic                          init_busy,
+  input  logic                          hold,      // stream table command waits to issue
 
   output logic                          m_valid,
   output walk_frame_t                   m_frame,
@@ -56,7 +57,7 @@
     end
   end
 
-  assign pop = found && credit && !init_busy;
+  assign pop = found && credit && !init_busy && !hold;
 
   always_comb begin
     wq_pop = '0;
--- a/rtl/rfr_stab.sv
+++ b/rtl/rfr_stab.sv
@@ -24,6 +24,7 @@
   output logic          stab_cmd_ready,
   output logic          stab_rsp_valid,
   output stab_row_t     stab_rsp,
+  output logic          cmd_hold,         // command waits to issue
 
   input  logic          init_busy,
   input  logic [7:0]    init_index,
@@ -32,9 +33,10 @@
 );
 
   localparam int QUEUE_DEPTH  = 4;
-  localparam int RETRY_DEPTH  = 2;
+  localparam int RETRY_DEPTH  = 8;
   localparam int WBUF_DEPTH   = 4;
   localparam int SIDE_ENTRIES = 8;
+  localparam int TRIM_LOST    = 124;  // row bit
 
   typedef enum logic [2:0] {
     OP_NONE,
@@ -55,6 +57,11 @@
   ack_advance_t [RETRY_DEPTH-1:0] retry_op;
   logic [RETRY_DEPTH-1:0]         retry_valid;
   logic [RETRY_DEPTH-1:0]         retry_busy;   // retried advance in flight
+  logic [RETRY_DEPTH-1:0]         retry_kick;   // A reached the start, or a range of the row was kept
+  logic [RETRY_DEPTH-1:0]         retry_next;   // entry to try next, one-hot
+  logic                           kick_valid;   // A moved in stage C a cycle ago
+  logic [8:0]                     kick_handle;
+  logic [61:0]                    kick_ack_off;
 
   // RECORD QUEUE
   fc_record_t [QUEUE_DEPTH-1:0]   fcq_op;
@@ -93,12 +100,12 @@
   // SHARED PAYLOAD STAGES
   logic         adv_r_valid;
   logic         adv_r_retry;
-  logic         adv_r_entry;
+  logic [2:0]   adv_r_entry;
   ack_advance_t adv_r;
   logic [61:0]  adv_r_end;
   logic         adv_c_valid;
   logic         adv_c_retry;
-  logic         adv_c_entry;
+  logic [2:0]   adv_c_entry;
   ack_advance_t adv_c;
   logic [61:0]  adv_c_end;
   logic         fc_r_valid;
@@ -113,8 +120,13 @@
   logic                           rmw_in_pipe;
   logic                           advq_head;
   logic                           advq_skip;
-  logic                           retry_ready;
-  logic                           retry_entry;
+  logic                           side_free;
+  logic [RETRY_DEPTH-1:0]         retry_blocked;
+  logic [RETRY_DEPTH-1:0]         retry_eligible;
+  logic [RETRY_DEPTH-1:0]         retry_first;
+  logic [RETRY_DEPTH-1:0]         retry_go;
+  logic [2:0]                     retry_entry;
+  ack_advance_t                   retry_pick;
   logic                           adv_retry;
   logic                           adv_cand;
   ack_advance_t                   adv_pick;
@@ -157,15 +169,27 @@
     end
   end
 
-  // A held advance stays in the retry buffer until it finds room, and is tried again whenever the side
-  // table has a free entry, ahead of newer advances.
-  assign advq_head   = advq_count != '0 && advq_live[advq_rd];
-  assign advq_skip   = advq_count != '0 && !advq_live[advq_rd];
-  assign retry_ready = |(retry_valid & ~retry_busy);
-  assign retry_entry = !(retry_valid[0] && !retry_busy[0]);
-  assign adv_retry   = retry_ready && !(&side_valid);
-  assign adv_cand    = adv_retry || advq_head;
-  assign adv_pick    = adv_retry ? retry_op[retry_entry] : advq_op[advq_rd];
+  // A parked advance is tried again, ahead of newer advances, when the side table has a free entry or
+  // its kick is set. The entry is chosen a cycle ahead into retry_next, so only a one-hot select and the
+  // valid bits lie on the macro address path. A side table that fills in that cycle costs one retry
+  // that finds it full and stays parked.
+  assign advq_head = advq_count != '0 && advq_live[advq_rd];
+  assign advq_skip = advq_count != '0 && !advq_live[advq_rd];
+  assign adv_retry = |(retry_next & retry_valid);
+  assign adv_cand  = adv_retry || advq_head;
+
+  always_comb begin
+    retry_pick  = '0;
+    retry_entry = '0;
+    for (int i = 0; i < RETRY_DEPTH; i++) begin
+      if (retry_next[i]) begin
+        retry_pick  = retry_pick | retry_op[i];
+        retry_entry = retry_entry | 3'(i);
+      end
+    end
+  end
+
+  assign adv_pick = adv_retry ? retry_pick : advq_op[advq_rd];
 
   assign adv_lane = adv_pick.handle[0];
   assign fc_lane  = fcq_op[fcq_rd].handle[0];
@@ -181,6 +205,29 @@
   assign fc_go    = fc_want && !(clash && !fc_turn);
   assign cmd_go   = cmd_pending && !cmd_issued && !rmw_in_pipe && lane_open[cmd_lane] && room[cmd_lane];
 
+  // NEXT RETRY
+  // An entry is left out while an advance of its handle issues or is in stage R, as that advance will be
+  // in stage R or C when the entry issues. This also leaves out the entry issued in this cycle, whose
+  // busy bit is only set at the clock edge.
+  assign side_free = !(&side_valid);
+
+  always_comb begin
+    retry_go = '0;
+    retry_go[retry_entry] = adv_go && adv_retry;
+    for (int i = 0; i < RETRY_DEPTH; i++) begin
+      retry_blocked[i] = (adv_go && retry_op[i].handle == adv_pick.handle)
+                      || (adv_r_valid && retry_op[i].handle == adv_r.handle);
+    end
+    retry_eligible = retry_valid & ~retry_busy & ~retry_blocked & (retry_kick | {RETRY_DEPTH{side_free}});
+    retry_first = '0;
+    for (int i = RETRY_DEPTH - 1; i >= 0; i--) begin
+      if (retry_eligible[i]) begin
+        retry_first    = '0;
+        retry_first[i] = 1'b1;
+      end
+    end
+  end
+
   always_comb begin
     for (int m = 0; m < 2; m++) begin
       if (lookup_lane[m]) begin
@@ -309,17 +356,29 @@
   assign lookup_fc_value = row_sel[c_kind[1] == OP_LOOKUP].fc_value;
 
   // ACK ADVANCE
+  // A row that has lost a range keeps none above A, so a range above A is dropped there.
   logic [61:0] adv_ack_off;
+  logic [61:0] adv_new_ack_off;
+  logic        adv_trim_lost;
+  logic        adv_start_le;
   logic        advance;
+  logic        above;
   logic        insert;
+  logic        dropped;
 
-  assign adv_ack_off = row_sel[adv_c.handle[0]].ack_off;
-  assign advance     = adv_c_valid && adv_c.offset <= adv_ack_off && adv_ack_off < adv_c_end;
-  assign insert      = adv_c_valid && adv_c.offset > adv_ack_off && adv_c.length != '0;
+  assign adv_ack_off     = row_sel[adv_c.handle[0]].ack_off;
+  assign adv_trim_lost   = row_sel[adv_c.handle[0]][TRIM_LOST];
+  assign adv_start_le    = adv_c.offset <= adv_ack_off;
+  assign adv_new_ack_off = c_fold_any ? c_fold_end : adv_c_end;
+  assign advance         = adv_c_valid && adv_start_le && adv_ack_off < adv_c_end;
+  assign above           = adv_c_valid && !adv_start_le && adv_c.length != '0;
+  assign insert          = above && !adv_trim_lost;
+  assign dropped         = above && adv_trim_lost;
 
   // SIDE TABLE MATCH
   // Ranges of one handle are kept disjoint and not touching, so at most one range holds a given
   // offset and the fold and merge results are one-hot selects.
+  logic [SIDE_ENTRIES-1:0] r_same;
   logic [SIDE_ENTRIES-1:0] r_fold;
   logic [SIDE_ENTRIES-1:0] r_fold_hit;
   logic [SIDE_ENTRIES-1:0] r_overlap;
@@ -336,13 +395,12 @@
     r_high_end      = '0;
     r_first_overlap = '0;
     for (int i = SIDE_ENTRIES - 1; i >= 0; i--) begin
-      logic same;
       logic start_le_end;
       logic end_gt_end;
-      same          = side_valid[i] && side_handle[i] == adv_r.handle;
+      r_same[i]     = side_valid[i] && side_handle[i] == adv_r.handle;
       start_le_end  = side_start[i] <= adv_r_end;
       end_gt_end    = side_end[i] > adv_r_end;
-      r_fold[i]     = same && start_le_end;
+      r_fold[i]     = r_same[i] && start_le_end;
       r_fold_hit[i] = r_fold[i] && end_gt_end;
       r_overlap[i]  = r_fold[i] && adv_r.offset <= side_end[i];
       r_low[i]      = r_overlap[i] && side_start[i] < adv_r.offset;
@@ -356,6 +414,17 @@
     end
   end
 
+  // PARKED ENTRY MATCH
+  logic [RETRY_DEPTH-1:0] r_park_same;
+
+  always_comb begin
+    for (int i = 0; i < RETRY_DEPTH; i++) begin
+      r_park_same[i] = retry_valid[i] && retry_op[i].handle == adv_r.handle;
+    end
+  end
+
+  logic [SIDE_ENTRIES-1:0] c_same;
+  logic [RETRY_DEPTH-1:0]  c_park_same;
   logic [SIDE_ENTRIES-1:0] c_fold;
   logic [SIDE_ENTRIES-1:0] c_overlap;
   logic                    c_fold_any;
@@ -367,6 +436,8 @@
   logic [2:0]              c_first_overlap;
 
   always_ff @(posedge clk) begin
+    c_same          <= r_same;
+    c_park_same     <= r_park_same;
     c_fold          <= r_fold;
     c_overlap       <= r_overlap;
     c_fold_any      <= |r_fold_hit;
@@ -383,6 +454,7 @@
   logic [2:0]              place;
   logic                    insert_ok;
   logic                    full;
+  logic                    forget;
   logic                    open_c;
   logic [61:0]             merged_start;
   logic [61:0]             merged_end;
@@ -411,6 +483,7 @@
       side_write[i] = insert_ok && place == 3'(i);
       side_clear[i] = (advance && c_fold[i])
                    || (insert_ok && c_overlap[i])
+                   || (forget && c_same[i])
                    || (open_c && side_valid[i] && side_handle[i] == cmd_q.handle);
     end
   end
@@ -439,13 +512,34 @@
     end
   end
 
-  // A new range that finds the retry buffer full too is forgotten, and only that is counted.
-  logic retry_free;
-  logic retry_place;
+  // PARKING
+  // A new range that finds every parking entry taken too is forgotten, and its row loses trimming
+  // above A. A retried range is never forgotten.
+  logic       retry_free;
+  logic [2:0] retry_place;
+  logic       park;
+  logic       forget_above;
+  logic       adv_write;
+
+  always_comb begin
+    retry_place = '0;
+    for (int i = RETRY_DEPTH - 1; i >= 0; i--) begin
+      if (!retry_valid[i]) begin
+        retry_place = 3'(i);
+      end
+    end
+  end
 
   assign retry_free      = !(&retry_valid);
-  assign retry_place     = retry_valid[0];
-  assign side_table_full = full && !adv_c_retry && !retry_free;
+  assign park            = full && !adv_c_retry && retry_free;
+  assign forget          = full && !adv_c_retry && !retry_free;
+  assign side_table_full = forget || (dropped && !adv_c_retry);
+
+  // The row write of an advance is selected by the start compare, so the forget terms stay off the
+  // write buffer enable, which is a near-critical path.
+  assign forget_above = adv_c_valid && adv_c.length != '0 && !adv_trim_lost && !(|c_overlap) && &side_valid
+                     && !adv_c_retry && !retry_free;
+  assign adv_write    = adv_start_le ? advance : forget_above;
 
   // FLOW CONTROL RECORD
   logic raise;
@@ -460,9 +554,12 @@
       case (c_kind[m])
         OP_ADVANCE: begin
           if (advance) begin
-            new_row[m].ack_off = c_fold_any ? c_fold_end : adv_c_end;
-            c_write[m] = 1'b1;
+            new_row[m].ack_off = adv_new_ack_off;
+          end
+          if (forget) begin
+            new_row[m][TRIM_LOST] = 1'b1;
           end
+          c_write[m] = adv_write;
         end
         OP_RECORD: begin
           if (raise) begin
@@ -472,8 +569,9 @@
         end
         OP_COMMAND: begin
           if (cmd_q.op == STAB_CMD_WRITE) begin
-            new_row[m] = cmd_q.wdata;
-            c_write[m] = 1'b1;
+            new_row[m]            = cmd_q.wdata;
+            new_row[m][TRIM_LOST] = row_sel[m][TRIM_LOST];
+            c_write[m]            = 1'b1;
           end else if (cmd_q.op == STAB_CMD_OPEN) begin
             new_row[m] = '0;
             c_write[m] = 1'b1;
@@ -648,14 +746,64 @@
     end
   end
 
+  // KICKS
+  // An advance kicks the parked entries of its row whose start the new A reached. The start compares
+  // are made a cycle after stage C from registered copies of the handle and the new A, to keep them off
+  // the stage C paths. An entry parked in that cycle is not valid yet and is not kicked, which is
+  // right, because it was compared against the row that already held the new A.
+  logic [RETRY_DEPTH-1:0] retry_reached;
+  logic [RETRY_DEPTH-1:0] retry_drop;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      kick_valid <= 1'b0;
+    end else begin
+      kick_valid <= advance;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (adv_c_valid) begin
+      kick_handle  <= adv_c.handle;
+      kick_ack_off <= adv_new_ack_off;
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < RETRY_DEPTH; i++) begin
+      retry_reached[i] = kick_valid && retry_valid[i] && retry_op[i].handle == kick_handle
+                      && retry_op[i].offset <= kick_ack_off;
+    end
+  end
+
   // RETRY ENTRIES
+  // A forgotten range or an open drops the parked ranges of its row with their kicks. The issue rule
+  // keeps a retry of that row from issuing then, and one that did would be left to its own stage C,
+  // which finds the row trim_lost and frees the entry. A dropped entry still named by retry_next does
+  // not issue, because adv_retry also needs its valid bit.
+  always_comb begin
+    for (int i = 0; i < RETRY_DEPTH; i++) begin
+      retry_drop[i] = (open_c && retry_op[i].handle == cmd_q.handle)
+                   || (forget && c_park_same[i] && !retry_go[i]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       retry_valid <= '0;
       retry_busy  <= '0;
+      retry_kick  <= '0;
+      retry_next  <= '0;
     end else begin
-      if (adv_go && adv_retry) begin
-        retry_busy[retry_entry] <= 1'b1;
+      retry_next <= retry_first;
+      for (int i = 0; i < RETRY_DEPTH; i++) begin
+        if (retry_go[i]) begin
+          retry_busy[i] <= 1'b1;
+          retry_kick[i] <= 1'b0;
+        end
+        if (retry_reached[i] || (insert_ok && c_park_same[i])) begin
+          retry_kick[i] <= 1'b1;
+        end
       end
       if (adv_c_valid && adv_c_retry) begin
         retry_busy[adv_c_entry] <= 1'b0;
@@ -663,19 +811,21 @@
           retry_valid[adv_c_entry] <= 1'b0;
         end
       end
-      if (full && !adv_c_retry && retry_free) begin
+      if (park) begin
         retry_valid[retry_place] <= 1'b1;
+        retry_kick[retry_place]  <= 1'b0;
       end
       for (int i = 0; i < RETRY_DEPTH; i++) begin
-        if (open_c && retry_op[i].handle == cmd_q.handle) begin
+        if (retry_drop[i]) begin
           retry_valid[i] <= 1'b0;
+          retry_kick[i]  <= 1'b0;
         end
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (full && !adv_c_retry && retry_free) begin
+    if (park) begin
       retry_op[retry_place] <= adv_c;
     end
   end
@@ -685,6 +835,7 @@
 
   assign cmd_done       = c_kind[0] == OP_COMMAND || c_kind[1] == OP_COMMAND;
   assign stab_cmd_ready = !cmd_pending;
+  assign cmd_hold       = cmd_pending && !cmd_issued;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
