`timescale 1ns/1ps

module violane_rfr_tb;
  import rfr_pkg::*;
  import rfr_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_STATUS          = 12'h004;
  localparam logic [11:0] REG_WALKER_ENABLE   = 12'h008;
  localparam logic [11:0] REG_NUM_WALKERS     = 12'h00C;
  localparam logic [11:0] REG_LOSS_ACCEPTED   = 12'h010;
  localparam logic [11:0] REG_ACK_ACCEPTED    = 12'h014;
  localparam logic [11:0] REG_EVENT_STALE     = 12'h018;
  localparam logic [11:0] REG_PACKET_RECORDED = 12'h01C;
  localparam logic [11:0] REG_LIST_RECLAIMED  = 12'h020;
  localparam logic [11:0] REG_WALK_STARTED    = 12'h024;
  localparam logic [11:0] REG_TAIL_MISMATCH   = 12'h028;
  localparam logic [11:0] REG_FRAME_REQUEUED  = 12'h02C;
  localparam logic [11:0] REG_FRAME_DROPPED   = 12'h030;
  localparam logic [11:0] REG_FRAME_CLIPPED   = 12'h034;
  localparam logic [11:0] REG_FRAME_KILLED    = 12'h038;
  localparam logic [11:0] REG_SIDE_TABLE_FULL = 12'h03C;
  localparam logic [11:0] REG_STAB_CMD        = 12'h040;
  localparam logic [11:0] REG_STAB_DATA0      = 12'h044;

  localparam logic [31:0] ID_VALUE        = 32'h52465231;
  localparam int          WALKERS         = 7;
  localparam logic [31:0] MASK_RESET      = (32'd1 << WALKERS) - 1;
  localparam int          CORE_RESET_MIN  = 8;   // clk cycles
  localparam int          APB_RESET_MIN   = 8;   // pclk cycles
  localparam int          READY_LATE      = 300; // init done after rst_n rises
  localparam int          APB_LIMIT       = 200; // pclk cycles for one access
  localparam int          WATCHDOG_CYCLES = 150000;

  // CLOCKS AND RESETS
  real         clk_period  = 1.111;
  real         pclk_period = 10.0;
  real         pclk_phase  = 0.0;
  logic        clk         = 1'b0;
  logic        pclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;

  // DUT INPUTS
  logic          loss_valid  = 1'b0;
  logic [31:0]   loss_data   = '0;
  logic          ack_valid   = 1'b0;
  logic [31:0]   ack_data    = '0;
  logic          apb_psel    = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite  = 1'b0;
  logic [11:0]   apb_paddr   = '0;
  logic [31:0]   apb_pwdata  = '0;
  logic          test_mode   = 1'b0;
  logic          scan_en     = 1'b0;
  logic [15:0]   scan_in     = '0;
  logic          snd_valid   = 1'b0;
  logic [143:0]  snd_data    = '0;
  logic          rq_ready    = 1'b0;
  logic          dma_n_valid = 1'b0;
  logic [63:0]   dma_n_be    = '0;
  logic [511:0]  dma_n_data  = '0;

  // DUT OUTPUTS
  logic          loss_ready;
  logic          ack_ready;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [15:0]   scan_out;
  logic          snd_ready;
  logic          rq_valid;
  logic [127:0]  rq_data;
  logic          dma_s_valid;
  logic [63:0]   dma_s_be;
  logic [511:0]  dma_s_data;

  violane_rfr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .loss_valid  (loss_valid),
    .loss_ready  (loss_ready),
    .loss_data   (loss_data),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .ack_data    (ack_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .snd_valid   (snd_valid),
    .snd_ready   (snd_ready),
    .snd_data    (snd_data),
    .rq_valid    (rq_valid),
    .rq_ready    (rq_ready),
    .rq_data     (rq_data),
    .dma_n_valid (dma_n_valid),
    .dma_n_be    (dma_n_be),
    .dma_n_data  (dma_n_data),
    .dma_s_valid (dma_s_valid),
    .dma_s_be    (dma_s_be),
    .dma_s_data  (dma_s_data)
  );

  // RANDOM NUMBERS
  // Own generators keep a seed's run the same in every simulator. The port drivers draw from one of
  // their own, because they run on the same edge as the test's processes and simulators order those
  // differently.
  longint unsigned rng_state   = 64'h9E3779B97F4A7C15;
  longint unsigned dma_state   = 64'hD1B54A32D192ED03;
  longint unsigned drive_state = 64'hA0761D6478BD642F;

  function automatic longint unsigned step(inout longint unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic int unsigned random32();
    return int'(step(rng_state) >> 16);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // RUN STATE
  string   test_name   = "workload";
  string   bad_case    = "";    // planted bad input of a check, never set by a listed run
  int      seed        = 1;
  longint  cycle       = 0;
  int      errors      = 0;
  bit      core_live   = 1'b0;  // reset has acted, outputs are judged
  bit      thru_known  = 1'b0;
  bit      core_hold   = 1'b0;  // drivers keep every valid low
  longint  reset_fall  = -1;
  longint  reset_rise  = -1;
  rfr_model model;

  // SUSTAINED WINDOW COUNTS
  localparam int RECORD_MARGIN = 64;  // cycles from a last beat to the packet's loss, at the least

  bit     sustained_on      = 1'b0;
  longint sustained_count   = 0;  // requeue transfers
  longint sustained_beats   = 0;  // send beats
  longint sustained_acks    = 0;
  longint sustained_starved = 0;  // cycles with no loss waiting at the port
  longint sustained_stalled = 0;  // cycles with a send beat refused
  longint sustained_young   = 0;  // losses taken within RECORD_MARGIN of their packet's last beat

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 40) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // SLOTS AND PACKETS
  bit       slot_busy [NUM_SLOTS];
  bit       slot_kept [NUM_SLOTS];  // held for a probe packet
  bit [3:0] next_gen  [NUM_SLOTS];
  int       slot_cursor = 0;
  int       sent_action [NUM_SLOTS];  // 1 lose, 2 ack once the last beat is accepted
  int       sent_delay  [NUM_SLOTS];
  longint   loss_edge   [NUM_SLOTS];
  longint   ack_edge    [NUM_SLOTS];
  longint   last_beat_edge [NUM_SLOTS];
  longint   first_beat_edge [NUM_SLOTS];

  localparam int ACT_NONE = 0;
  localparam int ACT_LOSE = 1;
  localparam int ACT_ACK  = 2;

  initial begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_busy[s]   = 0;
      slot_kept[s]   = 0;
      next_gen[s]    = 4'(s);
      sent_action[s] = ACT_NONE;
      sent_delay[s]  = 0;
      loss_edge[s]   = -1;
      ack_edge[s]    = -1;
      last_beat_edge[s] = -1;
      first_beat_edge[s] = -1;
    end
  end

  function automatic int take_slot();
    for (int n = 0; n < NUM_SLOTS; n++) begin
      int s;
      s = (slot_cursor + n) % NUM_SLOTS;
      if (!slot_busy[s] && !slot_kept[s]) begin
        slot_cursor = (s + 1) % NUM_SLOTS;
        return s;
      end
    end
    return -1;
  endfunction

  // FRAME STYLES
  localparam int STYLE_LOST  = 0;  // rows 256 to 511, acknowledged only by acks that land on walks
  localparam int STYLE_ACKED = 1;  // rows 1 to 127
  localparam int STYLE_PLAIN = 2;  // types that dedup never touches

  function automatic desc_t make_frame(int style);
    desc_t d;
    int    kind;
    d.reserved = 22'(random32());
    d.link     = 11'(random32());
    d.length   = 16'(pick(1, 3000));
    d.handle   = 9'(style == STYLE_ACKED ? pick(1, 127) : pick(256, 511));
    d.value    = 62'(random32()) << pick(0, 20);
    kind       = (style == STYLE_PLAIN) ? 9 : pick(0, 9);
    if (kind < 5) begin
      // Stream data from offset 0 moves a row's offset on every ack and never leaves a side table range.
      d.ftype = TYPE_STREAM | 8'(pick(0, 7));
      d.value = '0;
    end else if (kind < 7) begin
      // One value per row keeps a flow-control frame from being dropped.
      d.ftype = (kind == 5) ? TYPE_MAX_DATA : TYPE_MAX_STREAM_DATA;
      d.value = 62'(d.handle) * 62'd1000 + 62'd17;
    end else begin
      case (pick(0, 5))
        0: d.ftype = 8'h04;
        1: d.ftype = 8'h06;
        2: d.ftype = 8'h07;
        3: d.ftype = 8'h12;
        4: d.ftype = 8'h18;
        default: d.ftype = 8'h1E;
      endcase
    end
    return d;
  endfunction

  function automatic rfr_packet make_packet(int slot, int count, int style);
    rfr_packet p;
    p = new();
    p.slot = 10'(slot);
    p.gen  = next_gen[slot];
    next_gen[slot] = next_gen[slot] + 4'd1;
    for (int i = 0; i < count; i++) begin
      p.frames.push_back(make_frame(style));
    end
    return p;
  endfunction

  // SEND DRIVER
  send_beat_t snd_beats[$];
  rfr_packet  snd_packets[$];
  int         snd_gap     = 1;
  longint     snd_next    = 0;
  longint     snd_beats_done = 0;
  longint     snd_first_edge = -1;
  longint     snd_last_edge  = -1;
  longint     snd_stall   = 0;
  longint     snd_stall_max = 0;
  longint     snd_packets_started = 0;  // first beats accepted since the last core reset

  task automatic queue_packet(rfr_packet p, int action, int delay);
    send_beat_t b;
    slot_busy[p.slot]   = 1;
    sent_action[p.slot] = action;
    sent_delay[p.slot]  = delay;
    foreach (p.frames[i]) begin
      b.desc  = p.frames[i];
      b.slot  = p.slot;
      b.gen   = p.gen;
      b.first = (i == 0);
      b.last  = (i == p.frames.size() - 1);
      snd_beats.push_back(b);
    end
    snd_packets.push_back(p);
  endtask

  // EVENT DRIVERS
  typedef struct {
    bit [9:0] slot;
    bit [3:0] gen;
    longint   due;
  } port_event_t;

  port_event_t loss_queue[$];
  port_event_t ack_queue[$];
  longint      ack_shown      = -1;
  longint      ack_wait_max   = 0;

  task automatic queue_loss(int slot, bit [3:0] gen, longint due);
    port_event_t e;
    e.slot = 10'(slot);
    e.gen  = gen;
    e.due  = due;
    loss_queue.push_back(e);
  endtask

  task automatic queue_ack(int slot, bit [3:0] gen, longint due);
    port_event_t e;
    e.slot = 10'(slot);
    e.gen  = gen;
    e.due  = due;
    ack_queue.push_back(e);
  endtask

  // REQUEUE READY
  localparam int RQ_ALWAYS  = 0;
  localparam int RQ_RANDOM  = 1;
  localparam int RQ_PATTERN = 2;
  localparam int RQ_NEVER   = 3;
  int rq_mode    = RQ_ALWAYS;
  int rq_percent = 50;

  // THROUGH BUS
  bit           dma_on = 1'b1;
  logic         dma_valid_past [2];
  logic [63:0]  dma_be_past    [2];
  logic [511:0] dma_data_past  [2];
  longint       dma_beats      = 0;

  // INPUT DRIVERS
  // The monitor marks a transfer, and the valid changes only on the falling edge after it.
  bit snd_fired  = 1'b0;
  bit loss_fired = 1'b0;
  bit ack_fired  = 1'b0;

  always @(negedge clk) begin
    // send
    if (snd_fired || snd_valid !== 1'b1) begin
      snd_fired = 1'b0;
      snd_valid = 1'b0;
      if (!core_hold && snd_beats.size() > 0 && cycle + 1 >= snd_next) begin
        snd_valid = 1'b1;
        snd_data  = snd_beats[0];
      end
    end
    if (core_hold) snd_valid = 1'b0;

    // loss
    if (loss_fired || loss_valid !== 1'b1) begin
      loss_fired = 1'b0;
      loss_valid = 1'b0;
      if (!core_hold && loss_queue.size() > 0 && cycle + 1 >= loss_queue[0].due) begin
        loss_valid = 1'b1;
        loss_data  = {18'(step(drive_state)), loss_queue[0].gen, loss_queue[0].slot};
      end
    end
    if (core_hold) loss_valid = 1'b0;

    // ack
    if (ack_fired || ack_valid !== 1'b1) begin
      ack_fired = 1'b0;
      ack_valid = 1'b0;
      if (!core_hold && ack_queue.size() > 0 && cycle + 1 >= ack_queue[0].due) begin
        ack_valid = 1'b1;
        ack_data  = {18'(step(drive_state)), ack_queue[0].gen, ack_queue[0].slot};
        ack_shown = cycle + 1;
      end
    end
    if (core_hold) ack_valid = 1'b0;

    // requeue ready
    case (rq_mode)
      RQ_ALWAYS:  rq_ready = 1'b1;
      RQ_RANDOM:  rq_ready = int'(step(drive_state) % 100) < rq_percent;
      RQ_PATTERN: rq_ready = ((cycle % 7) == 1) || ((cycle % 7) == 4) || ((cycle % 7) == 5);
      default:    rq_ready = 1'b0;
    endcase

    // through bus
    dma_n_valid = dma_on && (step(dma_state) % 4 != 0);
    dma_n_be    = 64'(step(dma_state));
    for (int i = 0; i < 8; i++) begin
      dma_n_data[i*64 +: 64] = 64'(step(dma_state));
    end
  end

  // PORT MONITOR
  longint rq_count        = 0;
  localparam int WINDOW_CYCLES = 4000;

  longint rq_window_start = -1;
  longint rq_window_count = 0;     // over the measured window
  longint rq_early_start  = -1;
  longint rq_early_count  = 0;     // over the first 1000 cycles of losses
  longint rq_last_edge    = -1;
  bit [NUM_SLOTS-1:0] killed_slot = '0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (model != null) model.tick(cycle);

    // through bus
    if (thru_known) begin
      if (dma_s_valid !== dma_valid_past[1]) begin
        fail($sformatf("dma_s_valid %b, expected %b two cycles after dma_n_valid", dma_s_valid,
                       dma_valid_past[1]));
      end else if (dma_valid_past[1] === 1'b1 && (dma_s_be !== dma_be_past[1] || dma_s_data !== dma_data_past[1])) begin
        fail($sformatf("dma_s beat differs, be %h expected %h", dma_s_be, dma_be_past[1]));
      end else if (dma_valid_past[1] === 1'b1) begin
        dma_beats++;
      end
    end
    dma_valid_past[1] = dma_valid_past[0];
    dma_be_past[1]    = dma_be_past[0];
    dma_data_past[1]  = dma_data_past[0];
    dma_valid_past[0] = dma_n_valid;
    dma_be_past[0]    = dma_n_be;
    dma_data_past[0]  = dma_n_data;

    // core reset windows
    if (rst_n === 1'b0 && reset_fall < 0) begin
      reset_fall = cycle;
      reset_rise = -1;
      snd_packets_started = 0;
      if (model != null) model.reset();
      killed_slot = '0;
    end
    if (rst_n === 1'b1 && reset_fall >= 0 && reset_rise < 0) begin
      reset_rise = cycle;
    end
    if (core_live && reset_fall >= 0 && cycle >= reset_fall + 3) begin
      if (reset_rise < 0 || cycle < reset_rise + 250) begin
        if (loss_ready !== 1'b0 || ack_ready !== 1'b0 || snd_ready !== 1'b0 || rq_valid !== 1'b0) begin
          fail($sformatf("port ready or rq_valid %0d edges after rst_n fell, %0d after it rose (loss %b ack %b snd %b rq %b)",
                         cycle - reset_fall + 1, reset_rise < 0 ? -1 : cycle - reset_rise + 1,
                         loss_ready, ack_ready, snd_ready, rq_valid));
        end
      end
    end

    if (core_live && reset_fall < 0) begin
      if ($isunknown({loss_ready, ack_ready, snd_ready, rq_valid})) begin
        fail("control output unknown after reset");
      end
    end

    // requeue
    if (rq_valid === 1'b1 && rq_ready === 1'b1) begin
      rq_count++;
      rq_last_edge = cycle;
      if (rq_window_start >= 0 && cycle >= rq_window_start && cycle < rq_window_start + WINDOW_CYCLES) rq_window_count++;
      if (rq_early_start >= 0 && cycle >= rq_early_start && cycle < rq_early_start + 1000) rq_early_count++;
      if (core_live && (reset_fall < 0 || cycle >= reset_fall + 3)) begin
        string why;
        why = model.requeue(desc_t'(rq_data));
        if (why != "") begin
          fail($sformatf("rq_data %h: %s", rq_data, why));
        end
      end
    end

    // send
    if (snd_valid === 1'b1 && snd_ready === 1'b1) begin
      send_beat_t b;
      b = snd_beats.pop_front();
      snd_fired = 1'b1;
      snd_next = cycle + snd_gap;
      snd_beats_done++;
      if (b.first) begin
        snd_packets_started++;
        model.first_beat(snd_packets[0]);
        first_beat_edge[b.slot] = cycle;
      end
      if (snd_first_edge < 0) snd_first_edge = cycle;
      snd_last_edge = cycle;
      if (b.last) begin
        rfr_packet p;
        p = snd_packets.pop_front();
        model.send(p);
        last_beat_edge[p.slot] = cycle;
        if (sent_action[p.slot] == ACT_LOSE) queue_loss(p.slot, p.gen, cycle + 1 + sent_delay[p.slot]);
        if (sent_action[p.slot] == ACT_ACK) queue_ack(p.slot, p.gen, cycle + 1 + sent_delay[p.slot]);
      end
    end
    if (snd_valid === 1'b1 && snd_ready !== 1'b1) begin
      snd_stall++;
      if (snd_stall > snd_stall_max) snd_stall_max = snd_stall;
    end else begin
      snd_stall = 0;
    end

    // ack before loss, as the decision stage orders them
    if (ack_valid === 1'b1 && ack_ready === 1'b1) begin
      port_event_t e;
      rfr_walk     w;
      e = ack_queue.pop_front();
      ack_fired = 1'b1;
      if (cycle - ack_shown > ack_wait_max) ack_wait_max = cycle - ack_shown;
      // The assertion works on slots, so it holds only while no older walk of the slot has frames left.
      // The null test stands alone because Verilator evaluates both sides of a simple &&.
      w = model.walk_for(e.slot, e.gen);
      if (w != null) begin
        if (!w.killed && model.oldest(e.slot) == w) killed_slot[e.slot] = 1'b1;
      end
      model.ack(e.slot, e.gen);
      ack_edge[e.slot] = cycle;
      if (model.current[e.slot] != null && model.current[e.slot].gen == e.gen) slot_busy[e.slot] = 0;
    end

    if (loss_valid === 1'b1 && loss_ready === 1'b1) begin
      port_event_t e;
      e = loss_queue.pop_front();
      loss_fired = 1'b1;
      if (sustained_on && cycle - last_beat_edge[e.slot] < RECORD_MARGIN) sustained_young++;
      if (model.loss(e.slot, e.gen)) killed_slot[e.slot] = 1'b0;
      loss_edge[e.slot] = cycle;
      if (model.current[e.slot] != null && model.current[e.slot].gen == e.gen) slot_busy[e.slot] = 0;
    end
  end

  // ASSERTIONS
  property thru_two_cycles;
    @(posedge clk) disable iff (!thru_known)
      dma_s_valid == $past(dma_n_valid, 2);
  endproperty

  property thru_beat;
    @(posedge clk) disable iff (!thru_known)
      $past(dma_n_valid, 2) |-> (dma_s_be == $past(dma_n_be, 2) && dma_s_data == $past(dma_n_data, 2));
  endproperty

  property no_frame_after_kill;
    @(posedge clk) disable iff (!core_live)
      (rq_valid && rq_ready) |-> !killed_slot[rq_data[9:0]];
  endproperty

  a_thru_valid: assert property (thru_two_cycles);
  a_thru_beat:  assert property (thru_beat);
  a_kill:       assert property (no_frame_after_kill);

  // apb_penable is not read by the design, so completion outside an access phase is checked here.
  // The check rests while an APB reset and its three synchronizer edges last, because a reset
  // abandons the transfer in progress.
  int apb_settled = 0;  // pclk cycles since presetn rose
  bit apb_checked = 1'b0;

  always @(negedge pclk) begin
    apb_settled = (presetn === 1'b1) ? apb_settled + 1 : 0;
    apb_checked = core_live && apb_settled > 4;
  end

  property ready_in_access;
    @(posedge pclk) disable iff (!apb_checked)
      apb_pready |-> apb_psel && apb_penable;
  endproperty

  a_apb_ready: assert property (ready_in_access)
    else $error("apb_pready is 1 outside an access phase (psel %b, penable %b)", apb_psel, apb_penable);

  // APB MASTER
  bit apb_abort     = 1'b0;
  bit apb_immediate = 1'b0;  // start in the current pclk cycle

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    if (!apb_immediate) @(negedge pclk);
    apb_immediate = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    rdata = '0;
    error = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_abort) break;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > APB_LIMIT) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        break;
      end
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (!apb_abort && error === 1'b1 && !write && rdata !== '0) begin
      fail($sformatf("APB read of 0x%03h ended in error with data %h", address, rdata));
    end
  endtask

  // Transfers whose setup phase follows the previous access phase with no idle cycle between.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    int          waits;
  } apb_transfer_t;

  apb_transfer_t apb_plan[$];

  task automatic plan_transfer(bit write, logic [11:0] address, logic [31:0] wdata);
    apb_transfer_t t;
    t.write   = write;
    t.address = address;
    t.wdata   = wdata;
    t.rdata   = '0;
    t.error   = 1'b1;
    t.waits   = 0;
    apb_plan.push_back(t);
  endtask

  task automatic apb_back_to_back();
    apb_transfer_t t;
    @(negedge pclk);
    for (int i = 0; i < apb_plan.size(); i++) begin
      t = apb_plan[i];
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = t.write;
      apb_paddr   = t.address;
      apb_pwdata  = t.wdata;
      @(negedge pclk);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1) begin
          t.rdata = apb_prdata;
          t.error = apb_pslverr;
          break;
        end
        t.waits++;
        if (t.waits > APB_LIMIT) begin
          fail($sformatf("APB access to 0x%03h in a back-to-back run never completed", t.address));
          break;
        end
      end
      apb_plan[i] = t;
      @(negedge pclk);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    int waits;
    apb_access(1'b0, address, '0, rdata, error, waits);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    int waits;
    apb_access(1'b1, address, wdata, rdata, error, waits);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    bit error;
    apb_read(address, rdata, error);
    if (error || rdata !== value) begin
      fail($sformatf("%s reads %h (error %b), expected %h", name, rdata, error, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input bit want_error,
                              input string name);
    bit error;
    apb_write(address, value, error);
    if (error !== want_error) begin
      fail($sformatf("write of %s ended with pslverr %b, expected %b", name, error, want_error));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] rdata;
    bit error;
    for (int n = 0; n < 200; n++) begin
      apb_read(REG_STATUS, rdata, error);
      if (!error && rdata === 32'd1) return;
    end
    fail("STATUS never showed core_ready");
  endtask

  // WAITS
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // Waits until every queue is empty and no frame is in flight.
  task automatic drain(int limit, string phase, int quiet_cycles = 200);
    longint start;
    longint quiet;
    string  why;
    start = cycle;
    quiet = cycle;
    while (1) begin
      @(negedge clk);
      if (snd_beats.size() > 0 || loss_queue.size() > 0 || ack_queue.size() > 0 || model.frames_in_flight()) begin
        quiet = cycle;
      end
      if (cycle - quiet >= quiet_cycles) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s did not drain in %0d cycles: %0d beats, %0d losses, %0d acks, %0d frames waiting",
                       phase, limit, snd_beats.size(), loss_queue.size(), ack_queue.size(),
                       model.descriptors_in_flight()));
        break;
      end
    end
    why = model.drained();
    if (why != "") fail($sformatf("%s: %s", phase, why));
  endtask

  task automatic wait_sent(int limit, string phase);
    longint start;
    start = cycle;
    while (snd_beats.size() > 0 || snd_valid === 1'b1) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: sends stalled, %0d beats left", phase, snd_beats.size()));
        return;
      end
    end
  endtask

  task automatic settle();
    wait_cycles(int'(SETTLE_CYCLES) + 50);
  endtask

  // RESETS
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n      = 1'b0;
    core_hold  = 1'b1;
    snd_valid  = 1'b0;
    loss_valid = 1'b0;
    ack_valid  = 1'b0;
    snd_beats.delete();
    snd_packets.delete();
    loss_queue.delete();
    ack_queue.delete();
    for (int s = 0; s < NUM_SLOTS; s++) slot_busy[s] = 0;
    repeat (length) @(negedge clk);
    rst_n     = 1'b1;
    core_hold = 1'b0;
  endtask

  // Ends the reset check window once the ports are ready again.
  task automatic wait_ports_ready();
    longint start;
    start = cycle;
    while (!(loss_ready === 1'b1 && ack_ready === 1'b1 && snd_ready === 1'b1)) begin
      @(negedge clk);
      if (reset_rise >= 0 && cycle > reset_rise + READY_LATE + 4) begin
        fail("ports not ready 300 cycles after the core reset");
        break;
      end
      if (cycle - start > 5000) begin
        fail("ports never ready");
        break;
      end
    end
    reset_fall = -1;
    reset_rise = -1;
  endtask

  // PACKET HELPERS
  task automatic send_and_wait(rfr_packet p, int action, int delay);
    queue_packet(p, action, delay);
    wait_sent(20000, "send");
  endtask

  function automatic desc_t stream_frame(int handle, longint offset, int length, bit fin);
    desc_t d;
    d          = make_frame(STYLE_PLAIN);
    d.handle   = 9'(handle);
    d.ftype    = TYPE_STREAM | STREAM_BIT_LEN | (offset != 0 ? STREAM_BIT_OFF : 8'h00) | (fin ? STREAM_BIT_FIN : 8'h00);
    d.value    = 62'(offset);
    d.length   = 16'(length);
    return d;
  endfunction

  function automatic rfr_packet single(desc_t d);
    rfr_packet p;
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    p.frames.push_back(d);
    return p;
  endfunction

  task automatic lose_packet(rfr_packet p);
    queue_loss(p.slot, p.gen, cycle + 1);
  endtask

  task automatic ack_packet(rfr_packet p);
    queue_ack(p.slot, p.gen, cycle + 1);
  endtask

  // Sends a full pool of 32-frame packets, which fits only when no descriptor leaked, then loses it.
  task automatic pool_whole(string phase);
    rfr_packet p;
    for (int i = 0; i < NUM_BANKS * BANK_DEPTH / MAX_FRAMES; i++) begin
      p = make_packet(take_slot(), MAX_FRAMES, STYLE_PLAIN);
      queue_packet(p, ACT_NONE, 0);
    end
    wait_sent(8000, phase);
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (slot_busy[s] && model.state[s] == PKT_LIVE) queue_loss(s, model.current[s].gen, cycle + 1);
    end
    drain(20000, phase);
  endtask

  // Reads a counter and compares it with a model count or range.
  task automatic expect_count(logic [11:0] address, longint low, longint high, string name);
    logic [31:0] rdata;
    bit error;
    apb_read(address, rdata, error);
    if (error || longint'(rdata) < low || longint'(rdata) > high) begin
      fail($sformatf("%s reads %0d (error %b), expected %0d to %0d", name, rdata, error, low, high));
    end
  endtask

  // STAB_CMD BOUND
  // The stream table answers within 8 core cycles, so a STAB_CMD access has at most this many wait
  // states in every run, the core-register handshake included.
  localparam int STAB_APB_BOUND = 6;  // pclk cycles

  int stab_apb_bound = STAB_APB_BOUND;
  int stab_wait_max  = 0;
  int stab_commands  = 0;

  task automatic stab_command(int op, int handle);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(1'b1, REG_STAB_CMD, (32'(handle) << 16) | 32'(op), rdata, error, waits);
    if (error) begin
      fail($sformatf("STAB_CMD op %0d handle %0d ended in error", op, handle));
      return;
    end
    stab_commands++;
    if (waits > stab_wait_max) stab_wait_max = waits;
    if (waits > stab_apb_bound) begin
      fail($sformatf("STAB_CMD op %0d handle %0d took %0d wait states, bound %0d", op, handle, waits, stab_apb_bound));
    end
  endtask

  task automatic stab_read(int handle, output stab_row_t row);
    logic [31:0] rdata;
    bit error;
    stab_command(1, handle);
    for (int i = 0; i < 4; i++) begin
      apb_read(REG_STAB_DATA0 + 12'(4 * i), rdata, error);
      row[i*32 +: 32] = rdata;
    end
  endtask

  task automatic stab_write(int handle, stab_row_t row);
    bit error;
    for (int i = 0; i < 4; i++) begin
      apb_write(REG_STAB_DATA0 + 12'(4 * i), row[i*32 +: 32], error);
    end
    stab_command(2, handle);
    model.write(handle, row);
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_read(address, value, error);
    if (error) fail($sformatf("read of 0x%03h ended in error", address));
  endtask

  // Contiguous STREAM frames from offset 0
  function automatic rfr_packet stream_packet(int slot, int handle, int count, int length);
    rfr_packet p;
    p = make_packet(slot, 0, STYLE_PLAIN);
    for (int i = 0; i < count; i++) p.frames.push_back(stream_frame(handle, longint'(i * length), length, 0));
    return p;
  endfunction

  // TRAFFIC
  bit traffic_on = 1'b0;

  // Keeps a mix of lost and acknowledged packets flowing while traffic_on is set.
  task automatic traffic();
    rfr_packet p;
    int slot;
    while (1) begin
      @(negedge clk);
      if (!traffic_on || snd_beats.size() > 24 || loss_queue.size() > 16 || ack_queue.size() > 16) continue;
      slot = take_slot();
      if (slot < 0) continue;
      if (pick(0, 2) != 0) begin
        p = make_packet(slot, pick(1, 8), STYLE_LOST);
        queue_packet(p, ACT_LOSE, pick(0, 40));
      end else begin
        p = make_packet(slot, pick(1, 8), STYLE_ACKED);
        queue_packet(p, ACT_ACK, pick(0, 80));
      end
      wait_cycles(pick(0, 6));
    end
  endtask

  // WORKLOAD
  // The rates are lower bounds, and we run the workload at them. Exactly one ack goes out every 16 cycles,
  // each for a packet sent only to be acked, and sends go as fast as snd_ready allows. Every other packet
  // is lost a few cycles after it is recorded, so only packets waiting for their ack stay LIVE.
  localparam int FILL_DESCRIPTORS = 1600;
  localparam int WARMUP_CYCLES    = 1000;
  localparam int PROBE_CYCLES     = 1500;
  localparam int ACK_SPACING      = 16;
  localparam int ACKED_AHEAD      = 4;   // acked packets sent ahead of their ack
  localparam int SEND_AHEAD       = 8;   // beats queued at the send driver

  longint ack_delay_max = 0;

  // Retire of an acked slot shows as the send port taking a held beat of that slot's next packet.
  task automatic ack_probe(int slot, longint accepted);
    rfr_packet p;
    longint start;
    p = make_packet(slot, 1, STYLE_LOST);
    queue_packet(p, ACT_LOSE, 0);
    slot_kept[slot] = 0;
    start = cycle;
    while (model.current[slot] != p) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("ack of slot %0d never completed", slot));
        return;
      end
    end
    while (snd_ready !== 1'b1) @(posedge clk);
    if (cycle - accepted > ack_delay_max) ack_delay_max = cycle - accepted;
  endtask

  // A slot whose walk still has frames to requeue would hold the next packet in the skid buffer.
  function automatic int take_walked_slot();
    int slot;
    for (int n = 0; n < 16; n++) begin
      slot = take_slot();
      if (slot < 0 || model.oldest(10'(slot)) == null) return slot;
    end
    return -1;
  endfunction

  // WINDOW COUNTS
  bit     window_on      = 1'b0;
  longint window_beats   = 0;
  longint window_acks    = 0;
  longint window_starved = 0;  // cycles with no loss waiting at the port
  longint window_stalled = 0;  // cycles with a send beat refused
  longint window_late    = 0;  // acks that missed their 16-cycle mark
  bit     probing        = 1'b0;
  bit     workload_done  = 1'b0;

  always @(posedge clk) begin
    if (window_on) begin
      if (snd_valid === 1'b1 && snd_ready === 1'b1) window_beats++;
      if (snd_valid === 1'b1 && snd_ready !== 1'b1) window_stalled++;
      if (ack_valid === 1'b1 && ack_ready === 1'b1) window_acks++;
      if (loss_valid !== 1'b1) window_starved++;
    end
  end

  task automatic send_fed_window();
    rfr_packet fill[$];
    rfr_packet acked[$];
    rfr_packet p;
    int        slot;
    int        descriptors;
    int        acks_sent;
    int        backlog_start;
    int        backlog_end;
    int        live_end;
    longint    losses_start;
    longint    next_ack;

    expect_write(REG_WALKER_ENABLE, MASK_RESET, 0, "WALKER_ENABLE");
    rq_mode = RQ_ALWAYS;
    snd_gap = 1;

    // fill
    descriptors = 0;
    while (descriptors < FILL_DESCRIPTORS) begin
      p = make_packet(take_slot(), pick(1, 8), STYLE_LOST);
      queue_packet(p, ACT_NONE, 0);
      fill.push_back(p);
      descriptors += p.frames.size();
    end
    while (acked.size() < ACKED_AHEAD) begin
      p = make_packet(take_slot(), pick(1, 8), STYLE_ACKED);
      queue_packet(p, ACT_NONE, 0);
      acked.push_back(p);
    end
    wait_sent(10000, "workload fill");
    wait_cycles(50);

    // steady state
    // The window opens once every loss of the fill has been taken, so that new sends alone supply it.
    losses_start   = cycle + 1;
    rq_early_start = losses_start;
    foreach (fill[i]) queue_loss(fill[i].slot, fill[i].gen, losses_start);
    next_ack  = losses_start;
    acks_sent = 0;
    fork
      // builder
      while (!workload_done) begin
        if (snd_beats.size() < SEND_AHEAD) begin
          slot = take_walked_slot();
          if (slot >= 0 && acked.size() < ACKED_AHEAD) begin
            p = make_packet(slot, pick(1, 8), STYLE_ACKED);
            queue_packet(p, ACT_NONE, 0);
            acked.push_back(p);
          end else if (slot >= 0) begin
            p = make_packet(slot, pick(1, 8), STYLE_LOST);
            queue_packet(p, ACT_LOSE, pick(0, 8));
          end
        end
        wait_cycles(1);
      end

      // acks of other packets
      while (!workload_done) begin
        if (cycle + 1 >= next_ack && acked.size() > 0 && model.current[acked[0].slot] == acked[0]) begin
          automatic rfr_packet done = acked.pop_front();
          automatic bit        probe = probing && acks_sent % 4 == 3;
          if (window_on && cycle + 1 > next_ack) window_late++;
          if (probe) slot_kept[done.slot] = 1;
          queue_ack(done.slot, done.gen, cycle + 1);
          acks_sent++;
          next_ack = probing ? cycle + 1 + ACK_SPACING : next_ack + ACK_SPACING;
          if (probe) begin
            while (ack_queue.size() > 0 || ack_valid === 1'b1) @(negedge clk);
            fork
              ack_probe(done.slot, ack_edge[done.slot]);
            join_none
          end
        end
        wait_cycles(1);
      end

      // measured window, then ack delay probes in the same traffic
      begin
        automatic rfr_packet last = fill[fill.size() - 1];
        while (cycle + 1 < losses_start + WARMUP_CYCLES || loss_edge[last.slot] < losses_start) begin
          @(negedge clk);
          if (cycle > losses_start + 20000) begin
            fail("losses of the workload fill never all taken");
            break;
          end
        end
        rq_window_start = cycle + 1;
        window_on       = 1'b1;
        backlog_start   = loss_queue.size();
        while (cycle + 1 < rq_window_start + WINDOW_CYCLES) @(negedge clk);
        window_on   = 1'b0;
        backlog_end = loss_queue.size();
        live_end    = 0;
        for (int s = 0; s < NUM_SLOTS; s++) live_end += int'(model.state[s] == PKT_LIVE);
        probing     = 1'b1;
        wait_cycles(PROBE_CYCLES);
        probing       = 1'b0;
        workload_done = 1'b1;
      end
    join
    wait_cycles(10);

    foreach (acked[i]) begin
      if (model.current[acked[i].slot] == acked[i]) queue_ack(acked[i].slot, acked[i].gen, cycle + 1);
    end
    drain(30000, "workload");
    wait_cycles(100);
    $display("workload: losses from cycle %0d, window of %0d cycles from cycle %0d", losses_start, WINDOW_CYCLES,
             rq_window_start);
    $display("workload: %0d frames requeued, %0d send beats, %0d acks, %0d cycles of refused beats in the window",
             rq_window_count, window_beats, window_acks, window_stalled);
    $display("workload: %0d packets waiting at the loss port at the window start and %0d at its end, %0d cycles with none",
             backlog_start, backlog_end, window_starved);
    $display("FIGURE walks_per_kcycle_send_fed %0d", rq_window_count * 1000 / WINDOW_CYCLES);
    $display("FIGURE walks_per_kcycle_backlogged %0d", rq_early_count);
    $display("FIGURE send_beats_per_kcycle_workload %0d", window_beats * 1000 / WINDOW_CYCLES);
    $display("workload: %0d acks late, %0d packets LIVE at the window end", window_late, live_end);
    $display("FIGURE acks_per_kcycle_workload %0d", window_acks * 1000 / WINDOW_CYCLES);
    $display("FIGURE live_packets_window_end %0d", live_end);
    $display("FIGURE loss_port_idle_cycles %0d", window_starved);
    $display("FIGURE ack_delay_max %0d", ack_delay_max);
    $display("FIGURE ack_wait_max %0d", ack_wait_max);
  endtask

  // SUSTAINED WINDOW
  // Every loss of the window is of a packet recorded well before, and the whole backlog is queued at
  // once, so a loss waits at the port in every cycle and the figure measures the walk alone. Sends go
  // on at one beat every 4 cycles and acks of other packets at one every 16 cycles. The descriptor
  // pool limits the window: the backlog must outlast the window less what the sends add to it.
  localparam int SUSTAINED_LOST     = 1200;  // descriptors of the lost backlog
  localparam int SUSTAINED_WARMUP   = 100;
  localparam int SUSTAINED_CYCLES   = 1200;
  localparam int SUSTAINED_SEND_GAP = 4;

  always @(posedge clk) begin
    if (sustained_on) begin
      if (rq_valid === 1'b1 && rq_ready === 1'b1) sustained_count++;
      if (snd_valid === 1'b1 && snd_ready === 1'b1) sustained_beats++;
      if (snd_valid === 1'b1 && snd_ready !== 1'b1) sustained_stalled++;
      if (ack_valid === 1'b1 && ack_ready === 1'b1) sustained_acks++;
      if (loss_valid !== 1'b1) sustained_starved++;
    end
  end

  task automatic sustained_window();
    rfr_packet lost[$];
    rfr_packet acked[$];
    rfr_packet p;
    int        slot;
    int        descriptors;
    int        backlog;
    longint    losses_start;
    longint    window_start;
    longint    next_ack;
    bit        done;

    // backlog and acked packets
    backlog = (bad_case == "loss_port_starved") ? SUSTAINED_LOST / 4 : SUSTAINED_LOST;
    snd_gap = 1;
    descriptors = 0;
    while (descriptors < backlog) begin
      p = make_packet(take_slot(), pick(1, 8), STYLE_LOST);
      queue_packet(p, ACT_NONE, 0);
      lost.push_back(p);
      descriptors += p.frames.size();
    end
    while (acked.size() < (SUSTAINED_WARMUP + SUSTAINED_CYCLES) / ACK_SPACING + 4) begin
      p = make_packet(take_slot(), pick(1, 8), STYLE_ACKED);
      queue_packet(p, ACT_NONE, 0);
      acked.push_back(p);
    end
    wait_sent(10000, "sustained backlog");
    wait_cycles(RECORD_MARGIN);

    // window
    losses_start = cycle + 1;
    window_start = losses_start + SUSTAINED_WARMUP;
    foreach (lost[i]) queue_loss(lost[i].slot, lost[i].gen, losses_start);
    snd_gap  = SUSTAINED_SEND_GAP;
    next_ack = losses_start;
    done     = 1'b0;
    fork
      // builder
      while (!done) begin
        if (snd_beats.size() < SEND_AHEAD) begin
          slot = take_walked_slot();
          if (slot >= 0) begin
            p = make_packet(slot, pick(1, 8), STYLE_LOST);
            queue_packet(p, ACT_LOSE, RECORD_MARGIN);
          end
        end
        wait_cycles(1);
      end

      // acks of other packets, 16 cycles from one acceptance to the next
      while (!done) begin
        if (cycle + 1 >= next_ack && acked.size() > 0) begin
          automatic rfr_packet target = acked.pop_front();
          queue_ack(target.slot, target.gen, cycle + 1);
          while (ack_queue.size() > 0 || ack_valid === 1'b1) @(negedge clk);
          next_ack = ack_edge[target.slot] + ACK_SPACING;
        end else begin
          wait_cycles(1);
        end
      end

      begin
        while (cycle + 1 < window_start) @(negedge clk);
        sustained_on = 1'b1;
        while (cycle + 1 < window_start + SUSTAINED_CYCLES) @(negedge clk);
        sustained_on = 1'b0;
        backlog = loss_queue.size();
        done = 1'b1;
      end
    join

    snd_gap = 1;
    foreach (acked[i]) begin
      if (model.current[acked[i].slot] == acked[i]) queue_ack(acked[i].slot, acked[i].gen, cycle + 1);
    end
    drain(30000, "sustained window");
    $display("sustained: losses from cycle %0d, window of %0d cycles from cycle %0d, %0d losses still waiting at its end",
             losses_start, SUSTAINED_CYCLES, window_start, backlog);
    $display("sustained: %0d frames requeued, %0d send beats, %0d acks, %0d cycles of refused beats in the window",
             sustained_count, sustained_beats, sustained_acks, sustained_stalled);
    $display("FIGURE walks_per_kcycle %0d", sustained_count * 1000 / SUSTAINED_CYCLES);
    $display("FIGURE loss_port_starved_cycles %0d", sustained_starved);
    $display("FIGURE send_beats_per_kcycle_sustained %0d", sustained_beats * 1000 / SUSTAINED_CYCLES);
    $display("FIGURE acks_per_kcycle_sustained %0d", sustained_acks * 1000 / SUSTAINED_CYCLES);
    if (sustained_starved > 0) begin
      fail($sformatf("sustained window: no loss waited at the loss port in %0d cycles, so the walk figure measures its supply",
                     sustained_starved));
    end
    if (sustained_young > 0) begin
      fail($sformatf("sustained window: %0d losses were taken within %0d cycles of their packet's last beat",
                     sustained_young, RECORD_MARGIN));
    end
  endtask

  task automatic test_workload();
    send_fed_window();
    sustained_window();
  endtask

  // R1: EVERY PACKET LOST, NO ACKS
  task automatic test_pool();
    rfr_packet p;
    int descriptors;
    rq_mode    = RQ_RANDOM;
    rq_percent = 80;
    snd_gap    = 1;
    descriptors = 0;
    while (descriptors < 2700) begin
      p = make_packet(take_slot(), pick(1, MAX_FRAMES), STYLE_LOST);
      queue_packet(p, ACT_LOSE, pick(0, 30));
      descriptors += p.frames.size();
    end
    wait_sent(40000, "lost pool");
    drain(20000, "lost pool");
    $display("FIGURE send_stall_max %0d", snd_stall_max);
    if (snd_stall_max > 4000) fail($sformatf("sends stalled for %0d cycles", snd_stall_max));
    rq_mode = RQ_ALWAYS;
    pool_whole("pool whole after losses");
  endtask

  // R2, C1: ACK ON EVERY CYCLE OF A WALK
  int     race_offsets [int];
  longint rq_slot_edge [NUM_SLOTS];
  int     rq_slot_count [NUM_SLOTS];

  always @(posedge clk) begin
    if (rq_valid === 1'b1 && rq_ready === 1'b1 && !$isunknown(rq_data[9:0])) begin
      rq_slot_edge[rq_data[9:0]] = cycle;
      rq_slot_count[rq_data[9:0]]++;
    end
  end

  task automatic race(int background, int offset, output longint span);
    rfr_packet p;
    rfr_packet target;
    longint    loss_seen;
    for (int i = 0; i < background; i++) begin
      p = make_packet(take_slot(), 8, STYLE_LOST);
      queue_packet(p, ACT_LOSE, 0);
    end
    target = make_packet(take_slot(), 8, STYLE_PLAIN);
    queue_packet(target, ACT_NONE, 0);
    wait_sent(5000, "race send");
    wait_cycles(2);
    while (loss_queue.size() > 0 || loss_valid === 1'b1) @(negedge clk);
    loss_seen = loss_edge[target.slot];
    rq_slot_edge[target.slot] = -1;
    queue_loss(target.slot, target.gen, cycle + 1);
    if (offset == 0) queue_ack(target.slot, target.gen, cycle + 1);
    while (loss_edge[target.slot] == loss_seen) @(negedge clk);
    if (offset > 0) queue_ack(target.slot, target.gen, loss_edge[target.slot] + offset);
    drain(5000, "race", 40);
    if (offset >= 0) begin
      if (!race_offsets.exists(int'(ack_edge[target.slot] - loss_edge[target.slot]))) begin
        race_offsets[int'(ack_edge[target.slot] - loss_edge[target.slot])] = 1;
      end
    end
    span = rq_slot_edge[target.slot] - loss_edge[target.slot];
  endtask

  task automatic test_ackrace();
    longint span;
    longint longest;
    int     covered;
    for (int setup = 0; setup < 2; setup++) begin
      rq_mode = (setup == 0) ? RQ_ALWAYS : RQ_PATTERN;
      race(setup * 8, -1, span);
      longest = span;
      $display("race setup %0d: last frame %0d cycles after the loss", setup, span);
      for (int offset = 0; offset <= longest + 4; offset++) begin
        race(setup * 8, offset, span);
      end
    end
    covered = race_offsets.num();
    $display("FIGURE ack_offsets_covered %0d", covered);
    rq_mode = RQ_ALWAYS;
    pool_whole("pool whole after ack races");
  endtask

  // BANK WALKS AND SENDS
  // Every walker reads one bank while a round of four-frame packets, one into each bank, is sent.
  // The bank must still give its send writes a slot, so the round goes through with short stalls.
  // While every bank has room the packets take the banks in turn from reset, so the case runs first
  // in its run and knows the bank of each packet.
  localparam int BANK_LISTS      = 16;  // eight-frame lists in each bank
  localparam int BANK_STALL_MAX  = 8;   // cycles a beat of the round may wait

  int walk_target_bank = -1;  // bank that the walkers are meant to read, for the probe of our own runs

  task automatic bank_walks_and_sends();
    rfr_packet in_bank[NUM_BANKS][$];
    rfr_packet round[$];
    rfr_packet p;
    longint    start;

    $display("case bank_walks_and_sends");
    if (snd_packets_started != 0) fail("bank_walks_and_sends: packets were sent before the case, so their banks are unknown");
    rq_mode = RQ_ALWAYS;
    snd_gap = 1;
    for (int i = 0; i < BANK_LISTS * NUM_BANKS; i++) begin
      p = make_packet(take_slot(), 8, STYLE_LOST);
      queue_packet(p, ACT_NONE, 0);
      in_bank[i % NUM_BANKS].push_back(p);
    end
    wait_sent(5000, "bank lists");
    wait_cycles(20);

    for (int b = 0; b < NUM_BANKS; b++) begin
      walk_target_bank = b;
      foreach (in_bank[b][i]) queue_loss(in_bank[b][i].slot, in_bank[b][i].gen, cycle + 1);
      wait_cycles(24);
      round.delete();
      for (int k = 0; k < NUM_BANKS; k++) begin
        p = make_packet(take_slot(), 4, STYLE_PLAIN);
        queue_packet(p, ACT_NONE, 0);
        round.push_back(p);
      end
      start = cycle;
      snd_stall_max = 0;
      wait_sent(2000, "bank round");
      $display("bank_walks_and_sends: bank %0d walked, round sent in %0d cycles, longest refused beat %0d cycles",
               b, cycle - start, snd_stall_max);
      if (snd_stall_max > BANK_STALL_MAX) begin
        fail($sformatf("bank_walks_and_sends: a send beat waited %0d cycles while the walkers read bank %0d",
                       snd_stall_max, b));
      end
      drain(5000, "bank walks", 40);
      walk_target_bank = -1;
      foreach (round[k]) queue_ack(round[k].slot, round[k].gen, cycle + 1);
      drain(5000, "bank round acks", 40);
    end
    snd_stall_max = 0;
  endtask

  // R3, R6: RATES
  task automatic test_rates();
    rfr_packet batch[$];
    rfr_packet p;
    longint    beats;
    longint    first;

    bank_walks_and_sends();

    // send rate, 8 and 32 frames
    for (int size = 8; size <= 32; size += 24) begin
      batch.delete();
      for (int i = 0; i < (size == 8 ? 100 : 40); i++) begin
        p = make_packet(take_slot(), size, STYLE_ACKED);
        batch.push_back(p);
      end
      wait_cycles(10);
      beats          = snd_beats_done;
      snd_first_edge = -1;
      foreach (batch[i]) queue_packet(batch[i], ACT_NONE, 0);
      wait_sent(10000, "send rate");
      beats = snd_beats_done - beats;
      $display("FIGURE send_beats_per_kcycle_%0d %0d", size, beats * 1000 / (snd_last_edge - snd_first_edge + 1));
      foreach (batch[i]) queue_ack(batch[i].slot, batch[i].gen, cycle + 1);
      drain(20000, "send rate");
    end
    $display("stated send rates: one beat a cycle up to 8 frames, about one every two cycles past the eighth");

    // one-frame packets lost in send order
    batch.delete();
    slot_cursor = 0;
    for (int i = 0; i < 1000; i++) begin
      p = make_packet(take_slot(), 1, STYLE_LOST);
      batch.push_back(p);
      queue_packet(p, ACT_NONE, 0);
    end
    wait_sent(10000, "one-frame fill");
    wait_cycles(20);
    beats = rq_count;
    first = cycle + 1;
    foreach (batch[i]) queue_loss(batch[i].slot, batch[i].gen, first);
    drain(20000, "one-frame walk");
    $display("FIGURE walks_per_kcycle_one_frame %0d", (rq_count - beats) * 1000 / (rq_last_edge - first + 1));
  endtask

  // R4, R5: ACKS
  task automatic test_acks();
    stab_row_t row;
    rfr_packet batch[$];
    rfr_packet lost[$];
    rfr_packet p;
    logic [31:0] base;
    logic [31:0] now;
    bit        error;
    longint    first;

    // back-to-back acks of four-frame packets
    // Every range starts at its row's offset, so the rows end at base + longest length in any order of
    // the advances. The bases set every offset bit in one row or another.
    for (int h = 1; h <= 16; h++) begin
      row.spare    = '0;
      row.fc_value = '0;
      row.ack_off  = ((h % 2) ? 62'h1555_5555_5555_5000 : 62'h2AAA_AAAA_AAAA_A000) + 62'(h) * 62'h10000;
      stab_write(h, row);
    end
    for (int i = 0; i < 200; i++) begin
      p = make_packet(take_slot(), 0, STYLE_PLAIN);
      for (int j = 0; j < 4; j++) begin
        automatic int handle = 1 + (4 * i + j) % 16;
        p.frames.push_back(stream_frame(handle, longint'(model.high.ack_off[handle]), pick(1, 3000), 0));
      end
      batch.push_back(p);
      queue_packet(p, ACT_NONE, 0);
    end
    wait_sent(10000, "reclaim fill");
    apb_read(REG_LIST_RECLAIMED, base, error);
    first = cycle + 1;
    foreach (batch[i]) queue_ack(batch[i].slot, batch[i].gen, first);
    now = base;
    while (now - base < 200 && cycle - first < 20000) begin
      apb_read(REG_LIST_RECLAIMED, now, error);
    end
    if (now - base != 200) fail($sformatf("LIST_RECLAIMED moved by %0d after 200 acks", now - base));
    $display("FIGURE reclaim_descriptors_per_kcycle %0d", 800 * 1000 / (cycle - first));
    $display("FIGURE ack_wait_max_back_to_back %0d", ack_wait_max);
    drain(10000, "reclaim");
    settle();
    for (int h = 1; h <= 16; h++) expect_row(h);

    // PARALLEL ACKS UNDER LOAD
    // Eight-frame lists spread over every bank are acked back to back while new packets are sent and
    // others walked, so reclaim reads meet free-list pops, send writes and walkers in each bank.
    $display("case parallel_acks_under_load");
    batch.delete();
    lost.delete();
    for (int i = 0; i < 100; i++) begin
      p = make_packet(take_slot(), 0, STYLE_PLAIN);
      for (int j = 0; j < 8; j++) begin
        automatic int handle = 1 + (8 * i + j + i / 2) % 16;
        p.frames.push_back(stream_frame(handle, longint'(model.high.ack_off[handle]), pick(1, 3000), 0));
      end
      batch.push_back(p);
      queue_packet(p, ACT_NONE, 0);
    end
    wait_sent(10000, "parallel ack fill");
    wait_cycles(20);
    first = cycle + 1;
    foreach (batch[i]) queue_ack(batch[i].slot, batch[i].gen, first);
    for (int i = 0; i < 80; i++) begin
      p = make_packet(take_slot(), pick(1, 8), STYLE_LOST);
      queue_packet(p, i % 2 ? ACT_LOSE : ACT_NONE, pick(0, 8));
      lost.push_back(p);
    end
    drain(20000, "parallel acks under load");
    settle();
    for (int h = 1; h <= 16; h++) expect_row(h);
    foreach (lost[i]) begin
      if (model.current[lost[i].slot] == lost[i] && model.state[lost[i].slot] == PKT_LIVE) lose_packet(lost[i]);
    end
    drain(10000, "parallel acks tail");
    lost.delete();

    // acks at the loss rate, some of them landing on walks
    batch.delete();
    ack_wait_max = 0;
    rq_mode = RQ_RANDOM;
    rq_percent = 70;
    for (int i = 0; i < 300; i++) begin
      if (i % 2 == 0) begin
        p = make_packet(take_slot(), pick(1, 8), STYLE_LOST);
        lost.push_back(p);
      end else begin
        p = make_packet(take_slot(), pick(1, 8), STYLE_ACKED);
        batch.push_back(p);
      end
      queue_packet(p, ACT_NONE, 0);
    end
    wait_sent(10000, "ack mix fill");
    first = cycle + 1;
    foreach (lost[i]) begin
      queue_loss(lost[i].slot, lost[i].gen, first);
      if (i % 6 == 5) queue_ack(lost[i - 2].slot, lost[i - 2].gen, first);
      else queue_ack(batch[i].slot, batch[i].gen, first);
    end
    drain(30000, "ack mix");
    $display("FIGURE ack_wait_max_at_loss_rate %0d", ack_wait_max);
    if (ack_wait_max > 2000) fail($sformatf("an ack waited %0d cycles", ack_wait_max));
    foreach (batch[i]) begin
      if (model.current[batch[i].slot] == batch[i] && model.state[batch[i].slot] == PKT_LIVE) begin
        queue_ack(batch[i].slot, batch[i].gen, cycle + 1);
      end
    end
    rq_mode = RQ_ALWAYS;
    drain(10000, "ack mix tail");
    pool_whole("pool whole after acks");
  endtask

  // DEDUP HELPERS
  task automatic ack_frame(int handle, longint offset, int length);
    rfr_packet p;
    p = single(stream_frame(handle, offset, length, 0));
    send_and_wait(p, ACT_NONE, 0);
    ack_packet(p);
    wait_cycles(120);
  endtask

  task automatic lose_frames(desc_t frames[$]);
    rfr_packet p;
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    foreach (frames[i]) p.frames.push_back(frames[i]);
    send_and_wait(p, ACT_LOSE, 0);
    drain(5000, "dedup loss");
  endtask

  task automatic expect_row(int handle);
    stab_row_t    row;
    logic [127:0] want;
    stab_read(handle, row);
    want = model.high.row(handle);
    if (row !== want) begin
      fail($sformatf("stream table row %0d reads ack_off %0d fc_value %0d trim_lost %b spare %h, expected %0d, %0d, %b and %h",
                     handle, row[61:0], row[123:62], row[124], row[127:125], want[61:0], want[123:62], want[124],
                     want[127:125]));
    end
  endtask

  // Premise of a side table case: no range of an earlier case waits.
  task automatic store_empty(string name);
    if (model.high.side.size() != 0 || model.high.park.size() != 0) begin
      fail($sformatf("%s: the model holds %0d side and %0d parked ranges", name, model.high.side.size(),
                     model.high.park.size()));
    end
  endtask

  function automatic desc_t flow_frame(int handle, logic [7:0] ftype, longint value);
    desc_t d;
    d        = make_frame(STYLE_PLAIN);
    d.handle = 9'(handle);
    d.ftype  = ftype;
    d.value  = 62'(value);
    return d;
  endfunction

  bit open_case_on = 1'b0;  // for the probe of our own runs

  // R7, R8, C2, C4, C5, C6: DEDUP
  task automatic test_dedup();
    desc_t     frames[$];
    desc_t     d;
    rfr_packet p;
    rfr_packet flows[$];
    rfr_packet closers[$];
    stab_row_t row;
    logic [31:0] reclaimed_before;
    logic [31:0] reclaimed_now;
    rfr_packet target;
    longint    previous;
    longint    first_edge;
    longint    full_before;

    // FIN and clipping at, below and above the offset
    ack_frame(40, 0, 1000);
    settle();
    frames.delete();
    frames.push_back(stream_frame(40, 1000, 0, 1));
    frames.push_back(stream_frame(40, 1000, 50, 1));
    frames.push_back(stream_frame(40, 500, 0, 1));
    frames.push_back(stream_frame(40, 500, 300, 1));
    frames.push_back(stream_frame(40, 900, 200, 1));
    frames.push_back(stream_frame(40, 1500, 0, 1));
    frames.push_back(stream_frame(40, 1500, 100, 1));
    frames.push_back(stream_frame(40, 0, 1000, 0));
    frames.push_back(stream_frame(40, 1000, 0, 0));
    frames.push_back(stream_frame(40, 600, 600, 0));
    frames.push_back(stream_frame(40, 2000, 10, 0));
    d = stream_frame(40, 800, 400, 0);
    d.ftype = TYPE_STREAM;
    frames.push_back(d);
    frames.push_back(stream_frame(41, 0, 0, 1));
    frames.push_back(stream_frame(41, 0, 0, 0));
    frames.push_back(stream_frame(41, 0, 10, 0));
    lose_frames(frames);
    expect_row(40);

    // flow-control values
    p = single(flow_frame(42, TYPE_MAX_DATA, 100));
    send_and_wait(p, ACT_NONE, 0);
    flows.push_back(p);
    p = single(flow_frame(42, TYPE_MAX_DATA, 200));
    send_and_wait(p, ACT_NONE, 0);
    flows.push_back(p);
    p = single(flow_frame(43, TYPE_MAX_STREAM_DATA, 50));
    send_and_wait(p, ACT_NONE, 0);
    flows.push_back(p);
    p = single(flow_frame(43, TYPE_MAX_STREAM_DATA, 50));
    send_and_wait(p, ACT_NONE, 0);
    flows.push_back(p);
    p = single(flow_frame(43, TYPE_MAX_STREAM_DATA, 49));
    send_and_wait(p, ACT_NONE, 0);
    flows.push_back(p);
    settle();
    foreach (flows[i]) lose_packet(flows[i]);
    drain(5000, "flow control");
    expect_row(42);
    expect_row(43);

    // acknowledged ranges out of order
    p = single(stream_frame(44, 1000, 2000, 0));
    send_and_wait(p, ACT_NONE, 0);
    ack_packet(p);
    settle();
    frames.delete();
    frames.push_back(stream_frame(44, 500, 2000, 0));
    lose_frames(frames);
    ack_frame(44, 0, 1000);
    settle();
    frames.delete();
    frames.push_back(stream_frame(44, 2000, 1500, 0));
    frames.push_back(stream_frame(44, 0, 3000, 0));
    frames.push_back(stream_frame(44, 2999, 1, 0));
    frames.push_back(stream_frame(44, 3000, 1, 0));
    lose_frames(frames);
    ack_frame(44, 3000, 1000);
    settle();
    frames.delete();
    frames.push_back(stream_frame(44, 3500, 1000, 0));
    lose_frames(frames);
    expect_row(44);

    // SIDE TABLE DEADLOCK
    // Eight ranges above their gaps fill the side table, eight more fill the parking buffer and one more
    // is forgotten. The gap-closing acks then arrive back to back and must all complete.
    $display("case side_table_deadlock");
    store_empty("side_table_deadlock");
    for (int h = 200; h <= 215; h++) ack_frame(h, 100, 100);
    settle();
    expect_count(REG_SIDE_TABLE_FULL, 0, 0, "SIDE_TABLE_FULL with the parking buffer full");
    ack_frame(216, 100, 100);
    settle();
    if (model.high.forgotten != 1) fail($sformatf("side_table_deadlock: the model forgot %0d ranges", model.high.forgotten));
    expect_count(REG_SIDE_TABLE_FULL, 1, 1, "SIDE_TABLE_FULL after one range too many");
    expect_row(216);
    closers.delete();
    for (int h = 200; h <= 216; h++) begin
      p = single(stream_frame(h, 0, 100, 0));
      queue_packet(p, ACT_NONE, 0);
      closers.push_back(p);
    end
    wait_sent(2000, "gap-closing sends");
    wait_cycles(20);
    read_reg(REG_LIST_RECLAIMED, reclaimed_before);
    first_edge = cycle + 1;
    foreach (closers[i]) queue_ack(closers[i].slot, closers[i].gen, first_edge);
    while (ack_queue.size() > 0 || ack_valid === 1'b1) begin
      @(negedge clk);
      if (cycle - first_edge > 2000) begin
        fail($sformatf("side_table_deadlock: %0d gap-closing acks not taken in 2000 cycles", ack_queue.size()));
        break;
      end
    end
    $display("side_table_deadlock: %0d gap-closing acks taken in %0d cycles", closers.size(), cycle - first_edge);
    first_edge = cycle;
    while (ack_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - first_edge > 200) begin
        fail("side_table_deadlock: ack_ready low 200 cycles after the last gap-closing ack");
        break;
      end
    end
    settle();
    expect_count(REG_LIST_RECLAIMED, reclaimed_before + 17, reclaimed_before + 17, "LIST_RECLAIMED after the gap-closing acks");
    expect_count(REG_SIDE_TABLE_FULL, 1, 1, "SIDE_TABLE_FULL after the gap-closing acks");
    for (int h = 200; h <= 216; h++) expect_row(h);
    frames.delete();
    frames.push_back(stream_frame(200, 0, 300, 0));
    frames.push_back(stream_frame(215, 0, 300, 0));
    frames.push_back(stream_frame(216, 0, 300, 0));
    lose_frames(frames);

    // C6 NINTH ROW
    // Eight rows hold the side table with ranges above their gaps, so both ranges of a ninth row are
    // parked. An advance of the ninth row that reaches a parked range kicks it, so it folds while the
    // eight other rows keep theirs.
    $display("case c6_ninth_row");
    store_empty("c6_ninth_row");
    for (int h = 220; h <= 227; h++) ack_frame(h, 100, 100);
    ack_frame(228, 100, 100);
    ack_frame(228, 300, 100);
    settle();
    if (model.high.side.size() != 8 || model.high.park.size() != 2) begin
      fail($sformatf("c6_ninth_row: the model holds %0d side and %0d parked ranges, expected 8 and 2",
                     model.high.side.size(), model.high.park.size()));
    end
    full_before = model.high.side_table_full;
    expect_count(REG_SIDE_TABLE_FULL, full_before, full_before, "SIDE_TABLE_FULL with the ninth row parked");
    ack_frame(228, 0, 100);
    settle();
    if (model.high.ack_off[228] != 200) fail("c6_ninth_row: the model does not fold the first parked range");
    for (int h = 220; h <= 228; h++) expect_row(h);
    ack_frame(228, 200, 100);
    settle();
    if (model.high.ack_off[228] != 400) fail("c6_ninth_row: the model does not fold the second parked range");
    for (int h = 220; h <= 228; h++) expect_row(h);
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    for (int h = 220; h <= 227; h++) p.frames.push_back(stream_frame(h, 0, 100, 0));
    send_and_wait(p, ACT_NONE, 0);
    ack_packet(p);
    settle();
    for (int h = 220; h <= 228; h++) expect_row(h);
    expect_count(REG_SIDE_TABLE_FULL, full_before, full_before, "SIDE_TABLE_FULL after the eight gaps closed");
    store_empty("c6_ninth_row end");

    // ROW LOSES RANGE
    // Row 230 holds sixteen disjoint ranges, eight in the side table and eight parked, and a seventeenth
    // is forgotten. The row is then trim_lost and holds none, which the sixteen ranges of eight other
    // rows show by all fitting. The row still advances in order until it is opened.
    $display("case row_loses_range");
    store_empty("row_loses_range");
    full_before = model.high.side_table_full;
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    for (int k = 0; k < 16; k++) p.frames.push_back(stream_frame(230, 100 + 200 * k, 100, 0));
    send_and_wait(p, ACT_NONE, 0);
    ack_packet(p);
    settle();
    expect_count(REG_SIDE_TABLE_FULL, full_before, full_before, "SIDE_TABLE_FULL with row 230 holding sixteen ranges");
    ack_frame(230, 100 + 200 * 16, 100);
    settle();
    if (!model.high.trim_lost[230] || model.high.side.size() != 0 || model.high.park.size() != 0) begin
      fail("row_loses_range: the model keeps ranges of row 230 after it lost one");
    end
    expect_count(REG_SIDE_TABLE_FULL, full_before + 1, full_before + 1, "SIDE_TABLE_FULL after row 230 lost a range");
    expect_row(230);

    // eight other rows, two ranges each
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    for (int h = 231; h <= 238; h++) begin
      p.frames.push_back(stream_frame(h, 300, 100, 0));
      p.frames.push_back(stream_frame(h, 100, 100, 0));
    end
    send_and_wait(p, ACT_NONE, 0);
    ack_packet(p);
    settle();
    if (model.high.side.size() + model.high.park.size() != 16) fail("row_loses_range: the model does not hold the sixteen ranges");
    expect_count(REG_SIDE_TABLE_FULL, full_before + 1, full_before + 1, "SIDE_TABLE_FULL with eight other rows waiting");
    for (int gap = 0; gap < 2; gap++) begin
      p = make_packet(take_slot(), 0, STYLE_PLAIN);
      for (int h = 231; h <= 238; h++) p.frames.push_back(stream_frame(h, 200 * gap, 100, 0));
      send_and_wait(p, ACT_NONE, 0);
      ack_packet(p);
      settle();
    end
    for (int h = 231; h <= 238; h++) expect_row(h);
    expect_count(REG_SIDE_TABLE_FULL, full_before + 1, full_before + 1, "SIDE_TABLE_FULL after the other rows folded");

    // the lost row in order and above its gap
    ack_frame(230, 0, 100);
    settle();
    expect_row(230);
    ack_frame(230, 300, 100);
    settle();
    expect_count(REG_SIDE_TABLE_FULL, full_before + 2, full_before + 2, "SIDE_TABLE_FULL after a range above the gap of row 230");
    ack_frame(230, 100, 200);
    settle();
    if (model.high.ack_off[230] != 300) fail("row_loses_range: the model kept a range of row 230");
    expect_row(230);
    row = '0;
    row.ack_off = 62'd300;
    stab_write(230, row);
    expect_row(230);
    frames.delete();
    frames.push_back(stream_frame(230, 0, 400, 0));
    frames.push_back(stream_frame(230, 200, 50, 0));
    lose_frames(frames);

    // open, then a fresh row
    stab_command(3, 230);
    model.open(230);
    expect_row(230);
    ack_frame(230, 100, 100);
    ack_frame(230, 0, 100);
    settle();
    if (model.high.ack_off[230] != 200) fail("row_loses_range: the model does not fold on the opened row");
    expect_row(230);
    expect_count(REG_SIDE_TABLE_FULL, full_before + 2, full_before + 2, "SIDE_TABLE_FULL after the open of row 230");
    store_empty("row_loses_range end");

    // FORGET DROPS PARKED
    // Rows 240 to 247 hold the side table and row 248 has all eight parking entries when its ninth range
    // is forgotten. Its parked ranges go with it, so the parking buffer is empty again while the side
    // table stays full, and the next eight rows must all be parked.
    $display("case forget_drops_parked");
    store_empty("forget_drops_parked");
    full_before = model.high.side_table_full;
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    for (int h = 240; h <= 247; h++) p.frames.push_back(stream_frame(h, 100, 100, 0));
    send_and_wait(p, ACT_NONE, 0);
    ack_packet(p);
    settle();
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    for (int k = 0; k < 8; k++) p.frames.push_back(stream_frame(248, 100 + 200 * k, 100, 0));
    send_and_wait(p, ACT_NONE, 0);
    ack_packet(p);
    settle();
    if (model.high.side.size() != 8 || model.high.park.size() != 8) begin
      fail($sformatf("forget_drops_parked: the model holds %0d side and %0d parked ranges, expected 8 and 8",
                     model.high.side.size(), model.high.park.size()));
    end
    expect_count(REG_SIDE_TABLE_FULL, full_before, full_before, "SIDE_TABLE_FULL with row 248 parked");
    ack_frame(248, 100 + 200 * 8, 100);
    settle();
    if (!model.high.trim_lost[248] || model.high.park.size() != 0) fail("forget_drops_parked: the model keeps the parked ranges of row 248");
    expect_count(REG_SIDE_TABLE_FULL, full_before + 1, full_before + 1, "SIDE_TABLE_FULL after row 248 lost a range");
    expect_row(248);

    // eight new rows while the side table is still full
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    for (int h = 250; h <= 257; h++) p.frames.push_back(stream_frame(h, 100, 100, 0));
    send_and_wait(p, ACT_NONE, 0);
    ack_packet(p);
    settle();
    if (model.high.side.size() != 8 || model.high.park.size() != 8) fail("forget_drops_parked: the model does not park the eight new rows");
    expect_count(REG_SIDE_TABLE_FULL, full_before + 1, full_before + 1, "SIDE_TABLE_FULL with rows 250 to 257 parked");
    for (int h = 250; h <= 257; h++) expect_row(h);

    // gap of the lost row, then every other gap
    ack_frame(248, 0, 100);
    settle();
    if (model.high.ack_off[248] != 100) fail("forget_drops_parked: the model folds a dropped range of row 248");
    expect_row(248);
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    for (int h = 240; h <= 257; h++) begin
      if (h != 248 && h != 249) p.frames.push_back(stream_frame(h, 0, 100, 0));
    end
    send_and_wait(p, ACT_NONE, 0);
    ack_packet(p);
    settle();
    for (int h = 240; h <= 257; h++) begin
      if (h != 249) expect_row(h);
    end
    expect_count(REG_SIDE_TABLE_FULL, full_before + 1, full_before + 1, "SIDE_TABLE_FULL after the gaps closed");
    stab_command(3, 248);
    model.open(248);
    expect_row(248);
    store_empty("forget_drops_parked end");

    // STAB BACK TO BACK
    // Parallel reclaim jobs advance rows 80 and 81 (one in each macro) in adjacent cycles and out of order,
    // while a walk looks up the same rows. Rows 82 and 83 get flow-control records on every beat of one
    // packet. At most four ranges of a row wait at once, so the side table never fills.
    $display("case stab_back_to_back");
    closers.delete();
    for (int i = 0; i < 8; i++) begin
      p = make_packet(take_slot(), 0, STYLE_PLAIN);
      p.frames.push_back(stream_frame(80, 100 * i, 100, 0));
      p.frames.push_back(stream_frame(81, 100 * (7 - i), 100, 0));
      queue_packet(p, ACT_NONE, 0);
      closers.push_back(p);
    end
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    for (int i = 0; i < 8; i++) p.frames.push_back(stream_frame(80 + i % 2, 100 * i, 100, i == 7));
    queue_packet(p, ACT_NONE, 0);
    wait_sent(2000, "back-to-back sends");
    wait_cycles(20);
    first_edge = cycle + 1;
    foreach (closers[i]) queue_ack(closers[i].slot, closers[i].gen, first_edge);
    queue_loss(p.slot, p.gen, first_edge + 4);
    drain(5000, "back-to-back advances");
    settle();
    expect_row(80);
    expect_row(81);
    expect_count(REG_SIDE_TABLE_FULL, model.high.side_table_full, model.high.side_table_full, "SIDE_TABLE_FULL after back-to-back advances");
    frames.delete();
    frames.push_back(stream_frame(80, 700, 200, 0));
    frames.push_back(stream_frame(80, 750, 50, 0));
    frames.push_back(stream_frame(81, 799, 2, 1));
    frames.push_back(stream_frame(80, 800, 10, 0));
    lose_frames(frames);
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    p.frames.push_back(flow_frame(82, TYPE_MAX_STREAM_DATA, 10));
    p.frames.push_back(flow_frame(82, TYPE_MAX_STREAM_DATA, 30));
    p.frames.push_back(flow_frame(83, TYPE_MAX_DATA, 500));
    p.frames.push_back(flow_frame(82, TYPE_MAX_STREAM_DATA, 20));
    p.frames.push_back(flow_frame(83, TYPE_MAX_DATA, 400));
    p.frames.push_back(flow_frame(83, TYPE_MAX_DATA, 600));
    p.frames.push_back(flow_frame(82, TYPE_MAX_STREAM_DATA, 70));
    p.frames.push_back(flow_frame(82, TYPE_MAX_STREAM_DATA, 60));
    send_and_wait(p, ACT_NONE, 0);
    settle();
    expect_row(82);
    expect_row(83);
    frames.delete();
    frames.push_back(flow_frame(82, TYPE_MAX_STREAM_DATA, 69));
    frames.push_back(flow_frame(82, TYPE_MAX_STREAM_DATA, 70));
    frames.push_back(flow_frame(83, TYPE_MAX_DATA, 599));
    frames.push_back(flow_frame(83, TYPE_MAX_DATA, 601));
    lose_frames(frames);

    // open of a row whose range is parked
    for (int h = 84; h <= 93; h++) ack_frame(h, 100, 100);
    settle();
    stab_command(3, 93);
    model.open(93);
    ack_frame(84, 0, 100);
    ack_frame(93, 0, 100);
    for (int h = 85; h <= 92; h++) ack_frame(h, 0, 100);
    settle();
    for (int h = 84; h <= 93; h++) expect_row(h);
    expect_count(REG_SIDE_TABLE_FULL, model.high.side_table_full, model.high.side_table_full, "SIDE_TABLE_FULL after an open of a parked row");

    // OPEN DROPS A WAITING ADVANCE
    // A backlog of walked STREAM frames on even rows looks up the stream table every cycle, which keeps
    // the lane of row 94 closed. If the acked packet retires while its advance still waits in the queue,
    // the open that follows must drop that advance.
    $display("case open_drops_waiting_advance");
    target = stream_packet(take_slot(), 94, 1, 100);
    send_and_wait(target, ACT_NONE, 0);
    wait_cycles(20);
    flows.delete();
    for (int i = 0; i < 100; i++) begin
      p = make_packet(take_slot(), 0, STYLE_PLAIN);
      for (int j = 0; j < 8; j++) p.frames.push_back(stream_frame(96 + 2 * ((i + j) % 8), 4000 + 100 * j, 100, 0));
      queue_packet(p, ACT_NONE, 0);
      flows.push_back(p);
    end
    wait_sent(5000, "lookup backlog");
    wait_cycles(20);
    rq_mode = RQ_NEVER;
    foreach (flows[i]) queue_loss(flows[i].slot, flows[i].gen, cycle + 1);
    wait_cycles(300);
    read_reg(REG_LIST_RECLAIMED, reclaimed_before);
    previous = rq_count;
    rq_mode  = RQ_ALWAYS;
    while (rq_count - previous < 8) @(negedge clk);
    ack_packet(target);
    first_edge = cycle;
    reclaimed_now = reclaimed_before;
    while (reclaimed_now == reclaimed_before && cycle - first_edge < 3000) read_reg(REG_LIST_RECLAIMED, reclaimed_now);
    stab_command(3, 94);
    model.open(94);
    $display("open_drops_waiting_advance: ack taken after %0d cycles, row opened after %0d, %0d frames requeued by then",
             ack_edge[target.slot] - first_edge, cycle - first_edge, rq_count - previous);
    drain(10000, "open after a waiting advance");
    settle();
    expect_row(94);

    // OPEN AFTER RETIRE
    // Walked frames on even rows look up the even macro in every cycle, so the advance of an acked
    // packet waits in the queue. The next packet of the acked slot waits in the skid buffer until the
    // slot retires, and the open is written as soon as fillers behind it are taken. It must drop the
    // advance that still waits. Each pass queues exactly one advance, so four passes put it in every
    // entry of the queue.
    $display("case open_after_retire");
    for (int pass = 0; pass < 4; pass++) begin
      automatic int row = 120 + 2 * pass;
      target = stream_packet(take_slot(), row, 1, 100);
      send_and_wait(target, ACT_NONE, 0);
      wait_cycles(20);
      flows.delete();
      for (int i = 0; i < 20; i++) begin
        p = make_packet(take_slot(), 0, STYLE_PLAIN);
        for (int j = 0; j < MAX_FRAMES; j++) p.frames.push_back(stream_frame(300 + 2 * ((i + j) % 8), 4000 + 100 * j, 100, 0));
        queue_packet(p, ACT_NONE, 0);
        flows.push_back(p);
      end
      wait_sent(10000, "long lookup backlog");
      wait_cycles(20);
      rq_mode = RQ_NEVER;
      foreach (flows[i]) queue_loss(flows[i].slot, flows[i].gen, cycle + 1);
      wait_cycles(300);
      previous = rq_count;
      rq_mode  = RQ_ALWAYS;
      while (rq_count - previous < 16) @(negedge clk);
      open_case_on = 1'b1;
      ack_packet(target);
      while (ack_queue.size() > 0 || ack_valid === 1'b1) @(negedge clk);
      first_edge = cycle;
      closers.delete();
      p = make_packet(target.slot, 1, STYLE_PLAIN);
      queue_packet(p, ACT_NONE, 0);
      closers.push_back(p);
      for (int i = 0; i < 3; i++) begin
        p = make_packet(take_slot(), 1, STYLE_PLAIN);
        queue_packet(p, ACT_NONE, 0);
        closers.push_back(p);
      end
      wait_sent(3000, "open after retire");
      stab_command(3, row);
      model.open(row);
      open_case_on = 1'b0;
      $display("open_after_retire: row %0d, slot retired within %0d cycles of the ack, row opened %0d cycles after the ack",
               row, last_beat_edge[closers[3].slot] - first_edge, cycle - first_edge);
      foreach (closers[i]) ack_packet(closers[i]);
      drain(20000, "open after retire");
      settle();
      expect_row(row);
    end

    // handle reuse: open clears the row, its side range and flow-control value
    ack_frame(60, 0, 500);
    ack_frame(60, 700, 100);
    p = single(flow_frame(60, TYPE_MAX_DATA, 1000));
    send_and_wait(p, ACT_NONE, 0);
    ack_packet(p);
    settle();
    expect_row(60);
    stab_command(3, 60);
    model.open(60);
    expect_row(60);
    ack_frame(60, 0, 700);
    settle();
    expect_row(60);
    frames.delete();
    frames.push_back(stream_frame(60, 700, 200, 0));
    frames.push_back(flow_frame(60, TYPE_MAX_DATA, 50));
    lose_frames(frames);

    // indirect write of a row
    row.spare    = 4'hA;
    row.ack_off  = 62'd300;
    row.fc_value = 62'd5000;
    stab_write(61, row);
    stab_read(61, row);
    if (row.spare != 4'hA || row.ack_off != 62'd300 || row.fc_value != 62'd5000) begin
      fail($sformatf("row 61 reads back %h", row));
    end
    frames.delete();
    frames.push_back(stream_frame(61, 0, 500, 0));
    frames.push_back(flow_frame(61, TYPE_MAX_DATA, 4000));
    frames.push_back(flow_frame(61, TYPE_MAX_STREAM_DATA, 5000));
    lose_frames(frames);

    // C5: an ack that kills queued frames after the walker let go still advances the row
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    for (int i = 0; i < 4; i++) p.frames.push_back(stream_frame(62, 100 * i, 100, 0));
    send_and_wait(p, ACT_NONE, 0);
    rq_mode = RQ_NEVER;
    lose_packet(p);
    wait_cycles(150);
    ack_packet(p);
    wait_cycles(20);
    rq_mode = RQ_ALWAYS;
    drain(5000, "kill after release");
    settle();
    frames.delete();
    frames.push_back(stream_frame(62, 0, 1000, 0));
    lose_frames(frames);
    expect_row(62);
    $display("FIGURE stab_cmd_wait_max %0d", stab_wait_max);
  endtask

  // C1, C3: SLOT REUSE
  int release_walk  = 0;
  int release_stale = 0;

  // With an ack, exactly one of two outcomes is allowed: the ack found the walk (offsets advanced, not
  // stale) or the release was decided first (stale, offsets kept). The list is freed once either way.
  task automatic release_race(int dropped_last, bit with_ack, longint delay, int handle, output longint span);
    rfr_packet   target;
    logic [31:0] stale_before;
    logic [31:0] stale_after;
    logic [31:0] reclaimed_before;
    logic [31:0] reclaimed_after;
    stab_row_t   row;
    longint      full;
    target = stream_packet(take_slot(), handle, 3, 100);
    if (dropped_last) target.frames[2] = stream_frame(63, 0, 0, 0);
    full = dropped_last ? 200 : 300;
    send_and_wait(target, ACT_NONE, 0);
    wait_cycles(20);
    if (with_ack) begin
      read_reg(REG_EVENT_STALE, stale_before);
      read_reg(REG_LIST_RECLAIMED, reclaimed_before);
    end
    rq_slot_edge[target.slot] = -1;
    lose_packet(target);
    if (with_ack) queue_ack(target.slot, target.gen, cycle + 1 + delay);
    drain(3000, "ack at release", 40);
    span = rq_slot_edge[target.slot] - loss_edge[target.slot];
    if (!with_ack) return;

    settle();
    read_reg(REG_EVENT_STALE, stale_after);
    read_reg(REG_LIST_RECLAIMED, reclaimed_after);
    stab_read(handle, row);
    if (reclaimed_after - reclaimed_before != 1) begin
      fail($sformatf("release_then_ack: LIST_RECLAIMED moved by %0d for one list, ack %0d cycles after the loss",
                     reclaimed_after - reclaimed_before, ack_edge[target.slot] - loss_edge[target.slot]));
    end
    if (stale_after == stale_before && longint'(row.ack_off) == full) begin
      release_walk++;
    end else if (stale_after == stale_before + 1 && row.ack_off == 0) begin
      release_stale++;
    end else begin
      fail($sformatf("release_then_ack: ack %0d cycles after the loss left EVENT_STALE +%0d and ack_off %0d of %0d",
                     ack_edge[target.slot] - loss_edge[target.slot], stale_after - stale_before, row.ack_off, full));
    end
  endtask

  // Loses two one-frame packets on consecutive edges at the given phase and returns the cycles from
  // the first loss until a filler behind the next packet of one of the two slots is taken.
  task automatic retire_trial(int phase, bit second_slot, output longint seen);
    rfr_packet first;
    rfr_packet second;
    rfr_packet held;
    rfr_packet fillers[$];
    rfr_packet p;
    longint    start;
    first  = make_packet(take_slot(), 1, STYLE_PLAIN);
    second = make_packet(take_slot(), 1, STYLE_PLAIN);
    queue_packet(first, ACT_NONE, 0);
    queue_packet(second, ACT_NONE, 0);
    wait_sent(2000, "retire order");
    wait_cycles(40);
    while (cycle % 8 != phase) @(negedge clk);
    start = cycle + 1;
    queue_loss(first.slot, first.gen, start);
    queue_loss(second.slot, second.gen, start);
    while (loss_queue.size() > 0 || loss_valid === 1'b1) @(negedge clk);
    held = make_packet(second_slot ? second.slot : first.slot, 1, STYLE_PLAIN);
    queue_packet(held, ACT_NONE, 0);
    // The skid buffer holds three beats, so the last filler waits until the held packet leaves.
    for (int i = 0; i < 3; i++) begin
      p = make_packet(take_slot(), 1, STYLE_PLAIN);
      queue_packet(p, ACT_NONE, 0);
      fillers.push_back(p);
    end
    wait_sent(2000, "retire order");
    seen = last_beat_edge[fillers[2].slot] - start;
    ack_packet(held);
    foreach (fillers[i]) ack_packet(fillers[i]);
    drain(3000, "retire order", 40);
  endtask

  // COUNTS OF ONE CASE
  typedef struct {
    logic [31:0] stale;
    logic [31:0] walks;
    logic [31:0] reclaimed;
    longint      stale_low;
    longint      stale_high;
    longint      walks_model;
    longint      reclaimed_low;
    longint      reclaimed_high;
  } count_mark_t;

  // Taken while no event is in flight, like the reads of expect_counts.
  task automatic mark_counts(output count_mark_t m);
    read_reg(REG_EVENT_STALE, m.stale);
    read_reg(REG_WALK_STARTED, m.walks);
    read_reg(REG_LIST_RECLAIMED, m.reclaimed);
    m.stale_low      = model.stale_low;
    m.stale_high     = model.stale_high;
    m.walks_model    = model.walks;
    m.reclaimed_low  = model.reclaimed_low + model.walks - model.walks_acked;
    m.reclaimed_high = model.reclaimed_high + model.walks - model.walks_acked;
  endtask

  task automatic expect_moved(logic [11:0] address, logic [31:0] earlier, longint low, longint high, string name);
    logic [31:0] now;
    longint      moved;
    read_reg(address, now);
    moved = longint'(now - earlier);
    if ($isunknown(now) || moved < low || moved > high) begin
      if (low == high) fail($sformatf("%s +%0d, expected +%0d", name, moved, low));
      else fail($sformatf("%s +%0d, expected +%0d to +%0d", name, moved, low, high));
    end
  endtask

  task automatic expect_counts(count_mark_t m, string name);
    longint reclaimed_low;
    longint reclaimed_high;
    reclaimed_low  = model.reclaimed_low + model.walks - model.walks_acked;
    reclaimed_high = model.reclaimed_high + model.walks - model.walks_acked;
    expect_moved(REG_EVENT_STALE, m.stale, model.stale_low - m.stale_low, model.stale_high - m.stale_high,
                 {name, ": EVENT_STALE"});
    expect_moved(REG_WALK_STARTED, m.walks, model.walks - m.walks_model, model.walks - m.walks_model,
                 {name, ": WALK_STARTED"});
    expect_moved(REG_LIST_RECLAIMED, m.reclaimed, reclaimed_low - m.reclaimed_low, reclaimed_high - m.reclaimed_high,
                 {name, ": LIST_RECLAIMED"});
  endtask

  task automatic wait_losses(int limit, string name);
    longint start;
    start = cycle;
    while (loss_queue.size() > 0 || loss_valid === 1'b1) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d losses not taken in %0d cycles", name, loss_queue.size(), limit));
        return;
      end
    end
  endtask

  // Slots and rows of the cases on events that meet an unrecorded packet, kept from every other case
  localparam int ACK_EARLY_SLOT [4] = '{606, 607, 608, 609};  // first beat 0 to 3 edges after the ack
  localparam int ACK_EARLY_ROW  [4] = '{106, 107, 108, 109};
  localparam int LOSS_EARLY_SLOT [2] = '{501, 502};          // lists staged, event pipeline idle
  localparam int SECOND_EVENT_ROW [3] = '{112, 113, 114};

  // ACK BEFORE THE FIRST BEAT
  // An ack for a FREE slot that no packet has used, then the first beat of a packet of that slot and
  // gen, lead edges later. The ack is kept with the packet only when both are on the same edge, and is
  // stale otherwise, so the loss 60 cycles after the record walks the packet.
  task automatic ack_before_first_beat(int lead);
    rfr_packet   p;
    count_mark_t m;
    stab_row_t   row;
    longint      ack_at;
    bit          kept;
    int          slot;
    int          handle;
    string       name;

    slot   = ACK_EARLY_SLOT[lead];
    handle = ACK_EARLY_ROW[lead];
    kept   = (lead == 0);
    name   = $sformatf("ack_before_first_beat (slot %0d, first beat on the ack's edge + %0d)", slot, lead);
    if (model.uses[slot].size() != 0 || model.high.ack_off[handle] != 0) begin
      fail($sformatf("%s: slot %0d or row %0d was used before the case", name, slot, handle));
      return;
    end
    p = make_packet(slot, 0, STYLE_PLAIN);
    p.frames.push_back(stream_frame(handle, 0, 500, 0));
    p.frames.push_back(make_frame(STYLE_PLAIN));
    mark_counts(m);
    rq_slot_count[slot] = 0;

    // Both drivers act on the falling edge before their due edge, so the spacing is exact while the
    // ports are ready.
    ack_at   = cycle + 4;
    snd_next = ack_at + lead;
    queue_ack(slot, p.gen, ack_at);
    queue_packet(p, ACT_NONE, 0);
    wait_sent(200, name);
    if (ack_edge[slot] != ack_at || first_beat_edge[slot] != ack_at + lead || last_beat_edge[slot] != ack_at + lead + 1) begin
      fail($sformatf("%s: ack on edge %0d and beats on %0d and %0d, meant for %0d, %0d and %0d", name,
                     ack_edge[slot], first_beat_edge[slot], last_beat_edge[slot], ack_at, ack_at + lead,
                     ack_at + lead + 1));
    end
    queue_loss(slot, p.gen, last_beat_edge[slot] + 60);
    drain(3000, name);
    settle();

    expect_counts(m, name);
    stab_read(handle, row);
    if (row.ack_off !== (kept ? 62'd500 : 62'd0)) begin
      fail($sformatf("%s: row %0d ack_off %0d, expected %0d", name, handle, row.ack_off, kept ? 500 : 0));
    end
    if (rq_slot_count[slot] != (kept ? 0 : 2)) begin
      fail($sformatf("%s: %0d frames requeued after the loss, expected %0d", name, rq_slot_count[slot], kept ? 0 : 2));
    end
    model.abandon(slot);
  endtask

  // LOSS BEFORE SEND
  // A loss for a FREE slot that no packet has used is stale, even when it waits in the event pipeline
  // behind four staged lists until the packet of its slot and gen is recorded.
  task automatic loss_before_send(bit staged);
    rfr_packet   p;
    rfr_packet   lost;
    count_mark_t m;
    longint      loss_at;
    int          slot;
    string       name;

    slot = LOSS_EARLY_SLOT[staged ? 0 : 1];
    if (staged) name = $sformatf("loss_before_send (slot %0d, four lists staged)", slot);
    else name = $sformatf("loss_before_send (slot %0d, event pipeline idle)", slot);
    if (model.uses[slot].size() != 0) begin
      fail($sformatf("%s: slot %0d was used before the case", name, slot));
      return;
    end
    mark_counts(m);
    if (staged) begin
      expect_write(REG_WALKER_ENABLE, 32'h0, 1'b0, "WALKER_ENABLE");
      for (int i = 0; i < 4; i++) begin
        lost = make_packet(take_slot(), 2, STYLE_PLAIN);
        queue_packet(lost, ACT_LOSE, 0);
      end
      wait_sent(2000, name);
      wait_losses(500, name);
      wait_cycles(20);
    end
    rq_slot_count[slot] = 0;

    p = make_packet(slot, 3, STYLE_PLAIN);
    loss_at = cycle + 2;
    queue_loss(slot, p.gen, loss_at);
    wait_losses(500, name);
    if (loss_edge[slot] != loss_at) fail($sformatf("%s: the loss waited %0d cycles at the port", name, loss_edge[slot] - loss_at));
    wait_cycles(30);
    send_and_wait(p, ACT_NONE, 0);
    wait_cycles(30);
    if (staged) expect_write(REG_WALKER_ENABLE, MASK_RESET, 1'b0, "WALKER_ENABLE");
    drain(3000, name);
    expect_counts(m, name);
    if (rq_slot_count[slot] != 0) fail($sformatf("%s: %0d frames requeued with no loss after the send", name, rq_slot_count[slot]));

    // the packet is still LIVE
    rq_slot_count[slot] = 0;
    lose_packet(p);
    drain(3000, name);
    if (rq_slot_count[slot] != 3) fail($sformatf("%s: its own loss requeued %0d of 3 frames", name, rq_slot_count[slot]));
    model.abandon(slot);
  endtask

  // SECOND KEPT EVENT
  // The packet waits in the skid buffer while the older packet of its slot is LIVE. Of the two events
  // kept with it, the second is stale by the state table: a loss after an ack, a second ack or a loss
  // after a loss.
  task automatic second_kept_event(int kind);
    rfr_packet   older;
    rfr_packet   held;
    rfr_packet   p;
    count_mark_t m;
    stab_row_t   row;
    longint      start;
    int          slot;
    int          handle;
    string       name;

    slot   = take_slot();
    handle = SECOND_EVENT_ROW[kind];
    case (kind)
      0:       name = "second_kept_event (ack then loss)";
      1:       name = "second_kept_event (ack then ack)";
      default: name = "second_kept_event (loss then loss)";
    endcase
    older = make_packet(slot, 2, STYLE_PLAIN);
    send_and_wait(older, ACT_NONE, 0);
    wait_cycles(20);
    mark_counts(m);
    rq_slot_count[slot] = 0;

    held = stream_packet(slot, handle, 2, 100);
    queue_packet(held, ACT_NONE, 0);
    start = cycle;
    while (model.find(10'(slot), held.gen) != held) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        fail($sformatf("%s: first beat not taken", name));
        return;
      end
    end
    start = first_beat_edge[slot];
    if (kind == 2) queue_loss(slot, held.gen, start + 5);
    else queue_ack(slot, held.gen, start + 5);
    if (kind == 1) queue_ack(slot, held.gen, start + 30);
    else queue_loss(slot, held.gen, start + 30);
    queue_ack(slot, older.gen, start + 80);
    while (cycle < start + 60) @(negedge clk);
    if (snd_ready === 1'b1) fail($sformatf("%s: send port ready while the slot held its older packet", name));
    wait_sent(2000, name);
    drain(3000, name);
    settle();

    expect_counts(m, name);
    stab_read(handle, row);
    if (row.ack_off !== (kind == 2 ? 62'd0 : 62'd200)) begin
      fail($sformatf("%s: row %0d ack_off %0d, expected %0d", name, handle, row.ack_off, kind == 2 ? 0 : 200));
    end
    if (rq_slot_count[slot] != (kind == 2 ? 2 : 0)) begin
      fail($sformatf("%s: %0d frames requeued, expected %0d", name, rq_slot_count[slot], kind == 2 ? 2 : 0));
    end
    model.abandon(slot);
    p = make_packet(slot, 3, STYLE_PLAIN);
    send_and_wait(p, ACT_LOSE, 0);
    drain(3000, name);
  endtask

  task automatic test_slots();
    rfr_packet   first;
    rfr_packet   second;
    rfr_packet   third;
    rfr_packet   p;
    int          slot;
    int          handle;
    longint      previous;
    logic [31:0] walks_before;
    logic [31:0] stale_before;
    logic [31:0] reclaimed_before;
    longint      stale_low;
    longint      stale_high;
    string       kept_kinds [4] = '{"kept ack", "kept loss", "kept ack then loss", "kept loss then ack"};

    foreach (ACK_EARLY_SLOT[i]) slot_kept[ACK_EARLY_SLOT[i]] = 1;
    foreach (LOSS_EARLY_SLOT[i]) slot_kept[LOSS_EARLY_SLOT[i]] = 1;

    // ack of a packet whose last beat is still in the skid buffer
    for (int i = 0; i < 20; i++) begin
      first = make_packet(take_slot(), pick(1, 4), STYLE_PLAIN);
      queue_packet(first, ACT_ACK, i % 3);
      wait_sent(2000, "skid ack");
    end
    drain(3000, "skid ack");

    // kept ack, kept loss, and both in either order, for a packet held behind its slot's walk
    for (int kind = 0; kind < 4; kind++) begin
      read_reg(REG_EVENT_STALE, stale_before);
      stale_low  = model.stale_low;
      stale_high = model.stale_high;
      slot  = take_slot();
      first = make_packet(slot, 6, STYLE_PLAIN);
      send_and_wait(first, ACT_NONE, 0);
      rq_mode = RQ_NEVER;
      lose_packet(first);
      wait_cycles(100);
      second = make_packet(slot, 1, STYLE_PLAIN);
      queue_packet(second, ACT_NONE, 0);
      while (model.current[slot] != second) @(negedge clk);
      case (kind)
        0: queue_ack(slot, second.gen, cycle + 1);
        1: queue_loss(slot, second.gen, cycle + 1);
        2: begin
          queue_ack(slot, second.gen, cycle + 1);
          queue_loss(slot, second.gen, cycle + 3);
        end
        default: begin
          queue_loss(slot, second.gen, cycle + 1);
          queue_ack(slot, second.gen, cycle + 3);
        end
      endcase
      wait_cycles(60);
      rq_mode = RQ_ALWAYS;
      drain(3000, "kept events");
      third = make_packet(slot, 3, STYLE_PLAIN);
      send_and_wait(third, ACT_LOSE, 0);
      drain(3000, "slot after kept events");
      expect_moved(REG_EVENT_STALE, stale_before, model.stale_low - stale_low, model.stale_high - stale_high,
                   $sformatf("%s for a packet held behind a walk: EVENT_STALE", kept_kinds[kind]));
    end

    // KEPT LOSS THEN ACK
    // Both events are taken while the packet waits unrecorded behind its slot's walk. The ack must win,
    // so no walk starts and the offsets advance.
    $display("case kept_loss_then_ack");
    slot  = take_slot();
    first = make_packet(slot, 6, STYLE_PLAIN);
    send_and_wait(first, ACT_NONE, 0);
    rq_mode = RQ_NEVER;
    lose_packet(first);
    wait_cycles(100);
    read_reg(REG_WALK_STARTED, walks_before);
    second = stream_packet(slot, 141, 1, 100);
    queue_packet(second, ACT_NONE, 0);
    while (model.current[slot] != second) @(negedge clk);
    queue_loss(slot, second.gen, cycle + 1);
    queue_ack(slot, second.gen, cycle + 2);
    wait_cycles(60);
    if (snd_ready === 1'b1) fail("kept_loss_then_ack: send port ready before the slot retired");
    rq_mode = RQ_ALWAYS;
    drain(3000, "kept loss then ack");
    settle();
    expect_count(REG_WALK_STARTED, walks_before, walks_before, "WALK_STARTED after a kept loss and ack");
    expect_row(141);
    third = make_packet(slot, 3, STYLE_PLAIN);
    send_and_wait(third, ACT_LOSE, 0);
    drain(3000, "slot after a kept loss and ack");

    // LOSS IN SKID HANG
    // Every walker holds a list and one more is staged when a loss is kept with a packet in the skid
    // buffer. Its record must wait for a walker and then walk the packet.
    $display("case loss_in_skid_hang");
    rq_mode = RQ_NEVER;
    for (int i = 0; i < WALKERS; i++) begin
      p = make_packet(take_slot(), 8, STYLE_LOST);
      queue_packet(p, ACT_LOSE, 0);
    end
    slot  = take_slot();
    first = make_packet(slot, 4, STYLE_PLAIN);
    queue_packet(first, ACT_LOSE, 0);
    wait_sent(2000, "loss in skid");
    wait_cycles(100);
    second = make_packet(slot, 1, STYLE_PLAIN);
    queue_packet(second, ACT_NONE, 0);
    while (model.current[slot] != second) @(negedge clk);
    queue_loss(slot, second.gen, cycle + 1);
    p = make_packet(take_slot(), 2, STYLE_LOST);
    queue_packet(p, ACT_LOSE, 0);
    wait_cycles(200);
    if (snd_ready === 1'b1) fail("loss_in_skid_hang: send port ready before the slot retired");
    rq_mode = RQ_ALWAYS;
    drain(5000, "loss in skid");
    third = make_packet(slot, 3, STYLE_PLAIN);
    send_and_wait(third, ACT_LOSE, 0);
    drain(3000, "slot after a loss in the skid buffer");

    // ACK WHILE STAGED
    // With every walker off the lost list stays staged. The ack must remove it, so enabling the walkers
    // later sends nothing.
    $display("case ack_while_staged");
    expect_write(REG_WALKER_ENABLE, 32'h0, 1'b0, "WALKER_ENABLE");
    first = stream_packet(take_slot(), 140, 4, 100);
    send_and_wait(first, ACT_NONE, 0);
    wait_cycles(20);
    read_reg(REG_WALK_STARTED, walks_before);
    read_reg(REG_EVENT_STALE, stale_before);
    read_reg(REG_LIST_RECLAIMED, reclaimed_before);
    previous = rq_count;
    lose_packet(first);
    wait_cycles(50);
    ack_packet(first);
    wait_cycles(50);
    expect_write(REG_WALKER_ENABLE, MASK_RESET, 1'b0, "WALKER_ENABLE");
    drain(3000, "ack while staged");
    settle();
    if (rq_count != previous) fail($sformatf("ack_while_staged: %0d frames requeued after the ack", rq_count - previous));
    expect_count(REG_WALK_STARTED, walks_before, walks_before, "WALK_STARTED after an ack while staged");
    expect_count(REG_EVENT_STALE, stale_before, stale_before, "EVENT_STALE after an ack while staged");
    expect_count(REG_LIST_RECLAIMED, reclaimed_before + 1, reclaimed_before + 1, "LIST_RECLAIMED after an ack while staged");
    expect_row(140);
    third = make_packet(first.slot, 3, STYLE_PLAIN);
    send_and_wait(third, ACT_LOSE, 0);
    drain(3000, "slot after an ack while staged");

    // RELEASE THEN ACK
    // Acks around the release of lists with and without a dropped last frame, each on its own row.
    $display("case release_then_ack");
    handle = 150;
    for (int dropped_last = 0; dropped_last < 2; dropped_last++) begin
      longint span;
      longint ignored;
      release_race(dropped_last, 0, 0, handle, span);
      for (int offset = -5; offset <= 12; offset++) begin
        handle++;
        release_race(dropped_last, 1, span + offset, handle, ignored);
      end
    end
    $display("release_then_ack: %0d acks found the walk, %0d found the release decided", release_walk, release_stale);
    if (release_walk == 0 || release_stale == 0) fail("release_then_ack: the acks did not reach both sides of the release");

    // RETIRE ORDER
    // Two one-frame lists lost back to back are released on consecutive edges into an idle reclaim,
    // and must retire in that order, at most two cycles apart. Each retire is timed in a run of its
    // own on the same phase of eight cycles, by the next packet of its slot held in the skid buffer.
    $display("case retire_order");
    for (int phase = 0; phase < 8; phase++) begin
      longint first_retire;
      longint second_retire;
      retire_trial(phase, 0, first_retire);
      retire_trial(phase, 1, second_retire);
      $display("retire_order: phase %0d, second list retired %0d cycles after the first", phase,
               second_retire - first_retire);
      if (second_retire < first_retire || second_retire > first_retire + 2) begin
        fail($sformatf("retire_order: in phase %0d the second list retired %0d cycles after the first",
                       phase, second_retire - first_retire));
      end
    end

    // EVENTS AROUND A PACKET'S FIRST BEAT
    rq_mode = RQ_ALWAYS;
    $display("case ack_before_first_beat");
    for (int lead = 0; lead < 4; lead++) ack_before_first_beat(lead);
    $display("case loss_before_send");
    loss_before_send(1);
    loss_before_send(0);
    $display("case second_kept_event");
    for (int kind = 0; kind < 3; kind++) second_kept_event(kind);
    pool_whole("pool whole after slot reuse");
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [31:0] rdata;
    bit          error;
    int          waits;
    stab_row_t   row;
    rfr_packet   batch[$];
    rfr_packet   p;
    desc_t       frames[$];
    longint      previous;

    // APB domain, no wait state
    apb_access(1'b0, REG_ID, '0, rdata, error, waits);
    if (rdata !== ID_VALUE || error || waits != 0) fail($sformatf("ID reads %h after %0d waits", rdata, waits));
    apb_access(1'b0, REG_STATUS, '0, rdata, error, waits);
    if (rdata !== 32'd1 || error || waits != 0) fail($sformatf("STATUS reads %h after %0d waits", rdata, waits));
    apb_access(1'b0, REG_NUM_WALKERS, '0, rdata, error, waits);
    if (rdata !== 32'(WALKERS) || error || waits != 0) fail($sformatf("NUM_WALKERS reads %h", rdata));
    expect_read(12'h003, ID_VALUE, "ID at 0x003");

    // reset values
    expect_read(REG_WALKER_ENABLE, MASK_RESET, "WALKER_ENABLE");
    for (logic [11:0] a = REG_LOSS_ACCEPTED; a <= REG_SIDE_TABLE_FULL; a += 4) begin
      expect_read(a, 32'd0, $sformatf("counter 0x%03h", a));
    end
    for (int i = 0; i < 4; i++) expect_read(REG_STAB_DATA0 + 12'(4 * i), 32'd0, "STAB_DATA");
    expect_read(REG_STAB_CMD, 32'd0, "STAB_CMD");

    // errors
    apb_read(12'h054, rdata, error);
    if (!error) fail("read of 0x054 ended without pslverr");
    apb_read(12'hFFC, rdata, error);
    if (!error || rdata !== 32'd0) fail("read of 0xFFC ended without pslverr or with data");
    expect_write(REG_ID, 32'h0, 1'b1, "ID");
    expect_write(REG_STATUS, 32'h0, 1'b1, "STATUS");
    expect_write(REG_NUM_WALKERS, 32'h1, 1'b1, "NUM_WALKERS");
    expect_write(REG_LOSS_ACCEPTED, 32'h5, 1'b1, "LOSS_ACCEPTED");
    expect_write(12'h800, 32'h5, 1'b1, "unmapped 0x800");
    expect_read(REG_ID, ID_VALUE, "ID after writes");
    expect_read(REG_LOSS_ACCEPTED, 32'd0, "LOSS_ACCEPTED after write");

    // walker enable
    expect_write(REG_WALKER_ENABLE, 32'hFFFF_FFFF, 1'b0, "WALKER_ENABLE");
    expect_read(REG_WALKER_ENABLE, MASK_RESET, "WALKER_ENABLE after all ones");
    expect_write(REG_WALKER_ENABLE, 32'h15, 1'b0, "WALKER_ENABLE");
    expect_read(REG_WALKER_ENABLE, 32'h15, "WALKER_ENABLE");

    // back to back, with and without wait states
    apb_plan.delete();
    plan_transfer(1'b0, REG_ID, '0);
    plan_transfer(1'b1, REG_WALKER_ENABLE, 32'h2A);
    plan_transfer(1'b0, REG_WALKER_ENABLE, '0);
    plan_transfer(1'b0, REG_NUM_WALKERS, '0);
    plan_transfer(1'b1, REG_STAB_DATA0 + 12'h4, 32'h1234_5678);
    plan_transfer(1'b0, REG_STAB_DATA0 + 12'h4, '0);
    plan_transfer(1'b0, 12'h054, '0);
    plan_transfer(1'b1, REG_ID, 32'h1);
    plan_transfer(1'b0, REG_STATUS, '0);
    plan_transfer(1'b0, REG_LOSS_ACCEPTED, '0);
    plan_transfer(1'b1, REG_WALKER_ENABLE, 32'h15);
    plan_transfer(1'b0, REG_ID, '0);
    apb_back_to_back();
    begin
      automatic logic [31:0] want_data [12] = '{ID_VALUE, 32'h0, 32'h2A, 32'(WALKERS), 32'h0, 32'h1234_5678, 32'h0,
                                                32'h0, 32'h1, 32'h0, 32'h0, ID_VALUE};
      automatic bit          want_error [12] = '{0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0};
      automatic bit          want_waits [12] = '{0, 1, 1, 0, 1, 1, 0, 0, 0, 1, 1, 0};
      foreach (apb_plan[i]) begin
        if (apb_plan[i].rdata !== want_data[i] || apb_plan[i].error !== want_error[i]
            || (apb_plan[i].waits > 0) != want_waits[i]) begin
          fail($sformatf("back-to-back transfer %0d to 0x%03h: data %h, pslverr %b, %0d waits", i,
                         apb_plan[i].address, apb_plan[i].rdata, apb_plan[i].error, apb_plan[i].waits));
        end
      end
    end

    // Planted bad input of the completion check: the master leaves a transfer during its wait states.
    if (bad_case == "apb_abandoned_transfer") begin
      @(negedge pclk);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = REG_WALKER_ENABLE;
      @(negedge pclk);
      apb_penable = 1'b1;
      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      repeat (APB_LIMIT) @(negedge pclk);
    end

    // stream table access
    for (int i = 0; i < 4; i++) expect_write(REG_STAB_DATA0 + 12'(4 * i), 32'hA5A5_0000 + 32'(i), 1'b0, "STAB_DATA");
    for (int i = 0; i < 4; i++) expect_read(REG_STAB_DATA0 + 12'(4 * i), 32'hA5A5_0000 + 32'(i), "STAB_DATA");
    expect_write(REG_STAB_CMD, 32'h0123_0000, 1'b0, "STAB_CMD op 0");
    expect_read(REG_STAB_CMD, 32'h0123_0000, "STAB_CMD");
    stab_read(0, row);
    if (row !== '0) fail($sformatf("row 0 reads %h after init", row));
    stab_read(511, row);
    if (row !== '0) fail($sformatf("row 511 reads %h after init", row));
    row = {4'h5, 62'h1234_5678_9ABC, 62'h0FED_CBA9_8765};
    stab_write(511, row);
    expect_row(511);
    expect_read(REG_STAB_CMD, 32'h01FF_0001, "STAB_CMD after a read");
    model.write(511, '0);
    stab_write(511, '0);

    // no walker: lists wait
    expect_write(REG_WALKER_ENABLE, 32'h0, 1'b0, "WALKER_ENABLE");
    for (int i = 0; i < 4; i++) begin
      p = make_packet(take_slot(), 3, STYLE_LOST);
      queue_packet(p, ACT_LOSE, 0);
    end
    wait_sent(2000, "walkers off");
    previous = rq_count;
    wait_cycles(500);
    if (rq_count != previous) fail("frames requeued with every walker disabled");
    expect_write(REG_WALKER_ENABLE, 32'h01, 1'b0, "WALKER_ENABLE");
    for (int i = 0; i < 12; i++) begin
      p = make_packet(take_slot(), pick(1, 8), STYLE_LOST);
      queue_packet(p, ACT_LOSE, 0);
    end
    drain(5000, "one walker");
    expect_write(REG_WALKER_ENABLE, MASK_RESET, 1'b0, "WALKER_ENABLE");

    // counters after a sequence with every event of a slot far from the last
    ack_frame(70, 0, 150);
    settle();
    frames.delete();
    frames.push_back(stream_frame(70, 0, 100, 0));
    frames.push_back(stream_frame(70, 100, 100, 0));
    frames.push_back(stream_frame(70, 300, 50, 1));
    lose_frames(frames);
    for (int i = 0; i < 3; i++) begin
      p = make_packet(take_slot(), 3, STYLE_PLAIN);
      send_and_wait(p, ACT_NONE, 0);
      batch.push_back(p);
    end
    lose_packet(batch[0]);
    drain(2000, "counters");
    ack_packet(batch[1]);
    wait_cycles(100);
    lose_packet(batch[1]);
    wait_cycles(100);
    ack_packet(batch[0]);
    wait_cycles(100);
    queue_ack(batch[2].slot, batch[2].gen + 4'd1, cycle + 1);
    wait_cycles(100);
    queue_loss(1023, 4'd9, cycle + 1);
    wait_cycles(100);
    lose_packet(batch[2]);
    wait_cycles(100);
    ack_packet(batch[2]);
    drain(2000, "counters");
    wait_cycles(200);
    expect_count(REG_LOSS_ACCEPTED, model.loss_accepted, model.loss_accepted, "LOSS_ACCEPTED");
    expect_count(REG_ACK_ACCEPTED, model.ack_accepted, model.ack_accepted, "ACK_ACCEPTED");
    expect_count(REG_EVENT_STALE, model.stale_low, model.stale_high, "EVENT_STALE");
    expect_count(REG_PACKET_RECORDED, model.recorded, model.recorded, "PACKET_RECORDED");
    expect_count(REG_WALK_STARTED, model.walks, model.walks, "WALK_STARTED");
    expect_count(REG_LIST_RECLAIMED, model.reclaimed_low + model.walks - model.walks_acked,
                 model.reclaimed_high + model.walks - model.walks_acked, "LIST_RECLAIMED");
    expect_count(REG_FRAME_REQUEUED, model.requeued, model.requeued, "FRAME_REQUEUED");
    expect_count(REG_FRAME_DROPPED, model.dropped, model.dropped, "FRAME_DROPPED");
    expect_count(REG_FRAME_CLIPPED, model.clipped, model.clipped, "FRAME_CLIPPED");
    expect_count(REG_SIDE_TABLE_FULL, 0, 0, "SIDE_TABLE_FULL");
  endtask

  // R9, R10: RESETS
  logic [31:0] mask_now = MASK_RESET;

  // An access started in the first pclk cycle after rst_n rises needs the core, so it must fail.
  task automatic access_after_core_reset();
    logic [31:0] rdata;
    bit error;
    while (rst_n !== 1'b0) @(negedge clk);
    while (rst_n !== 1'b1) @(negedge clk);
    apb_read(REG_WALKER_ENABLE, rdata, error);
    if (!error) fail($sformatf("WALKER_ENABLE read right after a core reset ended without pslverr (%h)", rdata));
  endtask

  task automatic after_core_reset(string phase);
    logic [31:0] rdata;
    bit error;
    wait_ports_ready();
    wait_core_ready();
    mask_now = MASK_RESET;
    expect_read(REG_WALKER_ENABLE, MASK_RESET, {"WALKER_ENABLE after ", phase});
    expect_read(REG_PACKET_RECORDED, 32'd0, {"PACKET_RECORDED after ", phase});
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] previous;
    bit          error;
    int          waits;
    int          length;

    fork
      traffic();
    join_none

    // core reset alone, mid-traffic
    traffic_on = 1;
    rq_mode    = RQ_RANDOM;
    rq_percent = 80;
    wait_cycles(1500);
    expect_write(REG_WALKER_ENABLE, 32'h3F, 1'b0, "WALKER_ENABLE");
    wait_cycles(pick(0, 200));
    fork
      access_after_core_reset();
      begin
        traffic_on = 0;
        core_reset(CORE_RESET_MIN);
      end
    join
    after_core_reset("core reset in traffic");
    traffic_on = 1;
    wait_cycles(1500);
    traffic_on = 0;
    drain(20000, "traffic after core reset");

    // APB reset alone on every pclk cycle of a core register write
    apb_access(1'b1, REG_WALKER_ENABLE, 32'h11, rdata, error, waits);
    length = waits + 3;
    mask_now = 32'h11;
    traffic_on = 1;
    for (int k = 0; k <= length; k++) begin
      previous = mask_now;
      value  = 32'(pick(1, 126));
      fork
        apb_write(REG_WALKER_ENABLE, value, error);
        begin
          repeat (k + 1) @(negedge pclk);
          presetn   = 1'b0;
          apb_abort = 1'b1;
          repeat (APB_RESET_MIN) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      apb_abort = 1'b0;
      apb_immediate = 1'b1;
      apb_read(REG_WALKER_ENABLE, rdata, error);
      if (error || (rdata !== previous && rdata !== value)) begin
        fail($sformatf("WALKER_ENABLE reads %h (error %b) after an APB reset in cycle %0d of a write of %h over %h",
                       rdata, error, k, value, previous));
      end
      mask_now = 32'(pick(1, 126));
      expect_write(REG_WALKER_ENABLE, mask_now, 1'b0, "WALKER_ENABLE after APB reset");
      expect_read(REG_WALKER_ENABLE, mask_now, "WALKER_ENABLE after APB reset");
    end

    // mask kept through a clean APB reset
    expect_write(REG_WALKER_ENABLE, 32'h2A, 1'b0, "WALKER_ENABLE");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_MIN) @(negedge pclk);
    presetn = 1'b1;
    apb_immediate = 1'b1;
    expect_read(REG_ID, ID_VALUE, "ID right after an APB reset");
    expect_read(REG_WALKER_ENABLE, 32'h2A, "WALKER_ENABLE through an APB reset");
    traffic_on = 0;
    drain(20000, "traffic through APB resets");

    // core reset on every cycle of a core register read
    apb_access(1'b0, REG_WALKER_ENABLE, '0, rdata, error, waits);
    length = (waits + 3) * 9;
    for (int k = 0; k <= length; k += 3) begin
      expect_write(REG_WALKER_ENABLE, 32'h33, 1'b0, "WALKER_ENABLE");
      fork
        begin
          apb_read(REG_WALKER_ENABLE, rdata, error);
          if (!error && rdata !== 32'h33 && rdata !== MASK_RESET) begin
            fail($sformatf("WALKER_ENABLE read across a core reset %0d cycles in returned %h", k, rdata));
          end
        end
        begin
          @(negedge pclk);
          repeat (k + pick(0, 2)) @(negedge clk);
          core_reset(CORE_RESET_MIN);
        end
      join
      after_core_reset("core reset during an access");
    end

    // both resets together at their minimum length, from a random point in traffic
    for (int n = 0; n < 3; n++) begin
      traffic_on = 1;
      wait_cycles(pick(200, 800));
      expect_write(REG_WALKER_ENABLE, 32'h0F, 1'b0, "WALKER_ENABLE");
      fork
        apb_write(REG_WALKER_ENABLE, 32'h07, error);
        begin
          repeat (pick(0, 40)) @(negedge clk);
          apb_abort  = 1'b1;
          presetn    = 1'b0;
          traffic_on = 0;
          core_reset(CORE_RESET_MIN);
        end
        begin
          @(negedge pclk);
          while (presetn !== 1'b0) @(negedge pclk);
          repeat (APB_RESET_MIN) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      apb_abort = 1'b0;
      if (presetn === 1'b1) apb_immediate = 1'b1;
      apb_read(REG_WALKER_ENABLE, rdata, error);
      if (!error) fail("WALKER_ENABLE read right after both resets ended without pslverr");
      after_core_reset("both resets");
    end
    traffic_on = 0;
  endtask

  // R11: STREAM TABLE STORE AND COMMANDS
  // Wait states of plain core-register reads and of STAB_CMD reads on a quiet block, in turns, over
  // more than one full drift of pclk against clk.
  task automatic access_waits();
    logic [31:0] rdata;
    bit          error;
    int          waits;
    int          plain_min;
    int          plain_max;
    int          stab_max;
    plain_min = APB_LIMIT;
    plain_max = 0;
    stab_max  = 0;
    for (int n = 0; n < 64; n++) begin
      apb_access(1'b0, REG_WALKER_ENABLE, '0, rdata, error, waits);
      if (error) fail("WALKER_ENABLE read ended in error");
      if (waits < plain_min) plain_min = waits;
      if (waits > plain_max) plain_max = waits;
      apb_access(1'b1, REG_STAB_CMD, (32'(130 + n % 2) << 16) | 32'd1, rdata, error, waits);
      if (error) fail("STAB_CMD read ended in error");
      if (waits > stab_max) stab_max = waits;
      wait_cycles(pick(0, 8));
    end
    $display("access_waits: core-register reads %0d to %0d wait states, quiet STAB_CMD reads at most %0d", plain_min,
             plain_max, stab_max);
    $display("FIGURE apb_core_access_wait_max %0d", plain_max);
    $display("FIGURE stab_cmd_wait_max_quiet %0d", stab_max);
  endtask

  // REORDER WORKLOAD
  // In each round twelve of sixteen rows get sixteen ranges above their gaps in all, at most two a row,
  // in packets acked in random order. The gap-closing packets follow, also in random order, and may
  // overlap the last of them. The store holds sixteen ranges, so none should be forgotten.
  localparam int REORDER_BASE   = 160;
  localparam int REORDER_ROWS   = 16;
  localparam int REORDER_ACTIVE = 12;
  localparam int REORDER_ROUNDS = 8;

  task automatic shuffle_frames(ref desc_t frames[$]);
    for (int i = frames.size() - 1; i > 0; i--) begin
      automatic int    k = pick(0, i);
      automatic desc_t d = frames[i];
      frames[i] = frames[k];
      frames[k] = d;
    end
  endtask

  task automatic pack_frames(desc_t frames[$], ref rfr_packet packets[$]);
    rfr_packet p;
    int        i;
    i = 0;
    while (i < frames.size()) begin
      automatic int count = pick(1, 4);
      p = make_packet(take_slot(), 0, STYLE_PLAIN);
      for (int k = 0; k < count && i < frames.size(); k++) p.frames.push_back(frames[i++]);
      queue_packet(p, ACT_NONE, 0);
      packets.push_back(p);
    end
  endtask

  task automatic reorder_workload();
    logic [31:0] full_start;
    logic [31:0] full_end;
    desc_t       above[$];
    desc_t       gaps[$];
    rfr_packet   above_packets[$];
    rfr_packet   gap_packets[$];
    int          order[REORDER_ROWS];
    int          peak;

    $display("case reorder_workload");
    store_empty("reorder_workload");
    read_reg(REG_SIDE_TABLE_FULL, full_start);
    peak = 0;
    for (int round = 0; round < REORDER_ROUNDS; round++) begin
      for (int r = 0; r < REORDER_ROWS; r++) order[r] = r;
      for (int r = REORDER_ROWS - 1; r > 0; r--) begin
        automatic int k = pick(0, r);
        automatic int t = order[r];
        order[r] = order[k];
        order[k] = t;
      end
      above.delete();
      gaps.delete();
      for (int n = 0; n < REORDER_ACTIVE; n++) begin
        automatic int     handle = REORDER_BASE + order[n];
        automatic longint start  = model.high.ack_off[handle];
        automatic int     gap    = pick(1, 400);
        automatic int     first  = pick(1, 400);
        gaps.push_back(stream_frame(handle, start, gap, 0));
        above.push_back(stream_frame(handle, start + gap, first, 0));
        if (n < 16 - REORDER_ACTIVE) above.push_back(stream_frame(handle, start + gap + first, pick(1, 400), 0));
      end
      shuffle_frames(above);
      shuffle_frames(gaps);
      above_packets.delete();
      gap_packets.delete();
      pack_frames(above, above_packets);
      pack_frames(gaps, gap_packets);
      wait_sent(5000, "reorder sends");
      wait_cycles(20);

      // acks in reverse send order, then the gaps
      for (int i = above_packets.size() - 1; i >= 0; i--) begin
        queue_ack(above_packets[i].slot, above_packets[i].gen, cycle + 1 + pick(0, 3));
      end
      wait_cycles(pick(0, 150));
      foreach (gap_packets[i]) begin
        automatic int k = pick(0, gap_packets.size() - 1);
        automatic rfr_packet t = gap_packets[i];
        gap_packets[i] = gap_packets[k];
        gap_packets[k] = t;
      end
      foreach (gap_packets[i]) queue_ack(gap_packets[i].slot, gap_packets[i].gen, cycle + 1 + pick(0, 3));
      if (model.high.peak > peak) peak = model.high.peak;
      drain(5000, "reorder acks");
      settle();
    end
    store_empty("reorder_workload end");
    read_reg(REG_SIDE_TABLE_FULL, full_end);
    $display("reorder_workload: %0d rounds, at most %0d ranges waited at once in the model", REORDER_ROUNDS, peak);
    $display("FIGURE forgotten_ranges %0d", full_end - full_start);
    for (int r = 0; r < REORDER_ROWS; r++) expect_row(REORDER_BASE + r);
  endtask

  // STAB_CMD BOUND UNDER LOOKUPS
  // A backlog of walked STREAM frames on the even rows 130 to 144 looks up the even macro in nearly
  // every cycle for about 1,900 cycles, and more lost packets sent meanwhile keep lookups going after
  // it. Reads, writes and opens of rows in both macros are written throughout, and acked packets
  // advance rows 152 and 153 and record flow-control values on rows 154 and 155.
  localparam int LOOKUP_BACKLOG = 60;   // 32-frame packets held at the requeue port
  localparam int LOOKUP_PACKETS = 100;  // with those sent during the walk
  localparam int LOOKUP_DENSE   = 1800; // cycles of the backlog's walk checked by the probe

  bit lookup_case_on = 1'b0;  // for the probe of our own runs

  function automatic rfr_packet lookup_packet(int index);
    rfr_packet p;
    p = make_packet(take_slot(), 0, STYLE_PLAIN);
    for (int j = 0; j < MAX_FRAMES; j++) p.frames.push_back(stream_frame(130 + 2 * ((index + j) % 8), 4000 + 100 * j, 100, 0));
    return p;
  endfunction

  task automatic stab_cmd_bound();
    rfr_packet p;
    stab_row_t row;
    int        sent;
    int        commands;
    longint    start;
    longint    fc_next;
    bit        done;

    $display("case stab_cmd_bound");
    ack_frame(150, 0, 500);
    ack_frame(151, 0, 700);
    settle();

    // backlog held at the requeue port
    rq_mode = RQ_NEVER;
    for (sent = 0; sent < LOOKUP_BACKLOG; sent++) queue_packet(lookup_packet(sent), ACT_LOSE, 0);
    wait_sent(10000, "lookup backlog");
    wait_cycles(300);
    start    = cycle;
    commands = 0;
    fc_next  = 100;
    done     = 1'b0;
    rq_mode  = RQ_ALWAYS;
    fork
      begin
        lookup_case_on = 1'b1;
        wait_cycles(LOOKUP_DENSE);
        lookup_case_on = 1'b0;
      end

      // more lost packets as the pool frees
      while (sent < LOOKUP_PACKETS) begin
        if (snd_beats.size() < 2 * MAX_FRAMES) begin
          queue_packet(lookup_packet(sent), ACT_LOSE, 0);
          sent++;
        end
        wait_cycles(1);
      end

      // advances and records
      while (!done) begin
        automatic int handle = 152 + pick(0, 1);
        wait_cycles(pick(20, 60));
        p = make_packet(take_slot(), 0, STYLE_PLAIN);
        for (int j = 0; j < 2; j++) p.frames.push_back(stream_frame(handle, model.high.ack_off[handle] + 100 * j, 100, 0));
        p.frames.push_back(flow_frame(154 + pick(0, 1), TYPE_MAX_STREAM_DATA, fc_next));
        fc_next += pick(1, 50);
        queue_packet(p, ACT_ACK, pick(0, 10));
      end

      // commands on both macros
      begin
        while (sent < LOOKUP_PACKETS || model.frames_in_flight()) begin
          automatic int lane = commands % 2;
          wait_cycles(pick(0, 20));
          case ((commands / 2) % 6)
            0: stab_command(1, 130 + 2 * pick(0, 7) + lane);
            1: begin
              row = {4'(random32()), 62'(random32()) << pick(0, 30), 62'(random32()) << pick(0, 30)};
              stab_write(146 + lane, row);
            end
            2: expect_row(146 + lane);
            3: begin
              stab_command(3, 146 + lane);
              model.open(146 + lane);
            end
            4: stab_command(1, 150 + lane);
            default: expect_row(130 + 2 * pick(0, 7));
          endcase
          commands++;
        end
        done = 1'b1;
      end
    join
    $display("stab_cmd_bound: %0d commands during %0d cycles of walked frames", commands, cycle - start);
    drain(20000, "lookup stream");
    settle();
    for (int h = 146; h <= 155; h++) expect_row(h);
  endtask

  // WALK RATE UNDER COMMANDS
  // A backlog of recorded lost packets of STREAM frames on the even rows 100 to 114 waits at the loss
  // port while STAB_CMD reads of the same rows are written back to back. Each command may cost the merge
  // at most three frames, so the requeue port must keep up the walk rate less that allowance.
  localparam int RATE_LOST    = 1600;  // descriptors of the lost backlog
  localparam int RATE_WARMUP  = 100;
  localparam int RATE_CYCLES  = 1300;
  localparam int RATE_PER_CMD = 3;     // frames the merge may lose for each command

  bit     rate_on      = 1'b0;
  longint rate_count   = 0;  // requeue transfers
  longint rate_starved = 0;  // cycles with no loss waiting at the port

  always @(posedge clk) begin
    if (rate_on) begin
      if (rq_valid === 1'b1 && rq_ready === 1'b1) rate_count++;
      if (loss_valid !== 1'b1) rate_starved++;
    end
  end

  task automatic stab_cmd_walk_rate();
    rfr_packet lost[$];
    rfr_packet p;
    int        descriptors;
    int        commands;
    int        overlapping;
    longint    losses_start;
    longint    window_start;
    longint    window_end;
    longint    access_start;
    longint    allowed;
    bit        done;

    $display("case stab_cmd_walk_rate");
    descriptors = 0;
    while (descriptors < RATE_LOST) begin
      automatic int count = pick(1, 8);
      p = make_packet(take_slot(), 0, STYLE_PLAIN);
      for (int j = 0; j < count; j++) p.frames.push_back(stream_frame(100 + 2 * pick(0, 7), 1000 + 100 * pick(0, 99), 100, 0));
      queue_packet(p, ACT_NONE, 0);
      lost.push_back(p);
      descriptors += count;
    end
    wait_sent(10000, "rate backlog");
    wait_cycles(RECORD_MARGIN);

    losses_start = cycle + 1;
    window_start = losses_start + RATE_WARMUP;
    window_end   = window_start + RATE_CYCLES;
    rq_mode      = RQ_ALWAYS;
    foreach (lost[i]) queue_loss(lost[i].slot, lost[i].gen, losses_start);
    commands    = 0;
    overlapping = 0;
    done        = 1'b0;
    fork
      begin
        while (cycle + 1 < window_start) @(negedge clk);
        rate_on = 1'b1;
        while (cycle + 1 < window_end) @(negedge clk);
        rate_on = 1'b0;
        done = 1'b1;
      end

      // A command that overlaps the window only in part is counted in full.
      while (!done) begin
        access_start = cycle;
        stab_command(1, 100 + 2 * pick(0, 7));
        commands++;
        if (cycle >= window_start && access_start < window_end) overlapping++;
      end
    join
    drain(20000, "rate backlog walk");

    allowed = RATE_CYCLES - RATE_PER_CMD * overlapping;
    $display("stab_cmd_walk_rate: %0d frames requeued in %0d cycles with %0d commands, at least %0d allowed",
             rate_count, RATE_CYCLES, overlapping, allowed);
    $display("FIGURE walks_per_kcycle_commands %0d", rate_count * 1000 / RATE_CYCLES);
    if (rate_starved > 0) begin
      fail($sformatf("stab_cmd_walk_rate: no loss waited at the loss port in %0d cycles of the window", rate_starved));
    end
    if (overlapping < 10) fail($sformatf("stab_cmd_walk_rate: only %0d commands in the window", overlapping));
    if (rate_count < allowed) begin
      fail($sformatf("stab_cmd_walk_rate: %0d frames requeued in %0d cycles with %0d commands, bound %0d",
                     rate_count, RATE_CYCLES, overlapping, allowed));
    end
  endtask

  // CORE RESET WITH RANGES WAITING
  localparam int RESET_INTO_COMMAND = 16;  // clk edges from the setup phase of the STAB_CMD write to rst_n falling

  bit reset_case_on = 1'b0;  // for the probe of our own runs

  // Rows 180 to 187 hold the side table, rows 188 to 195 the parking buffer and row 196 lost a range,
  // when a core reset hits mid-traffic during a STAB_CMD read. Nothing of the store may survive.
  task automatic core_reset_store();
    logic [31:0] rdata;
    bit          error;
    int          waits;
    int          polls;
    stab_row_t   row_after;

    $display("case core_reset_store");
    store_empty("core_reset_store");
    for (int h = 180; h <= 196; h++) ack_frame(h, 100, 100);
    settle();
    if (model.high.side.size() != 8 || model.high.park.size() != 8 || !model.high.trim_lost[196]) begin
      fail("core_reset_store: the model does not hold a full store and a trim_lost row");
    end
    expect_count(REG_SIDE_TABLE_FULL, model.high.side_table_full, model.high.side_table_full, "SIDE_TABLE_FULL before the core reset");
    expect_row(196);

    fork
      traffic();
    join_none
    rq_mode    = RQ_RANDOM;
    rq_percent = 80;
    traffic_on = 1;
    wait_cycles(1000);
    fork
      begin
        apb_access(1'b1, REG_STAB_CMD, (32'd180 << 16) | 32'd1, rdata, error, waits);
        $display("core_reset_store: the STAB_CMD read across the reset ended with pslverr %b after %0d wait states",
                 error, waits);
      end
      begin
        @(negedge pclk);
        reset_case_on = 1'b1;
        repeat (RESET_INTO_COMMAND) @(negedge clk);
        traffic_on = 0;
        core_reset(CORE_RESET_MIN);
        reset_case_on = 1'b0;
      end
    join

    // a STAB_CMD read in the cycle after STATUS shows core_ready
    fork
      wait_ports_ready();
      begin
        polls = 0;
        rdata = '0;
        while (rdata !== 32'd1 && polls < 400) begin
          apb_read(REG_STATUS, rdata, error);
          polls++;
        end
        if (rdata !== 32'd1) fail("core_reset_store: STATUS never showed core_ready");
        apb_immediate = 1'b1;
        stab_read(180, row_after);
        if (row_after !== '0) fail($sformatf("core_reset_store: row 180 reads %h right after core_ready", row_after));
      end
    join
    mask_now = MASK_RESET;
    rq_mode  = RQ_ALWAYS;

    expect_count(REG_SIDE_TABLE_FULL, 0, 0, "SIDE_TABLE_FULL after the core reset");
    for (int h = 130; h <= 196; h++) expect_row(h);
    for (int n = 0; n < 16; n++) expect_row(pick(0, NUM_ROWS - 1));

    // gaps of the old ranges, and the old trim_lost row as a fresh row
    ack_frame(180, 0, 100);
    ack_frame(188, 0, 100);
    ack_frame(196, 100, 100);
    ack_frame(196, 0, 100);
    settle();
    for (int h = 180; h <= 196; h += 8) expect_row(h);
    expect_count(REG_SIDE_TABLE_FULL, 0, 0, "SIDE_TABLE_FULL after the gaps of the old ranges");
  endtask

  task automatic test_stab();
    // Planted bad input of the bound check: a bound one below the wait states that the run shows.
    if (bad_case == "stab_cmd_bound_short") stab_apb_bound = 4;
    access_waits();
    reorder_workload();
    stab_cmd_bound();
    stab_cmd_walk_rate();
    core_reset_store();
    $display("FIGURE stab_cmd_wait_max %0d", stab_wait_max);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    rfr_packet p;
    fork
      traffic();
    join_none
    rq_mode    = RQ_RANDOM;
    rq_percent = 60;
    traffic_on = 1;
    for (int n = 0; n < 400; n++) begin
      wait_cycles(pick(10, 40));
      // late, duplicate and early events on random slots
      case (pick(0, 3))
        0: begin
          int s;
          s = pick(0, NUM_SLOTS - 1);
          if (model.current[s] != null) queue_loss(s, model.current[s].gen, cycle + 1);
        end
        1: begin
          int s;
          s = pick(0, NUM_SLOTS - 1);
          if (model.current[s] != null && model.state[s] != PKT_LIVE) queue_ack(s, model.current[s].gen, cycle + pick(1, 30));
        end
        2: begin
          int s;
          s = pick(0, NUM_SLOTS - 1);
          if (model.current[s] != null) queue_ack(s, model.current[s].gen + 4'd8, cycle + 1);
        end
        default: begin
          p = make_packet(take_slot(), pick(1, 32), STYLE_LOST);
          queue_packet(p, ACT_LOSE, 0);
        end
      endcase
    end
    traffic_on = 0;
    drain(20000, "random");
    pool_whole("pool whole after random traffic");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bad=%s", bad_case));
    void'($value$plusargs("period_ns=%f", clk_period));
    rng_state = rng_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    dma_state = dma_state ^ (64'(seed) << 7);
    drive_state = drive_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    for (int i = 0; i < 4; i++) void'(random32());
    pclk_phase = real'(pick(0, 999)) / 100.0;
    model = new();

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_phase);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
      begin
        wait_cycles(WATCHDOG_CYCLES);
        $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
        $finish;
      end
    join_none

    // power-on reset, the through bus idle so that its stations become known
    dma_on = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(pclk_period * (APB_RESET_MIN + 2));
    @(negedge clk);
    thru_known = 1'b1;
    dma_on = 1'b1;
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_cycles(3);
    core_live  = 1'b1;
    wait_ports_ready();
    wait_core_ready();

    case (test_name)
      "workload": test_workload();
      "pool":     test_pool();
      "ackrace":  test_ackrace();
      "rates":    test_rates();
      "acks":     test_acks();
      "dedup":    test_dedup();
      "slots":    test_slots();
      "regs":     test_regs();
      "resets":   test_resets();
      "random":   test_random();
      "stab":     test_stab();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    drain(20000, "end of test");
    expect_count(REG_TAIL_MISMATCH, 0, 0, "TAIL_MISMATCH");
    $display("requeued %0d frames, %0d through-bus beats, %0d cycles", rq_count, dma_beats, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
