// One descriptor bank with its macro pair, free list and access arbiter.
module rfr_bank
  import rfr_pkg::*;
#(
  parameter int BANK        = 0,
  parameter int NUM_WALKERS = 7,
  parameter int WRITE_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // CROSSBAR REQUEST STATION AND RESERVATION
  input  logic                   station_valid,
  input  logic [2:0]             station_walker,
  input  logic [7:0]             station_index,
  output logic                   reserve,

  // BANK DATA REGISTER
  output logic [NUM_WALKERS-1:0] data_walkers,  // owner of a walker read or retry, one-hot
  output logic                   data_retry,    // walker read refused, ask again
  output logic                   data_fetch_valid,
  output logic [3:0]             data_tag,
  output desc_t                  data_desc,

  // FREE LIST
  output logic                   free_valid,
  output logic [7:0]             free_index,
  output logic [8:0]             free_count,
  input  logic                   pop,

  // SEND WRITES AND RECLAIM ACCESSES
  input  logic                   write_valid,         // oldest queued write for this bank
  input  logic [7:0]             write_index,
  input  desc_t                  write_desc,
  input  logic [WRITE_DEPTH-1:0] write_queued,        // queue entries for this bank, head included
  input  logic [WRITE_DEPTH-1:0][7:0] write_queued_index,
  output logic                   write_issue,
  input  logic                   rcl_valid,
  input  rcl_req_t               rcl,
  output logic                   rcl_ready,

  // INIT
  input  logic                   init_busy,
  input  logic [7:0]             init_index
);

  localparam logic [2:0] BANK_ID = 3'(BANK);
  localparam int PREFETCH_DEPTH = 8;

  typedef enum logic [1:0] {
    KIND_NONE     = 2'd0,
    KIND_WALK     = 2'd1,
    KIND_FETCH    = 2'd2,  // reclaim read, returned through the maintenance return
    KIND_PREFETCH = 2'd3
  } access_kind_t;

  // MAINTENANCE TIME SLOT
  // Reclaim reads issue only when the slot counter equals the bank number. Every bank counts from
  // the same reset, so no two banks return a reclaim read in one cycle.
  logic [2:0] slot_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 3'd1;
    end
  end

  // RECLAIM QUEUE
  logic [1:0]       rcl_entry_valid;
  rcl_req_t [1:0]   rcl_entry;
  logic             rcl_push;
  logic             rcl_issue;
  logic             rcl_head_valid_next;
  rcl_op_t          rcl_head_op_next;

  assign rcl_ready = !rcl_entry_valid[1];
  assign rcl_push  = rcl_valid && rcl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcl_entry_valid <= '0;
      rcl_entry       <= '0;
    end else begin
      if (rcl_issue) begin
        rcl_entry_valid[0] <= rcl_entry_valid[1] || rcl_push;
        rcl_entry_valid[1] <= 1'b0;
        rcl_entry[0]       <= rcl_entry_valid[1] ? rcl_entry[1] : rcl;
      end else if (rcl_push) begin
        rcl_entry_valid[0] <= 1'b1;
        rcl_entry_valid[1] <= rcl_entry_valid[0];
        if (rcl_entry_valid[0]) begin
          rcl_entry[1] <= rcl;
        end else begin
          rcl_entry[0] <= rcl;
        end
      end
    end
  end

  always_comb begin
    rcl_head_valid_next = rcl_entry_valid[0];
    rcl_head_op_next    = rcl_entry[0].op;
    if (rcl_issue) begin
      rcl_head_valid_next = rcl_entry_valid[1] || rcl_push;
      rcl_head_op_next    = rcl_entry_valid[1] ? rcl_entry[1].op : rcl.op;
    end else if (rcl_push && !rcl_entry_valid[0]) begin
      rcl_head_valid_next = 1'b1;
      rcl_head_op_next    = rcl.op;
    end
  end

  // FREE LIST STATE
  logic [7:0]  list_head;      // first free index not yet prefetched
  logic [8:0]  list_count;     // free indices behind list_head, list_head included
  logic        head_pending;   // a prefetch read of list_head has not returned its link
  logic [PREFETCH_DEPTH-1:0][7:0] prefetch_index;
  logic [2:0]  prefetch_read;
  logic [2:0]  prefetch_write;
  logic [3:0]  prefetch_count;
  logic [8:0]  free_total;
  logic [5:0]  splice_added;   // reaches free_total one cycle after the splice

  // ACCESS PIPELINE STATE
  logic         address_ce_low;
  logic         address_ce_high;
  logic         address_write;
  logic [7:0]   address_index;
  desc_t        address_data;
  access_kind_t address_kind;
  logic [2:0]   address_walker;
  logic         address_retry;
  logic [3:0]   address_tag;
  access_kind_t read_kind;
  logic [2:0]   read_walker;
  logic         read_retry;
  logic [3:0]   read_tag;
  logic         reserve_delayed;
  logic [63:0]  rdata_low;
  logic [63:0]  rdata_high;

  // HEAD OF THE FREE LIST
  // While a prefetch read is out, the next head is its link on the macro output.
  logic       prefetch_out;
  logic       head_known;
  logic [7:0] head_now;

  assign prefetch_out = read_kind == KIND_PREFETCH;
  assign head_known   = !head_pending || prefetch_out;
  assign head_now     = head_pending ? rdata_low[7:0] : list_head;

  // ACCESS ARBITER
  // A walker read of an index that still waits in the write queue is refused and asked again, so a
  // walk that follows its packet's record closely never reads the old descriptor. A reclaim read
  // owns its time slot, and splices take turns with send writes.
  logic walk_slot;
  logic walk_hazard;
  logic walk_retry;
  logic walk_issue;
  logic init_issue;
  logic splice_issue;
  logic fetch_issue;
  logic prefetch_issue;
  logic rcl_go;
  logic rcl_first;   // a splice wins the next tie with a send write
  logic prefetch_go;

  // A reclaim read of a descriptor whose send write is still queued waits for its next time slot.
  logic [WRITE_DEPTH-1:0] fetch_match;

  for (genvar e = 0; e < WRITE_DEPTH; e++) begin : g_fetch_hazard
    assign fetch_match[e] = write_queued[e] && write_queued_index[e] == rcl_entry[0].index;
  end

  assign rcl_go      = rcl_entry_valid[0]
                    && (rcl_entry[0].op == RCL_SPLICE ? head_known : slot_count == BANK_ID && fetch_match == '0);
  assign prefetch_go = head_known && list_count != '0 && prefetch_count != 4'(PREFETCH_DEPTH);

  // A prefetch chained straight off the macro output goes ahead of writes while the queue runs low.
  // Refills then keep up one every two cycles under a long packet, whose writes would otherwise
  // take every slot.
  logic prefetch_chain;

  assign prefetch_chain = prefetch_out && list_count != '0 && prefetch_count < 4'd2;

  logic [WRITE_DEPTH-1:0] write_match;

  for (genvar e = 0; e < WRITE_DEPTH; e++) begin : g_hazard
    assign write_match[e] = write_queued[e] && write_queued_index[e] == station_index;
  end

  assign walk_slot   = station_valid && !reserve_delayed;
  assign walk_hazard = write_match != '0;
  assign walk_retry  = walk_slot && walk_hazard;

  always_comb begin
    init_issue     = 1'b0;
    walk_issue     = 1'b0;
    splice_issue   = 1'b0;
    fetch_issue    = 1'b0;
    write_issue    = 1'b0;
    prefetch_issue = 1'b0;
    if (init_busy) begin
      init_issue = 1'b1;
    end else if (walk_slot && !walk_hazard) begin
      walk_issue = 1'b1;
    end else if (rcl_go && rcl_entry[0].op == RCL_READ) begin
      fetch_issue = 1'b1;
    end else if (prefetch_chain) begin
      prefetch_issue = 1'b1;
    end else if (rcl_go && (rcl_first || !write_valid)) begin
      splice_issue = 1'b1;
    end else if (write_valid) begin
      write_issue = 1'b1;
    end else if (prefetch_go) begin
      prefetch_issue = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcl_first <= 1'b0;
    end else if (splice_issue && write_valid) begin
      rcl_first <= 1'b0;
    end else if (write_issue && rcl_go) begin
      rcl_first <= 1'b1;
    end
  end

  assign rcl_issue = splice_issue || fetch_issue;

  // RESERVATION
  // The crossbar grants no walker into a slot reserved here. A reservation covers the access two
  // edges later and never two slots in a row, so each side keeps at least every other slot. A
  // waiting reclaim read keeps the cycle before its time slot free of other reservations, or a
  // steady stream of writes could hold the reservations out of phase with its slot for good.
  logic rcl_want;
  logic rcl_read_next_slot;
  logic other_want;
  logic write_single;                                   // exactly one queued write for this bank

  assign rcl_want           = rcl_head_valid_next
                           && (rcl_head_op_next == RCL_SPLICE || slot_count + 3'd2 == BANK_ID);
  assign rcl_read_next_slot = rcl_head_valid_next && rcl_head_op_next == RCL_READ
                           && slot_count + 3'd3 == BANK_ID;
  assign write_single       = write_queued != '0 && (write_queued & (write_queued - 1'b1)) == '0;
  assign other_want         = (write_queued != '0 && !(write_issue && write_single))
                           || (list_count != '0 && prefetch_count < 4'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve         <= 1'b0;
      reserve_delayed <= 1'b0;
    end else begin
      reserve         <= init_busy
                      || ((rcl_want || (other_want && !rcl_read_next_slot)) && !reserve);
      reserve_delayed <= reserve;
    end
  end

  // BANK ADDRESS REGISTER
  logic address_gclk;

  // The gate opens whenever a write may issue, and the data is steered by the arbiter. A value
  // loaded in a cycle without a write is never written.
  rfr_clock_gate u_address_gate (
    .clk     (clk),
    .en      (init_busy || write_valid || rcl_entry_valid[0]),
    .test_en (scan_en),
    .gclk    (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    if (write_issue) begin
      address_data <= write_desc;
    end else begin
      address_data      <= '0;
      address_data.link <= {BANK_ID, init_issue ? init_index + 8'd1 : head_now};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_ce_low  <= 1'b0;
      address_ce_high <= 1'b0;
      address_write   <= 1'b0;
      address_index   <= '0;
      address_kind    <= KIND_NONE;
      address_walker  <= '0;
      address_retry   <= 1'b0;
      address_tag     <= '0;
    end else begin
      address_ce_low  <= init_issue || walk_issue || rcl_issue || write_issue || prefetch_issue;
      address_ce_high <= walk_issue || fetch_issue || write_issue;
      address_write   <= init_issue || splice_issue || write_issue;
      address_walker  <= station_walker;
      address_retry   <= walk_retry && !init_busy;
      address_tag     <= rcl_entry[0].tag;
      if (init_issue) begin
        address_index <= init_index;
      end else if (walk_issue) begin
        address_index <= station_index;
      end else if (fetch_issue) begin
        address_index <= rcl_entry[0].index;
      end else if (splice_issue) begin
        address_index <= rcl_entry[0].tail;
      end else if (write_issue) begin
        address_index <= write_index;
      end else if (prefetch_issue) begin
        address_index <= head_now;
      end
      if (walk_issue) begin
        address_kind <= KIND_WALK;
      end else if (fetch_issue) begin
        address_kind <= KIND_FETCH;
      end else if (prefetch_issue) begin
        address_kind <= KIND_PREFETCH;
      end else begin
        address_kind <= KIND_NONE;
      end
    end
  end

  // MACRO PAIR
  rfr_sram_256x64 u_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (address_ce_low),
    .we      (address_write),
    .addr    (address_index),
    .wdata   (address_data[63:0]),
    .rdata   (rdata_low)
  );

  rfr_sram_256x64 u_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (address_ce_high),
    .we      (address_write),
    .addr    (address_index),
    .wdata   (address_data[127:64]),
    .rdata   (rdata_high)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_kind   <= KIND_NONE;
      read_walker <= '0;
      read_retry  <= 1'b0;
      read_tag    <= '0;
    end else begin
      read_kind   <= address_kind;
      read_walker <= address_walker;
      read_retry  <= address_retry;
      read_tag    <= address_tag;
    end
  end

  // BANK DATA REGISTER
  logic data_gclk;
  logic data_load;

  assign data_load = read_kind == KIND_WALK || read_kind == KIND_FETCH;

  rfr_clock_gate u_data_gate (
    .clk     (clk),
    .en      (data_load),
    .test_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_desc <= {rdata_high, rdata_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_walkers     <= '0;
      data_retry       <= 1'b0;
      data_fetch_valid <= 1'b0;
      data_tag         <= '0;
    end else begin
      data_walkers     <= '0;
      if (read_kind == KIND_WALK || read_retry) begin
        data_walkers[read_walker] <= 1'b1;
      end
      data_retry       <= read_retry;
      data_fetch_valid <= read_kind == KIND_FETCH;
      data_tag         <= read_tag;
    end
  end

  // FREE LIST AND PREFETCH QUEUE
  logic prefetch_pop;

  assign prefetch_pop = pop && prefetch_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_head      <= '0;
      list_count     <= '0;
      head_pending   <= 1'b0;
      prefetch_index <= '0;
      prefetch_read  <= '0;
      prefetch_write <= '0;
      prefetch_count <= '0;
      free_total     <= '0;
      splice_added   <= '0;
    end else if (init_busy) begin
      list_head      <= '0;
      list_count     <= 9'(BANK_DEPTH);
      head_pending   <= 1'b0;
      prefetch_read  <= '0;
      prefetch_write <= '0;
      prefetch_count <= '0;
      free_total     <= 9'(BANK_DEPTH);
      splice_added   <= '0;
    end else begin
      if (prefetch_issue) begin
        prefetch_index[prefetch_write] <= head_now;
        prefetch_write                 <= prefetch_write + 3'd1;
        list_count                     <= list_count - 9'd1;
        head_pending                   <= 1'b1;
      end else if (splice_issue) begin
        list_head    <= rcl_entry[0].index;
        list_count   <= list_count + 9'(rcl_entry[0].count);
        head_pending <= 1'b0;
      end else if (prefetch_out) begin
        list_head    <= rdata_low[7:0];
        head_pending <= 1'b0;
      end
      if (prefetch_pop) begin
        prefetch_read <= prefetch_read + 3'd1;
      end
      prefetch_count <= prefetch_count + 4'(prefetch_issue) - 4'(prefetch_pop);
      splice_added   <= splice_issue ? rcl_entry[0].count : 6'd0;
      free_total     <= free_total + 9'(splice_added) - 9'(prefetch_pop);
    end
  end

  assign free_valid = prefetch_count != '0;
  assign free_index = prefetch_index[prefetch_read];
  assign free_count = free_total;

endmodule
