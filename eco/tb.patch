--- a/tb/rfr_model.sv
+++ b/tb/rfr_model.sv
@@ -19,18 +19,23 @@
     int      handle;
     longint  start;
     longint  stop;
+    bit      kick;   // parked: to be tried again
   } range_t;
 
   // ONE COPY OF THE STREAM TABLE
   class rfr_table;
-    localparam int SIDE_ENTRIES  = 8;
-    localparam int RETRY_ENTRIES = 2;
+    localparam int SIDE_ENTRIES = 8;
+    localparam int PARK_ENTRIES = 8;
 
-    longint  ack_off [NUM_ROWS];
-    longint  fc_value [NUM_ROWS];
-    range_t  side[$];
-    range_t  retry[$];
-    longint  forgotten;
+    longint    ack_off [NUM_ROWS];
+    longint    fc_value [NUM_ROWS];
+    bit        trim_lost [NUM_ROWS];
+    bit [2:0]  spare [NUM_ROWS];
+    range_t    side[$];
+    range_t    park[$];
+    longint    forgotten;        // ranges that set trim_lost
+    longint    side_table_full;  // the register: forgotten ranges and ranges dropped on a trim_lost row
+    int        peak;             // most ranges waiting at once
 
     function new();
       clear();
@@ -38,53 +43,57 @@
 
     function void clear();
       for (int h = 0; h < NUM_ROWS; h++) begin
-        ack_off[h]  = 0;
-        fc_value[h] = 0;
+        ack_off[h]   = 0;
+        fc_value[h]  = 0;
+        trim_lost[h] = 0;
+        spare[h]     = 0;
       end
       side.delete();
-      retry.delete();
-      forgotten = 0;
+      park.delete();
+      forgotten       = 0;
+      side_table_full = 0;
+      peak            = 0;
     endfunction
 
-    function bit fold(int handle);
+    function logic [127:0] row(int handle);
+      return {spare[handle], trim_lost[handle], 62'(fc_value[handle]), 62'(ack_off[handle])};
+    endfunction
+
+    // Moves A and folds every side range of the row that it reaches. Parked ranges of the row whose start
+    // A reached are kicked.
+    function void move(int handle, longint stop);
       bit moved;
-      bit any;
+      ack_off[handle] = stop;
       moved = 1;
-      any   = 0;
       while (moved) begin
         moved = 0;
         for (int i = 0; i < side.size(); i++) begin
           if (side[i].handle == handle && side[i].start <= ack_off[handle]) begin
-            if (side[i].stop > ack_off[handle]) begin
-              ack_off[handle] = side[i].stop;
-            end
+            if (side[i].stop > ack_off[handle]) ack_off[handle] = side[i].stop;
             side.delete(i);
             moved = 1;
-            any   = 1;
             break;
           end
         end
       end
-      return any;
+      foreach (park[i]) begin
+        if (park[i].handle == handle && park[i].start <= ack_off[handle]) park[i].kick = 1;
+      end
     endfunction
 
-    // Returns 0 when the range found the side table full.
-    function bit place(int handle, longint offset, longint length);
-      longint stop;
+    // Returns 0 when the range finds no range of its row to merge with and no free side entry.
+    function bit place(int handle, longint start, longint stop);
       range_t merged;
       bit     joined;
-      stop = offset + length;
-      if (offset <= ack_off[handle] && ack_off[handle] < stop) begin
-        ack_off[handle] = stop;
-        if (fold(handle)) begin
-          replay();
-        end
+      if (start <= ack_off[handle] && ack_off[handle] < stop) begin
+        move(handle, stop);
         return 1;
       end
-      if (offset <= ack_off[handle]) return 1;
+      if (start <= ack_off[handle] || stop <= start) return 1;
       merged.handle = handle;
-      merged.start  = offset;
+      merged.start  = start;
       merged.stop   = stop;
+      merged.kick   = 0;
       joined        = 0;
       for (int i = side.size() - 1; i >= 0; i--) begin
         if (side[i].handle == handle && side[i].start <= merged.stop && merged.start <= side[i].stop) begin
@@ -96,31 +105,73 @@
       end
       if (!joined && side.size() >= SIDE_ENTRIES) return 0;
       side.push_back(merged);
+      foreach (park[i]) begin
+        if (park[i].handle == handle) park[i].kick = 1;
+      end
       return 1;
     endfunction
 
-    // RETRY BUFFER
-    function void replay();
-      range_t r;
-      int     n;
-      n = retry.size();
-      for (int i = 0; i < n; i++) begin
-        r = retry.pop_front();
-        if (!place(r.handle, r.start, r.stop - r.start)) retry.push_back(r);
+    // PARKING BUFFER
+    // A parked range is tried again while the side table has a free entry or its kick is set, and a
+    // retry that finds no room leaves it in its entry. A kick comes from an advance that reaches the
+    // range's start or from a range of its row kept in the side table.
+    function void retry();
+      bit again;
+      again = 1;
+      while (again) begin
+        again = 0;
+        for (int i = 0; i < park.size(); i++) begin
+          if (park[i].kick || side.size() < SIDE_ENTRIES) begin
+            range_t r;
+            r = park[i];
+            park[i].kick = 0;
+            if (place(r.handle, r.start, r.stop)) begin
+              for (int k = 0; k < park.size(); k++) begin
+                if (park[k].handle == r.handle && park[k].start == r.start && park[k].stop == r.stop) begin
+                  park.delete(k);
+                  break;
+                end
+              end
+              again = 1;
+              break;
+            end
+          end
+        end
       end
     endfunction
 
+    // Sets trim_lost and drops every range the row holds.
+    function void forget(int handle);
+      trim_lost[handle] = 1;
+      for (int i = side.size() - 1; i >= 0; i--) begin
+        if (side[i].handle == handle) side.delete(i);
+      end
+      for (int i = park.size() - 1; i >= 0; i--) begin
+        if (park[i].handle == handle) park.delete(i);
+      end
+      forgotten++;
+      side_table_full++;
+    endfunction
+
     function void advance(int handle, longint offset, longint length);
       range_t r;
-      if (place(handle, offset, length)) return;
-      if (retry.size() < RETRY_ENTRIES) begin
-        r.handle = handle;
-        r.start  = offset;
-        r.stop   = offset + length;
-        retry.push_back(r);
-      end else begin
-        forgotten++;
+      if (trim_lost[handle] && offset > ack_off[handle] && length > 0) begin
+        side_table_full++;
+        return;
+      end
+      if (!place(handle, offset, offset + length)) begin
+        if (park.size() < PARK_ENTRIES) begin
+          r.handle = handle;
+          r.start  = offset;
+          r.stop   = offset + length;
+          r.kick   = 0;
+          park.push_back(r);
+        end else begin
+          forget(handle);
+        end
       end
+      retry();
+      if (side.size() + park.size() > peak) peak = side.size() + park.size();
     endfunction
 
     function void record(int handle, longint value);
@@ -130,19 +181,33 @@
     endfunction
 
     function void open(int handle);
-      ack_off[handle]  = 0;
-      fc_value[handle] = 0;
+      ack_off[handle]   = 0;
+      fc_value[handle]  = 0;
+      trim_lost[handle] = 0;
+      spare[handle]     = 0;
       for (int i = side.size() - 1; i >= 0; i--) begin
         if (side[i].handle == handle) side.delete(i);
       end
-      for (int i = retry.size() - 1; i >= 0; i--) begin
-        if (retry[i].handle == handle) retry.delete(i);
+      for (int i = park.size() - 1; i >= 0; i--) begin
+        if (park[i].handle == handle) park.delete(i);
       end
+      retry();
     endfunction
 
-    function void write(int handle, longint ack, longint fc);
-      ack_off[handle]  = ack;
-      fc_value[handle] = fc;
+    // Only an open clears trim_lost, so a write keeps it. The side table and the parking buffer are not
+    // touched.
+    function void write(int handle, logic [127:0] value);
+      ack_off[handle]  = longint'(value[61:0]);
+      fc_value[handle] = longint'(value[123:62]);
+      spare[handle]    = value[127:125];
+    endfunction
+
+    function int waiting(int handle);
+      int n;
+      n = 0;
+      foreach (side[i]) n += int'(side[i].handle == handle);
+      foreach (park[i]) n += int'(park[i].handle == handle);
+      return n;
     endfunction
   endclass
 
@@ -525,9 +590,9 @@
       end
     endfunction
 
-    function void write(int handle, longint ack, longint fc);
-      low.write(handle, ack, fc);
-      high.write(handle, ack, fc);
+    function void write(int handle, logic [127:0] value);
+      low.write(handle, value);
+      high.write(handle, value);
     endfunction
 
     // Settles every pending effect at once.
--- a/tb/violane_rfr_tb.sv
+++ b/tb/violane_rfr_tb.sv
@@ -821,10 +821,29 @@
     end
   endtask
 
+  // STAB_CMD BOUND
+  // The stream table answers within 8 core cycles, so a STAB_CMD access has at most this many wait
+  // states in every run, the core-register handshake included.
+  localparam int STAB_APB_BOUND = 6;  // pclk cycles
+
+  int stab_apb_bound = STAB_APB_BOUND;
+  int stab_wait_max  = 0;
+  int stab_commands  = 0;
+
   task automatic stab_command(int op, int handle);
+    logic [31:0] rdata;
     bit error;
-    apb_write(REG_STAB_CMD, (32'(handle) << 16) | 32'(op), error);
-    if (error) fail($sformatf("STAB_CMD op %0d handle %0d ended in error", op, handle));
+    int waits;
+    apb_access(1'b1, REG_STAB_CMD, (32'(handle) << 16) | 32'(op), rdata, error, waits);
+    if (error) begin
+      fail($sformatf("STAB_CMD op %0d handle %0d ended in error", op, handle));
+      return;
+    end
+    stab_commands++;
+    if (waits > stab_wait_max) stab_wait_max = waits;
+    if (waits > stab_apb_bound) begin
+      fail($sformatf("STAB_CMD op %0d handle %0d took %0d wait states, bound %0d", op, handle, waits, stab_apb_bound));
+    end
   endtask
 
   task automatic stab_read(int handle, output stab_row_t row);
@@ -843,7 +862,7 @@
       apb_write(REG_STAB_DATA0 + 12'(4 * i), row[i*32 +: 32], error);
     end
     stab_command(2, handle);
-    model.write(handle, longint'(row.ack_off), longint'(row.fc_value));
+    model.write(handle, row);
   endtask
 
   task automatic read_reg(logic [11:0] address, output logic [31:0] value);
@@ -1495,11 +1514,22 @@
   endtask
 
   task automatic expect_row(int handle);
-    stab_row_t row;
+    stab_row_t    row;
+    logic [127:0] want;
     stab_read(handle, row);
-    if (longint'(row.ack_off) != model.high.ack_off[handle] || longint'(row.fc_value) != model.high.fc_value[handle]) begin
-      fail($sformatf("stream table row %0d reads ack_off %0d fc_value %0d, expected %0d and %0d", handle,
-                     row.ack_off, row.fc_value, model.high.ack_off[handle], model.high.fc_value[handle]));
+    want = model.high.row(handle);
+    if (row !== want) begin
+      fail($sformatf("stream table row %0d reads ack_off %0d fc_value %0d trim_lost %b spare %h, expected %0d, %0d, %b and %h",
+                     handle, row[61:0], row[123:62], row[124], row[127:125], want[61:0], want[123:62], want[124],
+                     want[127:125]));
+    end
+  endtask
+
+  // Premise of a side table case: no range of an earlier case waits.
+  task automatic store_empty(string name);
+    if (model.high.side.size() != 0 || model.high.park.size() != 0) begin
+      fail($sformatf("%s: the model holds %0d side and %0d parked ranges", name, model.high.side.size(),
+                     model.high.park.size()));
     end
   endtask
 
@@ -1527,6 +1557,7 @@
     rfr_packet target;
     longint    previous;
     longint    first_edge;
+    longint    full_before;
 
     // FIN and clipping at, below and above the offset
     ack_frame(40, 0, 1000);
@@ -1598,18 +1629,20 @@
     expect_row(44);
 
     // SIDE TABLE DEADLOCK
-    // Eight ranges above their gaps fill the side table, two more fill the retry buffer and one more is
-    // forgotten. The gap-closing acks then arrive back to back and must all complete.
+    // Eight ranges above their gaps fill the side table, eight more fill the parking buffer and one more
+    // is forgotten. The gap-closing acks then arrive back to back and must all complete.
     $display("case side_table_deadlock");
-    for (int h = 46; h <= 55; h++) ack_frame(h, 100, 100);
+    store_empty("side_table_deadlock");
+    for (int h = 200; h <= 215; h++) ack_frame(h, 100, 100);
     settle();
-    expect_count(REG_SIDE_TABLE_FULL, 0, 0, "SIDE_TABLE_FULL with the retry buffer full");
-    ack_frame(56, 100, 100);
+    expect_count(REG_SIDE_TABLE_FULL, 0, 0, "SIDE_TABLE_FULL with the parking buffer full");
+    ack_frame(216, 100, 100);
     settle();
     if (model.high.forgotten != 1) fail($sformatf("side_table_deadlock: the model forgot %0d ranges", model.high.forgotten));
     expect_count(REG_SIDE_TABLE_FULL, 1, 1, "SIDE_TABLE_FULL after one range too many");
+    expect_row(216);
     closers.delete();
-    for (int h = 46; h <= 56; h++) begin
+    for (int h = 200; h <= 216; h++) begin
       p = single(stream_frame(h, 0, 100, 0));
       queue_packet(p, ACT_NONE, 0);
       closers.push_back(p);
@@ -1636,15 +1669,181 @@
       end
     end
     settle();
-    expect_count(REG_LIST_RECLAIMED, reclaimed_before + 11, reclaimed_before + 11, "LIST_RECLAIMED after the gap-closing acks");
+    expect_count(REG_LIST_RECLAIMED, reclaimed_before + 17, reclaimed_before + 17, "LIST_RECLAIMED after the gap-closing acks");
     expect_count(REG_SIDE_TABLE_FULL, 1, 1, "SIDE_TABLE_FULL after the gap-closing acks");
-    for (int h = 46; h <= 56; h++) expect_row(h);
+    for (int h = 200; h <= 216; h++) expect_row(h);
     frames.delete();
-    frames.push_back(stream_frame(46, 0, 300, 0));
-    frames.push_back(stream_frame(55, 0, 300, 0));
-    frames.push_back(stream_frame(56, 0, 300, 0));
+    frames.push_back(stream_frame(200, 0, 300, 0));
+    frames.push_back(stream_frame(215, 0, 300, 0));
+    frames.push_back(stream_frame(216, 0, 300, 0));
     lose_frames(frames);
 
+    // C6 NINTH ROW
+    // Eight rows hold the side table with ranges above their gaps, so both ranges of a ninth row are
+    // parked. An advance of the ninth row that reaches a parked range kicks it, so it folds while the
+    // eight other rows keep theirs.
+    $display("case c6_ninth_row");
+    store_empty("c6_ninth_row");
+    for (int h = 220; h <= 227; h++) ack_frame(h, 100, 100);
+    ack_frame(228, 100, 100);
+    ack_frame(228, 300, 100);
+    settle();
+    if (model.high.side.size() != 8 || model.high.park.size() != 2) begin
+      fail($sformatf("c6_ninth_row: the model holds %0d side and %0d parked ranges, expected 8 and 2",
+                     model.high.side.size(), model.high.park.size()));
+    end
+    full_before = model.high.side_table_full;
+    expect_count(REG_SIDE_TABLE_FULL, full_before, full_before, "SIDE_TABLE_FULL with the ninth row parked");
+    ack_frame(228, 0, 100);
+    settle();
+    if (model.high.ack_off[228] != 200) fail("c6_ninth_row: the model does not fold the first parked range");
+    for (int h = 220; h <= 228; h++) expect_row(h);
+    ack_frame(228, 200, 100);
+    settle();
+    if (model.high.ack_off[228] != 400) fail("c6_ninth_row: the model does not fold the second parked range");
+    for (int h = 220; h <= 228; h++) expect_row(h);
+    p = make_packet(take_slot(), 0, STYLE_PLAIN);
+    for (int h = 220; h <= 227; h++) p.frames.push_back(stream_frame(h, 0, 100, 0));
+    send_and_wait(p, ACT_NONE, 0);
+    ack_packet(p);
+    settle();
+    for (int h = 220; h <= 228; h++) expect_row(h);
+    expect_count(REG_SIDE_TABLE_FULL, full_before, full_before, "SIDE_TABLE_FULL after the eight gaps closed");
+    store_empty("c6_ninth_row end");
+
+    // ROW LOSES RANGE
+    // Row 230 holds sixteen disjoint ranges, eight in the side table and eight parked, and a seventeenth
+    // is forgotten. The row is then trim_lost and holds none, which the sixteen ranges of eight other
+    // rows show by all fitting. The row still advances in order until it is opened.
+    $display("case row_loses_range");
+    store_empty("row_loses_range");
+    full_before = model.high.side_table_full;
+    p = make_packet(take_slot(), 0, STYLE_PLAIN);
+    for (int k = 0; k < 16; k++) p.frames.push_back(stream_frame(230, 100 + 200 * k, 100, 0));
+    send_and_wait(p, ACT_NONE, 0);
+    ack_packet(p);
+    settle();
+    expect_count(REG_SIDE_TABLE_FULL, full_before, full_before, "SIDE_TABLE_FULL with row 230 holding sixteen ranges");
+    ack_frame(230, 100 + 200 * 16, 100);
+    settle();
+    if (!model.high.trim_lost[230] || model.high.side.size() != 0 || model.high.park.size() != 0) begin
+      fail("row_loses_range: the model keeps ranges of row 230 after it lost one");
+    end
+    expect_count(REG_SIDE_TABLE_FULL, full_before + 1, full_before + 1, "SIDE_TABLE_FULL after row 230 lost a range");
+    expect_row(230);
+
+    // eight other rows, two ranges each
+    p = make_packet(take_slot(), 0, STYLE_PLAIN);
+    for (int h = 231; h <= 238; h++) begin
+      p.frames.push_back(stream_frame(h, 300, 100, 0));
+      p.frames.push_back(stream_frame(h, 100, 100, 0));
+    end
+    send_and_wait(p, ACT_NONE, 0);
+    ack_packet(p);
+    settle();
+    if (model.high.side.size() + model.high.park.size() != 16) fail("row_loses_range: the model does not hold the sixteen ranges");
+    expect_count(REG_SIDE_TABLE_FULL, full_before + 1, full_before + 1, "SIDE_TABLE_FULL with eight other rows waiting");
+    for (int gap = 0; gap < 2; gap++) begin
+      p = make_packet(take_slot(), 0, STYLE_PLAIN);
+      for (int h = 231; h <= 238; h++) p.frames.push_back(stream_frame(h, 200 * gap, 100, 0));
+      send_and_wait(p, ACT_NONE, 0);
+      ack_packet(p);
+      settle();
+    end
+    for (int h = 231; h <= 238; h++) expect_row(h);
+    expect_count(REG_SIDE_TABLE_FULL, full_before + 1, full_before + 1, "SIDE_TABLE_FULL after the other rows folded");
+
+    // the lost row in order and above its gap
+    ack_frame(230, 0, 100);
+    settle();
+    expect_row(230);
+    ack_frame(230, 300, 100);
+    settle();
+    expect_count(REG_SIDE_TABLE_FULL, full_before + 2, full_before + 2, "SIDE_TABLE_FULL after a range above the gap of row 230");
+    ack_frame(230, 100, 200);
+    settle();
+    if (model.high.ack_off[230] != 300) fail("row_loses_range: the model kept a range of row 230");
+    expect_row(230);
+    row = '0;
+    row.ack_off = 62'd300;
+    stab_write(230, row);
+    expect_row(230);
+    frames.delete();
+    frames.push_back(stream_frame(230, 0, 400, 0));
+    frames.push_back(stream_frame(230, 200, 50, 0));
+    lose_frames(frames);
+
+    // open, then a fresh row
+    stab_command(3, 230);
+    model.open(230);
+    expect_row(230);
+    ack_frame(230, 100, 100);
+    ack_frame(230, 0, 100);
+    settle();
+    if (model.high.ack_off[230] != 200) fail("row_loses_range: the model does not fold on the opened row");
+    expect_row(230);
+    expect_count(REG_SIDE_TABLE_FULL, full_before + 2, full_before + 2, "SIDE_TABLE_FULL after the open of row 230");
+    store_empty("row_loses_range end");
+
+    // FORGET DROPS PARKED
+    // Rows 240 to 247 hold the side table and row 248 has all eight parking entries when its ninth range
+    // is forgotten. Its parked ranges go with it, so the parking buffer is empty again while the side
+    // table stays full, and the next eight rows must all be parked.
+    $display("case forget_drops_parked");
+    store_empty("forget_drops_parked");
+    full_before = model.high.side_table_full;
+    p = make_packet(take_slot(), 0, STYLE_PLAIN);
+    for (int h = 240; h <= 247; h++) p.frames.push_back(stream_frame(h, 100, 100, 0));
+    send_and_wait(p, ACT_NONE, 0);
+    ack_packet(p);
+    settle();
+    p = make_packet(take_slot(), 0, STYLE_PLAIN);
+    for (int k = 0; k < 8; k++) p.frames.push_back(stream_frame(248, 100 + 200 * k, 100, 0));
+    send_and_wait(p, ACT_NONE, 0);
+    ack_packet(p);
+    settle();
+    if (model.high.side.size() != 8 || model.high.park.size() != 8) begin
+      fail($sformatf("forget_drops_parked: the model holds %0d side and %0d parked ranges, expected 8 and 8",
+                     model.high.side.size(), model.high.park.size()));
+    end
+    expect_count(REG_SIDE_TABLE_FULL, full_before, full_before, "SIDE_TABLE_FULL with row 248 parked");
+    ack_frame(248, 100 + 200 * 8, 100);
+    settle();
+    if (!model.high.trim_lost[248] || model.high.park.size() != 0) fail("forget_drops_parked: the model keeps the parked ranges of row 248");
+    expect_count(REG_SIDE_TABLE_FULL, full_before + 1, full_before + 1, "SIDE_TABLE_FULL after row 248 lost a range");
+    expect_row(248);
+
+    // eight new rows while the side table is still full
+    p = make_packet(take_slot(), 0, STYLE_PLAIN);
+    for (int h = 250; h <= 257; h++) p.frames.push_back(stream_frame(h, 100, 100, 0));
+    send_and_wait(p, ACT_NONE, 0);
+    ack_packet(p);
+    settle();
+    if (model.high.side.size() != 8 || model.high.park.size() != 8) fail("forget_drops_parked: the model does not park the eight new rows");
+    expect_count(REG_SIDE_TABLE_FULL, full_before + 1, full_before + 1, "SIDE_TABLE_FULL with rows 250 to 257 parked");
+    for (int h = 250; h <= 257; h++) expect_row(h);
+
+    // gap of the lost row, then every other gap
+    ack_frame(248, 0, 100);
+    settle();
+    if (model.high.ack_off[248] != 100) fail("forget_drops_parked: the model folds a dropped range of row 248");
+    expect_row(248);
+    p = make_packet(take_slot(), 0, STYLE_PLAIN);
+    for (int h = 240; h <= 257; h++) begin
+      if (h != 248 && h != 249) p.frames.push_back(stream_frame(h, 0, 100, 0));
+    end
+    send_and_wait(p, ACT_NONE, 0);
+    ack_packet(p);
+    settle();
+    for (int h = 240; h <= 257; h++) begin
+      if (h != 249) expect_row(h);
+    end
+    expect_count(REG_SIDE_TABLE_FULL, full_before + 1, full_before + 1, "SIDE_TABLE_FULL after the gaps closed");
+    stab_command(3, 248);
+    model.open(248);
+    expect_row(248);
+    store_empty("forget_drops_parked end");
+
     // STAB BACK TO BACK
     // Parallel reclaim jobs advance rows 80 and 81 (one in each macro) in adjacent cycles and out of order,
     // while a walk looks up the same rows. Rows 82 and 83 get flow-control records on every beat of one
@@ -1670,7 +1869,7 @@
     settle();
     expect_row(80);
     expect_row(81);
-    expect_count(REG_SIDE_TABLE_FULL, model.high.forgotten, model.high.forgotten, "SIDE_TABLE_FULL after back-to-back advances");
+    expect_count(REG_SIDE_TABLE_FULL, model.high.side_table_full, model.high.side_table_full, "SIDE_TABLE_FULL after back-to-back advances");
     frames.delete();
     frames.push_back(stream_frame(80, 700, 200, 0));
     frames.push_back(stream_frame(80, 750, 50, 0));
@@ -1697,7 +1896,7 @@
     frames.push_back(flow_frame(83, TYPE_MAX_DATA, 601));
     lose_frames(frames);
 
-    // open of a row whose range waits in the retry buffer
+    // open of a row whose range is parked
     for (int h = 84; h <= 93; h++) ack_frame(h, 100, 100);
     settle();
     stab_command(3, 93);
@@ -1707,7 +1906,7 @@
     for (int h = 85; h <= 92; h++) ack_frame(h, 0, 100);
     settle();
     for (int h = 84; h <= 93; h++) expect_row(h);
-    expect_count(REG_SIDE_TABLE_FULL, model.high.forgotten, model.high.forgotten, "SIDE_TABLE_FULL after an open of a retried row");
+    expect_count(REG_SIDE_TABLE_FULL, model.high.side_table_full, model.high.side_table_full, "SIDE_TABLE_FULL after an open of a parked row");
 
     // OPEN DROPS A WAITING ADVANCE
     // A backlog of walked STREAM frames on even rows looks up the stream table every cycle, which keeps
@@ -1847,6 +2046,7 @@
     frames.push_back(stream_frame(62, 0, 1000, 0));
     lose_frames(frames);
     expect_row(62);
+    $display("FIGURE stab_cmd_wait_max %0d", stab_wait_max);
   endtask
 
   // C1, C3: SLOT REUSE
@@ -2204,10 +2404,9 @@
     if (row !== '0) fail($sformatf("row 511 reads %h after init", row));
     row = {4'h5, 62'h1234_5678_9ABC, 62'h0FED_CBA9_8765};
     stab_write(511, row);
-    stab_read(511, row);
-    if (row !== {4'h5, 62'h1234_5678_9ABC, 62'h0FED_CBA9_8765}) fail($sformatf("row 511 reads back %h", row));
+    expect_row(511);
     expect_read(REG_STAB_CMD, 32'h01FF_0001, "STAB_CMD after a read");
-    model.write(511, 0, 0);
+    model.write(511, '0);
     stab_write(511, '0);
 
     // no walker: lists wait
@@ -2419,6 +2618,408 @@
     traffic_on = 0;
   endtask
 
+  // R11: STREAM TABLE STORE AND COMMANDS
+  // Wait states of plain core-register reads and of STAB_CMD reads on a quiet block, in turns, over
+  // more than one full drift of pclk against clk.
+  task automatic access_waits();
+    logic [31:0] rdata;
+    bit          error;
+    int          waits;
+    int          plain_min;
+    int          plain_max;
+    int          stab_max;
+    plain_min = APB_LIMIT;
+    plain_max = 0;
+    stab_max  = 0;
+    for (int n = 0; n < 64; n++) begin
+      apb_access(1'b0, REG_WALKER_ENABLE, '0, rdata, error, waits);
+      if (error) fail("WALKER_ENABLE read ended in error");
+      if (waits < plain_min) plain_min = waits;
+      if (waits > plain_max) plain_max = waits;
+      apb_access(1'b1, REG_STAB_CMD, (32'(130 + n % 2) << 16) | 32'd1, rdata, error, waits);
+      if (error) fail("STAB_CMD read ended in error");
+      if (waits > stab_max) stab_max = waits;
+      wait_cycles(pick(0, 8));
+    end
+    $display("access_waits: core-register reads %0d to %0d wait states, quiet STAB_CMD reads at most %0d", plain_min,
+             plain_max, stab_max);
+    $display("FIGURE apb_core_access_wait_max %0d", plain_max);
+    $display("FIGURE stab_cmd_wait_max_quiet %0d", stab_max);
+  endtask
+
+  // REORDER WORKLOAD
+  // In each round twelve of sixteen rows get sixteen ranges above their gaps in all, at most two a row,
+  // in packets acked in random order. The gap-closing packets follow, also in random order, and may
+  // overlap the last of them. The store holds sixteen ranges, so none should be forgotten.
+  localparam int REORDER_BASE   = 160;
+  localparam int REORDER_ROWS   = 16;
+  localparam int REORDER_ACTIVE = 12;
+  localparam int REORDER_ROUNDS = 8;
+
+  task automatic shuffle_frames(ref desc_t frames[$]);
+    for (int i = frames.size() - 1; i > 0; i--) begin
+      automatic int    k = pick(0, i);
+      automatic desc_t d = frames[i];
+      frames[i] = frames[k];
+      frames[k] = d;
+    end
+  endtask
+
+  task automatic pack_frames(desc_t frames[$], ref rfr_packet packets[$]);
+    rfr_packet p;
+    int        i;
+    i = 0;
+    while (i < frames.size()) begin
+      automatic int count = pick(1, 4);
+      p = make_packet(take_slot(), 0, STYLE_PLAIN);
+      for (int k = 0; k < count && i < frames.size(); k++) p.frames.push_back(frames[i++]);
+      queue_packet(p, ACT_NONE, 0);
+      packets.push_back(p);
+    end
+  endtask
+
+  task automatic reorder_workload();
+    logic [31:0] full_start;
+    logic [31:0] full_end;
+    desc_t       above[$];
+    desc_t       gaps[$];
+    rfr_packet   above_packets[$];
+    rfr_packet   gap_packets[$];
+    int          order[REORDER_ROWS];
+    int          peak;
+
+    $display("case reorder_workload");
+    store_empty("reorder_workload");
+    read_reg(REG_SIDE_TABLE_FULL, full_start);
+    peak = 0;
+    for (int round = 0; round < REORDER_ROUNDS; round++) begin
+      for (int r = 0; r < REORDER_ROWS; r++) order[r] = r;
+      for (int r = REORDER_ROWS - 1; r > 0; r--) begin
+        automatic int k = pick(0, r);
+        automatic int t = order[r];
+        order[r] = order[k];
+        order[k] = t;
+      end
+      above.delete();
+      gaps.delete();
+      for (int n = 0; n < REORDER_ACTIVE; n++) begin
+        automatic int     handle = REORDER_BASE + order[n];
+        automatic longint start  = model.high.ack_off[handle];
+        automatic int     gap    = pick(1, 400);
+        automatic int     first  = pick(1, 400);
+        gaps.push_back(stream_frame(handle, start, gap, 0));
+        above.push_back(stream_frame(handle, start + gap, first, 0));
+        if (n < 16 - REORDER_ACTIVE) above.push_back(stream_frame(handle, start + gap + first, pick(1, 400), 0));
+      end
+      shuffle_frames(above);
+      shuffle_frames(gaps);
+      above_packets.delete();
+      gap_packets.delete();
+      pack_frames(above, above_packets);
+      pack_frames(gaps, gap_packets);
+      wait_sent(5000, "reorder sends");
+      wait_cycles(20);
+
+      // acks in reverse send order, then the gaps
+      for (int i = above_packets.size() - 1; i >= 0; i--) begin
+        queue_ack(above_packets[i].slot, above_packets[i].gen, cycle + 1 + pick(0, 3));
+      end
+      wait_cycles(pick(0, 150));
+      foreach (gap_packets[i]) begin
+        automatic int k = pick(0, gap_packets.size() - 1);
+        automatic rfr_packet t = gap_packets[i];
+        gap_packets[i] = gap_packets[k];
+        gap_packets[k] = t;
+      end
+      foreach (gap_packets[i]) queue_ack(gap_packets[i].slot, gap_packets[i].gen, cycle + 1 + pick(0, 3));
+      if (model.high.peak > peak) peak = model.high.peak;
+      drain(5000, "reorder acks");
+      settle();
+    end
+    store_empty("reorder_workload end");
+    read_reg(REG_SIDE_TABLE_FULL, full_end);
+    $display("reorder_workload: %0d rounds, at most %0d ranges waited at once in the model", REORDER_ROUNDS, peak);
+    $display("FIGURE forgotten_ranges %0d", full_end - full_start);
+    for (int r = 0; r < REORDER_ROWS; r++) expect_row(REORDER_BASE + r);
+  endtask
+
+  // STAB_CMD BOUND UNDER LOOKUPS
+  // A backlog of walked STREAM frames on the even rows 130 to 144 looks up the even macro in nearly
+  // every cycle for about 1,900 cycles, and more lost packets sent meanwhile keep lookups going after
+  // it. Reads, writes and opens of rows in both macros are written throughout, and acked packets
+  // advance rows 152 and 153 and record flow-control values on rows 154 and 155.
+  localparam int LOOKUP_BACKLOG = 60;   // 32-frame packets held at the requeue port
+  localparam int LOOKUP_PACKETS = 100;  // with those sent during the walk
+  localparam int LOOKUP_DENSE   = 1800; // cycles of the backlog's walk checked by the probe
+
+  bit lookup_case_on = 1'b0;  // for the probe of our own runs
+
+  function automatic rfr_packet lookup_packet(int index);
+    rfr_packet p;
+    p = make_packet(take_slot(), 0, STYLE_PLAIN);
+    for (int j = 0; j < MAX_FRAMES; j++) p.frames.push_back(stream_frame(130 + 2 * ((index + j) % 8), 4000 + 100 * j, 100, 0));
+    return p;
+  endfunction
+
+  task automatic stab_cmd_bound();
+    rfr_packet p;
+    stab_row_t row;
+    int        sent;
+    int        commands;
+    longint    start;
+    longint    fc_next;
+    bit        done;
+
+    $display("case stab_cmd_bound");
+    ack_frame(150, 0, 500);
+    ack_frame(151, 0, 700);
+    settle();
+
+    // backlog held at the requeue port
+    rq_mode = RQ_NEVER;
+    for (sent = 0; sent < LOOKUP_BACKLOG; sent++) queue_packet(lookup_packet(sent), ACT_LOSE, 0);
+    wait_sent(10000, "lookup backlog");
+    wait_cycles(300);
+    start    = cycle;
+    commands = 0;
+    fc_next  = 100;
+    done     = 1'b0;
+    rq_mode  = RQ_ALWAYS;
+    fork
+      begin
+        lookup_case_on = 1'b1;
+        wait_cycles(LOOKUP_DENSE);
+        lookup_case_on = 1'b0;
+      end
+
+      // more lost packets as the pool frees
+      while (sent < LOOKUP_PACKETS) begin
+        if (snd_beats.size() < 2 * MAX_FRAMES) begin
+          queue_packet(lookup_packet(sent), ACT_LOSE, 0);
+          sent++;
+        end
+        wait_cycles(1);
+      end
+
+      // advances and records
+      while (!done) begin
+        automatic int handle = 152 + pick(0, 1);
+        wait_cycles(pick(20, 60));
+        p = make_packet(take_slot(), 0, STYLE_PLAIN);
+        for (int j = 0; j < 2; j++) p.frames.push_back(stream_frame(handle, model.high.ack_off[handle] + 100 * j, 100, 0));
+        p.frames.push_back(flow_frame(154 + pick(0, 1), TYPE_MAX_STREAM_DATA, fc_next));
+        fc_next += pick(1, 50);
+        queue_packet(p, ACT_ACK, pick(0, 10));
+      end
+
+      // commands on both macros
+      begin
+        while (sent < LOOKUP_PACKETS || model.frames_in_flight()) begin
+          automatic int lane = commands % 2;
+          wait_cycles(pick(0, 20));
+          case ((commands / 2) % 6)
+            0: stab_command(1, 130 + 2 * pick(0, 7) + lane);
+            1: begin
+              row = {4'(random32()), 62'(random32()) << pick(0, 30), 62'(random32()) << pick(0, 30)};
+              stab_write(146 + lane, row);
+            end
+            2: expect_row(146 + lane);
+            3: begin
+              stab_command(3, 146 + lane);
+              model.open(146 + lane);
+            end
+            4: stab_command(1, 150 + lane);
+            default: expect_row(130 + 2 * pick(0, 7));
+          endcase
+          commands++;
+        end
+        done = 1'b1;
+      end
+    join
+    $display("stab_cmd_bound: %0d commands during %0d cycles of walked frames", commands, cycle - start);
+    drain(20000, "lookup stream");
+    settle();
+    for (int h = 146; h <= 155; h++) expect_row(h);
+  endtask
+
+  // WALK RATE UNDER COMMANDS
+  // A backlog of recorded lost packets of STREAM frames on the even rows 100 to 114 waits at the loss
+  // port while STAB_CMD reads of the same rows are written back to back. Each command may cost the merge
+  // at most three frames, so the requeue port must keep up the walk rate less that allowance.
+  localparam int RATE_LOST    = 1600;  // descriptors of the lost backlog
+  localparam int RATE_WARMUP  = 100;
+  localparam int RATE_CYCLES  = 1300;
+  localparam int RATE_PER_CMD = 3;     // frames the merge may lose for each command
+
+  bit     rate_on      = 1'b0;
+  longint rate_count   = 0;  // requeue transfers
+  longint rate_starved = 0;  // cycles with no loss waiting at the port
+
+  always @(posedge clk) begin
+    if (rate_on) begin
+      if (rq_valid === 1'b1 && rq_ready === 1'b1) rate_count++;
+      if (loss_valid !== 1'b1) rate_starved++;
+    end
+  end
+
+  task automatic stab_cmd_walk_rate();
+    rfr_packet lost[$];
+    rfr_packet p;
+    int        descriptors;
+    int        commands;
+    int        overlapping;
+    longint    losses_start;
+    longint    window_start;
+    longint    window_end;
+    longint    access_start;
+    longint    allowed;
+    bit        done;
+
+    $display("case stab_cmd_walk_rate");
+    descriptors = 0;
+    while (descriptors < RATE_LOST) begin
+      automatic int count = pick(1, 8);
+      p = make_packet(take_slot(), 0, STYLE_PLAIN);
+      for (int j = 0; j < count; j++) p.frames.push_back(stream_frame(100 + 2 * pick(0, 7), 1000 + 100 * pick(0, 99), 100, 0));
+      queue_packet(p, ACT_NONE, 0);
+      lost.push_back(p);
+      descriptors += count;
+    end
+    wait_sent(10000, "rate backlog");
+    wait_cycles(RECORD_MARGIN);
+
+    losses_start = cycle + 1;
+    window_start = losses_start + RATE_WARMUP;
+    window_end   = window_start + RATE_CYCLES;
+    rq_mode      = RQ_ALWAYS;
+    foreach (lost[i]) queue_loss(lost[i].slot, lost[i].gen, losses_start);
+    commands    = 0;
+    overlapping = 0;
+    done        = 1'b0;
+    fork
+      begin
+        while (cycle + 1 < window_start) @(negedge clk);
+        rate_on = 1'b1;
+        while (cycle + 1 < window_end) @(negedge clk);
+        rate_on = 1'b0;
+        done = 1'b1;
+      end
+
+      // A command that overlaps the window only in part is counted in full.
+      while (!done) begin
+        access_start = cycle;
+        stab_command(1, 100 + 2 * pick(0, 7));
+        commands++;
+        if (cycle >= window_start && access_start < window_end) overlapping++;
+      end
+    join
+    drain(20000, "rate backlog walk");
+
+    allowed = RATE_CYCLES - RATE_PER_CMD * overlapping;
+    $display("stab_cmd_walk_rate: %0d frames requeued in %0d cycles with %0d commands, at least %0d allowed",
+             rate_count, RATE_CYCLES, overlapping, allowed);
+    $display("FIGURE walks_per_kcycle_commands %0d", rate_count * 1000 / RATE_CYCLES);
+    if (rate_starved > 0) begin
+      fail($sformatf("stab_cmd_walk_rate: no loss waited at the loss port in %0d cycles of the window", rate_starved));
+    end
+    if (overlapping < 10) fail($sformatf("stab_cmd_walk_rate: only %0d commands in the window", overlapping));
+    if (rate_count < allowed) begin
+      fail($sformatf("stab_cmd_walk_rate: %0d frames requeued in %0d cycles with %0d commands, bound %0d",
+                     rate_count, RATE_CYCLES, overlapping, allowed));
+    end
+  endtask
+
+  // CORE RESET WITH RANGES WAITING
+  localparam int RESET_INTO_COMMAND = 16;  // clk edges from the setup phase of the STAB_CMD write to rst_n falling
+
+  bit reset_case_on = 1'b0;  // for the probe of our own runs
+
+  // Rows 180 to 187 hold the side table, rows 188 to 195 the parking buffer and row 196 lost a range,
+  // when a core reset hits mid-traffic during a STAB_CMD read. Nothing of the store may survive.
+  task automatic core_reset_store();
+    logic [31:0] rdata;
+    bit          error;
+    int          waits;
+    int          polls;
+    stab_row_t   row_after;
+
+    $display("case core_reset_store");
+    store_empty("core_reset_store");
+    for (int h = 180; h <= 196; h++) ack_frame(h, 100, 100);
+    settle();
+    if (model.high.side.size() != 8 || model.high.park.size() != 8 || !model.high.trim_lost[196]) begin
+      fail("core_reset_store: the model does not hold a full store and a trim_lost row");
+    end
+    expect_count(REG_SIDE_TABLE_FULL, model.high.side_table_full, model.high.side_table_full, "SIDE_TABLE_FULL before the core reset");
+    expect_row(196);
+
+    fork
+      traffic();
+    join_none
+    rq_mode    = RQ_RANDOM;
+    rq_percent = 80;
+    traffic_on = 1;
+    wait_cycles(1000);
+    fork
+      begin
+        apb_access(1'b1, REG_STAB_CMD, (32'd180 << 16) | 32'd1, rdata, error, waits);
+        $display("core_reset_store: the STAB_CMD read across the reset ended with pslverr %b after %0d wait states",
+                 error, waits);
+      end
+      begin
+        @(negedge pclk);
+        reset_case_on = 1'b1;
+        repeat (RESET_INTO_COMMAND) @(negedge clk);
+        traffic_on = 0;
+        core_reset(CORE_RESET_MIN);
+        reset_case_on = 1'b0;
+      end
+    join
+
+    // a STAB_CMD read in the cycle after STATUS shows core_ready
+    fork
+      wait_ports_ready();
+      begin
+        polls = 0;
+        rdata = '0;
+        while (rdata !== 32'd1 && polls < 400) begin
+          apb_read(REG_STATUS, rdata, error);
+          polls++;
+        end
+        if (rdata !== 32'd1) fail("core_reset_store: STATUS never showed core_ready");
+        apb_immediate = 1'b1;
+        stab_read(180, row_after);
+        if (row_after !== '0) fail($sformatf("core_reset_store: row 180 reads %h right after core_ready", row_after));
+      end
+    join
+    mask_now = MASK_RESET;
+    rq_mode  = RQ_ALWAYS;
+
+    expect_count(REG_SIDE_TABLE_FULL, 0, 0, "SIDE_TABLE_FULL after the core reset");
+    for (int h = 130; h <= 196; h++) expect_row(h);
+    for (int n = 0; n < 16; n++) expect_row(pick(0, NUM_ROWS - 1));
+
+    // gaps of the old ranges, and the old trim_lost row as a fresh row
+    ack_frame(180, 0, 100);
+    ack_frame(188, 0, 100);
+    ack_frame(196, 100, 100);
+    ack_frame(196, 0, 100);
+    settle();
+    for (int h = 180; h <= 196; h += 8) expect_row(h);
+    expect_count(REG_SIDE_TABLE_FULL, 0, 0, "SIDE_TABLE_FULL after the gaps of the old ranges");
+  endtask
+
+  task automatic test_stab();
+    // Planted bad input of the bound check: a bound one below the wait states that the run shows.
+    if (bad_case == "stab_cmd_bound_short") stab_apb_bound = 4;
+    access_waits();
+    reorder_workload();
+    stab_cmd_bound();
+    stab_cmd_walk_rate();
+    core_reset_store();
+    $display("FIGURE stab_cmd_wait_max %0d", stab_wait_max);
+  endtask
+
   // RANDOM TRAFFIC
   task automatic test_random();
     rfr_packet p;
@@ -2511,6 +3112,7 @@
       "regs":     test_regs();
       "resets":   test_resets();
       "random":   test_random();
+      "stab":     test_stab();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/rfr_probe.sv
+++ b/tb/rfr_probe.sv
@@ -436,6 +436,80 @@
     open_last = violane_rfr_tb.open_case_on;
   end
 
+  // STAB_CMD WAIT
+  // Core cycles from the stream table taking a command to its response, bounded by 8 in release 1.1
+  // whatever the traffic. A core reset abandons the command.
+  localparam int STAB_CORE_BOUND = 8;
+
+  wire stab_cmd_valid = violane_rfr_tb.dut.stab_cmd_valid;
+  wire stab_cmd_ready = violane_rfr_tb.dut.stab_cmd_ready;
+  wire stab_rsp_valid = violane_rfr_tb.dut.stab_rsp_valid;
+  wire lookup_valid   = violane_rfr_tb.dut.u_frame.u_stab.lookup_valid;
+  wire stab_rst_n     = violane_rfr_tb.dut.u_frame.u_stab.rst_n;
+
+  longint stab_taken     = -1;
+  longint stab_core_max  = 0;
+  longint stab_core_seen = 0;
+  longint lookup_window  = 0;  // cycles of the stab_cmd_bound case
+  longint lookup_cycles  = 0;  // of them with a lookup
+  longint lookup_run     = 0;
+  longint lookup_run_max = 0;
+  bit     lookup_last    = 1'b0;
+
+  // The core reset of core_reset_store is meant to find its command in the stream table.
+  bit reset_last = 1'b1;
+
+  always @(posedge clk) begin
+    if (reset_last && stab_rst_n !== 1'b1 && violane_rfr_tb.reset_case_on) begin
+      if (stab_taken >= 0) begin
+        $display("PROBE core_reset_store: the core reset reached the stream table with a command waiting");
+      end else begin
+        $display("BENCH FAIL probe: the core reset of core_reset_store found no command in the stream table");
+        violane_rfr_tb.errors++;
+      end
+    end
+    reset_last = stab_rst_n === 1'b1;
+    if (stab_rst_n !== 1'b1) begin
+      stab_taken = -1;
+    end else begin
+      if (stab_rsp_valid === 1'b1 && stab_taken >= 0) begin
+        automatic longint waited = violane_rfr_tb.cycle - stab_taken;
+        stab_core_seen++;
+        if (waited > stab_core_max) begin
+          stab_core_max = waited;
+          $display("PROBE stab_cmd_core_wait_max %0d at cycle %0d, command %0d", waited, violane_rfr_tb.cycle, stab_core_seen);
+        end
+        if (waited > STAB_CORE_BOUND) begin
+          $display("BENCH FAIL probe cycle %0d: STAB_CMD answered %0d core cycles after the stream table took it, bound %0d",
+                   violane_rfr_tb.cycle, waited, STAB_CORE_BOUND);
+          violane_rfr_tb.errors++;
+        end
+        stab_taken = -1;
+      end
+      if (stab_cmd_valid === 1'b1 && stab_cmd_ready === 1'b1) stab_taken = violane_rfr_tb.cycle;
+    end
+
+    if (violane_rfr_tb.lookup_case_on) begin
+      lookup_window++;
+      if (lookup_valid === 1'b1) begin
+        lookup_cycles++;
+        lookup_run++;
+        if (lookup_run > lookup_run_max) lookup_run_max = lookup_run;
+      end else begin
+        lookup_run = 0;
+      end
+    end
+    if (lookup_last && !violane_rfr_tb.lookup_case_on) begin
+      $display("PROBE stab_cmd_bound: lookups in %0d of %0d cycles, longest run %0d cycles", lookup_cycles,
+               lookup_window, lookup_run_max);
+      if (lookup_window < 1000 || lookup_cycles * 10 < lookup_window * 9) begin
+        $display("BENCH FAIL probe: the lookups of stab_cmd_bound did not fill nine cycles in ten");
+        violane_rfr_tb.errors++;
+      end
+    end
+    lookup_last = violane_rfr_tb.lookup_case_on;
+  end
+
   final begin
     if (open_entries != '0 && open_entries != '1) begin
       $display("BENCH FAIL probe: the opens of open_after_retire dropped advances only from queue entries %b", open_entries);
