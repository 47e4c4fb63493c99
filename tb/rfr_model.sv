`timescale 1ns/1ps

package rfr_model_pkg;
  import rfr_pkg::*;

  // Cycles after which an ack's offset advance or a send's flow-control record is taken as done.
  localparam longint SETTLE_CYCLES = 600;

  typedef enum int {
    PKT_NONE,
    PKT_LIVE,
    PKT_WALK,
    PKT_GONE
  } pkt_state_t;

  typedef class rfr_walk;

  // SENT PACKET
  class rfr_packet;
    bit [9:0]    slot;
    bit [3:0]    gen;
    desc_t       frames[$];
    longint      sent_cycle;
    pkt_state_t  status = PKT_NONE;
    rfr_walk     walk;
  endclass

  // ACKNOWLEDGED RANGE ABOVE A ROW'S OFFSET
  typedef struct {
    int      handle;
    longint  start;
    longint  stop;
    bit      kick;   // parked: to be tried again
  } range_t;

  // ONE COPY OF THE STREAM TABLE
  class rfr_table;
    localparam int SIDE_ENTRIES = 8;
    localparam int PARK_ENTRIES = 8;

    longint    ack_off [NUM_ROWS];
    longint    fc_value [NUM_ROWS];
    bit        trim_lost [NUM_ROWS];
    bit [2:0]  spare [NUM_ROWS];
    range_t    side[$];
    range_t    park[$];
    longint    forgotten;        // ranges that set trim_lost
    longint    side_table_full;  // the register: forgotten ranges and ranges dropped on a trim_lost row
    int        peak;             // most ranges waiting at once

    function new();
      clear();
    endfunction

    function void clear();
      for (int h = 0; h < NUM_ROWS; h++) begin
        ack_off[h]   = 0;
        fc_value[h]  = 0;
        trim_lost[h] = 0;
        spare[h]     = 0;
      end
      side.delete();
      park.delete();
      forgotten       = 0;
      side_table_full = 0;
      peak            = 0;
    endfunction

    function logic [127:0] row(int handle);
      return {spare[handle], trim_lost[handle], 62'(fc_value[handle]), 62'(ack_off[handle])};
    endfunction

    // Moves A and folds every side range of the row that it reaches. Parked ranges of the row whose start
    // A reached are kicked.
    function void move(int handle, longint stop);
      bit moved;
      ack_off[handle] = stop;
      moved = 1;
      while (moved) begin
        moved = 0;
        for (int i = 0; i < side.size(); i++) begin
          if (side[i].handle == handle && side[i].start <= ack_off[handle]) begin
            if (side[i].stop > ack_off[handle]) ack_off[handle] = side[i].stop;
            side.delete(i);
            moved = 1;
            break;
          end
        end
      end
      foreach (park[i]) begin
        if (park[i].handle == handle && park[i].start <= ack_off[handle]) park[i].kick = 1;
      end
    endfunction

    // Returns 0 when the range finds no range of its row to merge with and no free side entry.
    function bit place(int handle, longint start, longint stop);
      range_t merged;
      bit     joined;
      if (start <= ack_off[handle] && ack_off[handle] < stop) begin
        move(handle, stop);
        return 1;
      end
      if (start <= ack_off[handle] || stop <= start) return 1;
      merged.handle = handle;
      merged.start  = start;
      merged.stop   = stop;
      merged.kick   = 0;
      joined        = 0;
      for (int i = side.size() - 1; i >= 0; i--) begin
        if (side[i].handle == handle && side[i].start <= merged.stop && merged.start <= side[i].stop) begin
          if (side[i].start < merged.start) merged.start = side[i].start;
          if (side[i].stop > merged.stop) merged.stop = side[i].stop;
          side.delete(i);
          joined = 1;
        end
      end
      if (!joined && side.size() >= SIDE_ENTRIES) return 0;
      side.push_back(merged);
      foreach (park[i]) begin
        if (park[i].handle == handle) park[i].kick = 1;
      end
      return 1;
    endfunction

    // PARKING BUFFER
    // A parked range is tried again while the side table has a free entry or its kick is set, and a
    // retry that finds no room leaves it in its entry. A kick comes from an advance that reaches the
    // range's start or from a range of its row kept in the side table.
    function void retry();
      bit again;
      again = 1;
      while (again) begin
        again = 0;
        for (int i = 0; i < park.size(); i++) begin
          if (park[i].kick || side.size() < SIDE_ENTRIES) begin
            range_t r;
            r = park[i];
            park[i].kick = 0;
            if (place(r.handle, r.start, r.stop)) begin
              for (int k = 0; k < park.size(); k++) begin
                if (park[k].handle == r.handle && park[k].start == r.start && park[k].stop == r.stop) begin
                  park.delete(k);
                  break;
                end
              end
              again = 1;
              break;
            end
          end
        end
      end
    endfunction

    // Sets trim_lost and drops every range the row holds.
    function void forget(int handle);
      trim_lost[handle] = 1;
      for (int i = side.size() - 1; i >= 0; i--) begin
        if (side[i].handle == handle) side.delete(i);
      end
      for (int i = park.size() - 1; i >= 0; i--) begin
        if (park[i].handle == handle) park.delete(i);
      end
      forgotten++;
      side_table_full++;
    endfunction

    function void advance(int handle, longint offset, longint length);
      range_t r;
      if (trim_lost[handle] && offset > ack_off[handle] && length > 0) begin
        side_table_full++;
        return;
      end
      if (!place(handle, offset, offset + length)) begin
        if (park.size() < PARK_ENTRIES) begin
          r.handle = handle;
          r.start  = offset;
          r.stop   = offset + length;
          r.kick   = 0;
          park.push_back(r);
        end else begin
          forget(handle);
        end
      end
      retry();
      if (side.size() + park.size() > peak) peak = side.size() + park.size();
    endfunction

    function void record(int handle, longint value);
      if (value > fc_value[handle]) begin
        fc_value[handle] = value;
      end
    endfunction

    function void open(int handle);
      ack_off[handle]   = 0;
      fc_value[handle]  = 0;
      trim_lost[handle] = 0;
      spare[handle]     = 0;
      for (int i = side.size() - 1; i >= 0; i--) begin
        if (side[i].handle == handle) side.delete(i);
      end
      for (int i = park.size() - 1; i >= 0; i--) begin
        if (park[i].handle == handle) park.delete(i);
      end
      retry();
    endfunction

    // Only an open clears trim_lost, so a write keeps it. The side table and the parking buffer are not
    // touched.
    function void write(int handle, logic [127:0] value);
      ack_off[handle]  = longint'(value[61:0]);
      fc_value[handle] = longint'(value[123:62]);
      spare[handle]    = value[127:125];
    endfunction

    function int waiting(int handle);
      int n;
      n = 0;
      foreach (side[i]) n += int'(side[i].handle == handle);
      foreach (park[i]) n += int'(park[i].handle == handle);
      return n;
    endfunction
  endclass

  // DELAYED TABLE UPDATE
  typedef struct {
    bit      is_record;
    int      handle;
    longint  offset;
    longint  length;
    longint  due;
  } effect_t;

  // WALK OF ONE LOST PACKET
  class rfr_walk;
    rfr_packet packet;
    int        next;
    bit        killed;
    longint    loss_edge;
    longint    last_edge;
    longint    low_ack[$];
    longint    low_fc[$];
  endclass

  // FRAME CLASSES
  function automatic bit is_stream(desc_t d);
    return d.ftype[7:3] == 5'b00001;
  endfunction

  function automatic bit is_flow(desc_t d);
    return d.ftype == TYPE_MAX_DATA || d.ftype == TYPE_MAX_STREAM_DATA;
  endfunction

  // DEDUP AGAINST ONE ROW
  function automatic bit dedup(desc_t d, longint ack, longint fc, output desc_t out);
    longint offset;
    longint stop;
    longint start;
    out = d;
    if (is_stream(d)) begin
      offset = longint'(d.value);
      stop   = offset + longint'(d.length);
      if (d.ftype & STREAM_BIT_FIN) begin
        start = (ack < stop) ? ack : stop;
        if (start < offset) start = offset;
      end else begin
        if (stop <= ack) return 0;
        start = (ack > offset) ? ack : offset;
      end
      if (start != offset) begin
        out.value  = start[61:0];
        out.length = 16'(stop - start);
        out.ftype  = d.ftype | STREAM_BIT_OFF;
      end
    end else if (is_flow(d)) begin
      if (longint'(d.value) < fc) return 0;
    end
    return 1;
  endfunction

  // REFERENCE MODEL
  // A packet takes part in events from the edge that accepts its first beat. Events kept with it until
  // its record are applied here at once, which gives the same outcome as applying them in order later.
  class rfr_model;
    localparam int USES_KEPT = 4;  // the recorded packet and one for each skid buffer beat

    rfr_table    low;             // effects certainly done
    rfr_table    high;            // every effect that may be done
    effect_t     pending[$];
    rfr_packet   current [NUM_SLOTS];  // last beat accepted
    pkt_state_t  state [NUM_SLOTS];    // of current
    rfr_packet   uses [NUM_SLOTS][$];  // first beat accepted, newest last
    rfr_walk     active[$];
    rfr_packet   history[$];
    longint      cycle;

    // counts that the registers must show
    longint      loss_accepted;
    longint      ack_accepted;
    longint      stale_low;
    longint      stale_high;
    longint      recorded;
    longint      walks;
    longint      requeued;
    longint      dropped;
    longint      clipped;
    longint      reclaimed_low;
    longint      reclaimed_high;
    longint      walks_acked;

    function new();
      low  = new();
      high = new();
      reset();
    endfunction

    function void reset();
      low.clear();
      high.clear();
      pending.delete();
      active.delete();
      history.delete();
      for (int s = 0; s < NUM_SLOTS; s++) begin
        current[s] = null;
        state[s]   = PKT_NONE;
        uses[s].delete();
      end
      loss_accepted  = 0;
      ack_accepted   = 0;
      stale_low      = 0;
      stale_high     = 0;
      recorded       = 0;
      walks          = 0;
      requeued       = 0;
      dropped        = 0;
      clipped        = 0;
      reclaimed_low  = 0;
      reclaimed_high = 0;
      walks_acked    = 0;
    endfunction

    function void tick(longint now);
      cycle = now;
      while (pending.size() > 0 && pending[0].due <= now) begin
        if (pending[0].is_record) low.record(pending[0].handle, pending[0].offset);
        else low.advance(pending[0].handle, pending[0].offset, pending[0].length);
        void'(pending.pop_front());
      end
    endfunction

    // SEND
    function void first_beat(rfr_packet packet);
      packet.status = PKT_LIVE;
      uses[packet.slot].push_back(packet);
      if (uses[packet.slot].size() > USES_KEPT) void'(uses[packet.slot].pop_front());
    endfunction

    function void send(rfr_packet packet);
      effect_t e;
      packet.sent_cycle = cycle;
      history.push_back(packet);
      current[packet.slot] = packet;
      state[packet.slot]   = packet.status;
      recorded++;
      foreach (packet.frames[i]) begin
        if (is_flow(packet.frames[i])) begin
          high.record(packet.frames[i].handle, longint'(packet.frames[i].value));
          e.is_record = 1;
          e.handle    = packet.frames[i].handle;
          e.offset    = longint'(packet.frames[i].value);
          e.length    = 0;
          e.due       = cycle + SETTLE_CYCLES;
          pending.push_back(e);
        end
      end
    endfunction

    // EVENT TARGET
    // The newest packet of the slot with this gen, whether recorded or still waiting for its record.
    // Callers test for null on its own, because Verilator evaluates both sides of a simple &&.
    function rfr_packet find(bit [9:0] slot, bit [3:0] gen);
      for (int i = uses[slot].size() - 1; i >= 0; i--) begin
        if (uses[slot][i].gen == gen) return uses[slot][i];
      end
      return null;
    endfunction

    function rfr_walk walk_for(bit [9:0] slot, bit [3:0] gen);
      rfr_packet p;
      p = find(slot, gen);
      if (p == null) return null;
      return p.walk;
    endfunction

    function pkt_state_t status_of(rfr_packet packet);
      if (packet == null) return PKT_NONE;
      return packet.status;
    endfunction

    function void set_status(rfr_packet packet, pkt_state_t status);
      packet.status = status;
      if (current[packet.slot] == packet) state[packet.slot] = status;
    endfunction

    // LOSS
    function bit loss(bit [9:0] slot, bit [3:0] gen);
      rfr_packet p;
      rfr_walk   w;
      loss_accepted++;
      p = find(slot, gen);
      if (status_of(p) != PKT_LIVE) begin
        stale_low++;
        stale_high++;
        return 0;
      end
      w = new();
      w.packet     = p;
      w.next       = 0;
      w.killed     = 0;
      w.loss_edge  = cycle;
      w.last_edge  = cycle;
      foreach (w.packet.frames[i]) begin
        w.low_ack.push_back(low.ack_off[w.packet.frames[i].handle]);
        w.low_fc.push_back(low.fc_value[w.packet.frames[i].handle]);
      end
      p.walk = w;
      set_status(p, PKT_WALK);
      active.push_back(w);
      walks++;
      return 1;
    endfunction

    // FRAME CHECKS AGAINST THE RANGE OF ROW STATES
    function bit may_drop(rfr_walk w, int i);
      desc_t d;
      d = w.packet.frames[i];
      if (is_stream(d)) begin
        if (d.ftype & STREAM_BIT_FIN) return 0;
        return longint'(d.value) + longint'(d.length) <= high.ack_off[d.handle];
      end
      if (is_flow(d)) return longint'(d.value) < high.fc_value[d.handle];
      return 0;
    endfunction

    // The row's offset lay anywhere between the settled and the highest value at lookup, and each
    // output form needs one end of that range or the seen value itself.
    function bit may_match(rfr_walk w, int i, desc_t seen);
      desc_t  d;
      desc_t  out;
      longint floor;
      longint high_now;
      longint guess [3];
      d = w.packet.frames[i];
      if (seen.link != {1'b0, w.packet.slot}) return 0;
      if (is_stream(d)) begin
        floor    = w.low_ack[i];
        high_now = high.ack_off[d.handle];
        guess[0] = floor;
        guess[1] = high_now;
        guess[2] = longint'(seen.value);
        if (guess[2] < floor) guess[2] = floor;
        if (guess[2] > high_now) guess[2] = high_now;
        foreach (guess[g]) begin
          bit kept;
          kept = dedup(d, guess[g], 0, out);
          if (kept && out[127:11] == seen[127:11]) return 1;
        end
        return 0;
      end
      if (is_flow(d) && longint'(d.value) < w.low_fc[i]) return 0;
      return seen[127:11] == d[127:11];
    endfunction

    // Most likely form of frame i, for messages.
    function desc_t expected(rfr_walk w, int i);
      desc_t out;
      void'(dedup(w.packet.frames[i], high.ack_off[w.packet.frames[i].handle],
                  high.fc_value[w.packet.frames[i].handle], out));
      out.link = {1'b0, w.packet.slot};
      return out;
    endfunction

    // REQUEUE TRANSFER
    function string requeue(desc_t seen);
      bit [9:0] slot;
      rfr_walk  w;
      rfr_walk  passed[$];
      bit       blocked;
      string    why;
      slot = seen.link[9:0];
      requeued++;
      if (seen.link[10] !== 1'b0) return "rq_data[10] is not zero";
      for (int a = 0; a < active.size(); a++) begin
        w = active[a];
        if (w.packet.slot != slot) continue;
        blocked = 0;
        for (int i = w.next; i < w.packet.frames.size(); i++) begin
          if (may_match(w, i, seen)) begin
            foreach (passed[p]) retire(passed[p]);
            dropped += i - w.next;
            if (seen.value != w.packet.frames[i].value && is_stream(w.packet.frames[i])) clipped++;
            w.next = i + 1;
            w.last_edge = cycle;
            if (w.next == w.packet.frames.size()) retire(w);
            return "";
          end
          if (!may_drop(w, i)) begin
            blocked = 1;
            break;
          end
        end
        if (blocked) begin
          $sformat(why, "slot %0d gen %0d frame %0d of %0d expected %h%s", slot, w.packet.gen, w.next,
                   w.packet.frames.size(), expected(w, w.next), owner(seen));
          return why;
        end
        passed.push_back(w);
      end
      $sformat(why, "slot %0d has no frame in flight%s", slot, owner(seen));
      return why;
    endfunction

    // Names the sent packet that holds a frame, for messages.
    function string owner(desc_t seen);
      string where;
      for (int n = history.size() - 1; n >= 0; n--) begin
        foreach (history[n].frames[i]) begin
          if (history[n].frames[i][127:11] == seen[127:11]) begin
            $sformat(where, " (frame %0d of slot %0d gen %0d as sent at cycle %0d)", i, history[n].slot,
                     history[n].gen, history[n].sent_cycle);
            return where;
          end
        end
      end
      return "";
    endfunction

    function void retire(rfr_walk w);
      dropped += w.packet.frames.size() - w.next;
      w.next = w.packet.frames.size();
      for (int a = 0; a < active.size(); a++) begin
        if (active[a] == w) begin
          active.delete(a);
          break;
        end
      end
    endfunction

    // Release is certainly still ahead while a frame that must pass has not left.
    function bit unreleased(rfr_walk w);
      for (int i = w.next; i < w.packet.frames.size(); i++) begin
        if (!may_drop(w, i)) return 1;
      end
      return 0;
    endfunction

    // ACK
    // Every accepted ack kills its slot and gen, stale or not.
    function void ack(bit [9:0] slot, bit [3:0] gen);
      rfr_packet p;
      rfr_walk   w;
      bit        certain;
      bit        stale;
      ack_accepted++;
      p       = find(slot, gen);
      w       = walk_for(slot, gen);
      certain = 0;
      stale   = 0;
      if (status_of(p) == PKT_LIVE) begin
        certain = 1;
      end else if (status_of(p) == PKT_WALK) begin
        if (unreleased(w)) begin
          certain = 1;
          walks_acked++;
          // A loss accepted fewer than 16 cycles earlier can still be in the event pipeline, where the
          // kill drops it and counts it as stale.
          if (cycle - w.loss_edge < 16) stale_high++;
        end else if (w.next == w.packet.frames.size() && cycle - w.last_edge >= 16) begin
          // Counted as stale, but a busy decision stage can still hold the release, so the offsets may move.
          stale = 1;
          advance_all(p, 0);
        end
      end else begin
        stale = 1;
      end
      if (w != null) kill(w);
      if (stale) begin
        stale_low++;
        stale_high++;
        return;
      end
      if (certain) begin
        reclaimed_low++;
        reclaimed_high++;
      end else begin
        stale_high++;
        reclaimed_high++;
      end
      advance_all(p, certain);
      set_status(p, PKT_GONE);
    endfunction

    function void kill(rfr_walk w);
      if (w.killed) return;
      w.killed = 1;
      for (int a = 0; a < active.size(); a++) begin
        if (active[a] == w) begin
          active.delete(a);
          break;
        end
      end
    endfunction

    function void advance_all(rfr_packet packet, bit certain);
      effect_t e;
      foreach (packet.frames[i]) begin
        if (is_stream(packet.frames[i])) begin
          high.advance(packet.frames[i].handle, longint'(packet.frames[i].value),
                       longint'(packet.frames[i].length));
          if (certain) begin
            e.is_record = 0;
            e.handle    = packet.frames[i].handle;
            e.offset    = longint'(packet.frames[i].value);
            e.length    = longint'(packet.frames[i].length);
            e.due       = cycle + SETTLE_CYCLES;
            pending.push_back(e);
          end
        end
      end
    endfunction

    // STREAM TABLE COMMANDS (ISSUED ONLY WHILE QUIET)
    function void open(int handle);
      low.open(handle);
      high.open(handle);
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].handle == handle) pending.delete(i);
      end
    endfunction

    function void write(int handle, logic [127:0] value);
      low.write(handle, value);
      high.write(handle, value);
    endfunction

    // Settles every pending effect at once.
    function void settle();
      tick(cycle + SETTLE_CYCLES);
    endfunction

    // A walk is finished when every frame not yet seen may have been dropped.
    function string drained();
      rfr_walk w;
      string   why;
      for (int a = active.size() - 1; a >= 0; a--) begin
        w = active[a];
        for (int i = w.next; i < w.packet.frames.size(); i++) begin
          if (!may_drop(w, i)) begin
            $sformat(why, "slot %0d gen %0d frame %0d of %0d never requeued, expected %h", w.packet.slot,
                     w.packet.gen, i, w.packet.frames.size(), expected(w, i));
            return why;
          end
        end
        dropped += w.packet.frames.size() - w.next;
        active.delete(a);
      end
      return "";
    endfunction

    // Drops the walks of a slot, so that a case the design failed leaves no frame for later cases to
    // wait for.
    function void abandon(bit [9:0] slot);
      for (int a = active.size() - 1; a >= 0; a--) begin
        if (active[a].packet.slot == slot) active.delete(a);
      end
    endfunction

    function rfr_walk oldest(bit [9:0] slot);
      foreach (active[a]) begin
        if (active[a].packet.slot == slot) return active[a];
      end
      return null;
    endfunction

    function bit frames_in_flight();
      foreach (active[a]) begin
        if (unreleased(active[a])) return 1;
      end
      return 0;
    endfunction

    function int descriptors_in_flight();
      int n;
      n = 0;
      foreach (active[a]) n += active[a].packet.frames.size() - active[a].next;
      return n;
    endfunction
  endclass

endpackage
