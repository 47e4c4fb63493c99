// Descriptor banks, crossbar and list walkers.
module rfr_walk
  import rfr_pkg::*;
#(
  parameter int NUM_WALKERS = 7
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MAX_WALKERS-1:0]        walker_enable,  // lanes at NUM_WALKERS and above are unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  kill_t                         kill,

  // DISPATCH
  input  logic                          disp_valid,
  input  walk_list_t                    disp_list,
  output logic                          disp_ready,
  output logic [MAX_WALKERS-1:0]        walker_busy,
  output logic [MAX_WALKERS-1:0][9:0]   walker_slot,

  // WALKER QUEUES
  output logic [MAX_WALKERS-1:0]        wq_valid,
  output walk_frame_t [MAX_WALKERS-1:0] wq_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MAX_WALKERS-1:0]        wq_pop,
  /* verilator lint_on UNUSEDSIGNAL */

  // FREE LISTS
  output logic [NUM_BANKS-1:0]          free_valid,
  output logic [NUM_BANKS-1:0][7:0]     free_index,
  output logic [NUM_BANKS-1:0][8:0]     free_count,
  input  logic                          pop_valid,
  input  logic [2:0]                    pop_bank,

  // SEND WRITES
  input  logic                          bwr_valid,
  input  bank_write_t                   bwr,
  output logic                          bwr_ready,

  // RECLAIM ACCESSES
  input  logic                          rcl_valid,
  input  rcl_req_t                      rcl,
  output logic                          rcl_ready,
  output logic                          rcl_rvalid,
  output logic [3:0]                    rcl_rtag,
  output desc_t                         rcl_rdata,

  // INIT
  input  logic                          init_busy,
  input  logic [7:0]                    init_index,

  output walk_stats_t                   stats
);

  // CROSSBAR WIRES
  logic [NUM_WALKERS-1:0]                request_valid;
  logic [NUM_WALKERS-1:0][2:0]           request_bank;
  logic [NUM_WALKERS-1:0][7:0]           request_index;
  logic [NUM_WALKERS-1:0]                grant;
  logic [NUM_WALKERS-1:0]                return_valid;
  logic [NUM_WALKERS-1:0]                return_retry;
  desc_t [NUM_WALKERS-1:0]               return_desc;

  logic [NUM_BANKS-1:0]                  bank_reserve;
  logic [NUM_BANKS-1:0]                  station_valid;
  logic [NUM_BANKS-1:0][2:0]             station_walker;
  logic [NUM_BANKS-1:0][7:0]             station_index;
  logic [NUM_BANKS-1:0][NUM_WALKERS-1:0] bank_walkers;
  logic [NUM_BANKS-1:0]                  bank_retry;
  logic [NUM_BANKS-1:0]                  bank_fetch_valid;
  logic [NUM_BANKS-1:0][3:0]             bank_tag;
  desc_t [NUM_BANKS-1:0]                 bank_desc;
  logic [NUM_BANKS-1:0]                  bank_write_issue;
  logic [NUM_BANKS-1:0]                  bank_rcl_ready;

  // SEND WRITE QUEUE
  // One queue serves all banks. Each bank issues its oldest entry, so several banks can drain in
  // one cycle and the tail of one packet never holds up the next packet in another bank. Writes to
  // one bank keep their order.
  localparam int WRITE_DEPTH = 4;

  bank_write_t [WRITE_DEPTH-1:0]                  write_entry;
  logic [WRITE_DEPTH-1:0]                         write_live;
  logic [WRITE_DEPTH-1:0][WRITE_DEPTH-1:0]        write_older;  // [i][j]: entry i queued before entry j
  logic [WRITE_DEPTH-1:0]                         write_alloc;
  logic [WRITE_DEPTH-1:0]                         write_gclk;
  logic                                           write_push;
  logic [NUM_BANKS-1:0][WRITE_DEPTH-1:0]          write_first;
  logic [WRITE_DEPTH-1:0]                         write_done;

  assign bwr_ready   = write_live != '1;
  assign write_push  = bwr_valid && bwr_ready;
  assign write_alloc = ~write_live & (write_live + 1'b1);

  always_comb begin
    write_done = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_write_issue[b]) begin
        write_done = write_done | write_first[b];
      end
    end
  end

  for (genvar e = 0; e < WRITE_DEPTH; e++) begin : g_write
    bank_write_t entry;

    rfr_clock_gate u_gate (
      .clk     (clk),
      .en      (write_push && write_alloc[e]),
      .test_en (scan_en),
      .gclk    (write_gclk[e])
    );

    always_ff @(posedge write_gclk[e]) begin
      entry <= bwr;
    end

    assign write_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_live  <= '0;
      write_older <= '0;
    end else begin
      write_live <= (write_live & ~write_done) | (write_push ? write_alloc : '0);
      if (write_push) begin
        for (int i = 0; i < WRITE_DEPTH; i++) begin
          for (int j = 0; j < WRITE_DEPTH; j++) begin
            if (write_alloc[j]) begin
              write_older[i][j] <= i != j;
            end else if (write_alloc[i]) begin
              write_older[i][j] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // BANKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [WRITE_DEPTH-1:0]      queued;
    logic [WRITE_DEPTH-1:0][7:0] queued_index;
    bank_write_t                 oldest;

    for (genvar e = 0; e < WRITE_DEPTH; e++) begin : g_queued
      logic [WRITE_DEPTH-1:0] ahead;

      for (genvar j = 0; j < WRITE_DEPTH; j++) begin : g_ahead
        assign ahead[j] = queued[j] && write_older[j][e];
      end

      assign queued[e]         = write_live[e] && write_entry[e].bank == 3'(b);
      assign queued_index[e]   = write_entry[e].index;
      assign write_first[b][e] = queued[e] && ahead == '0;
    end

    always_comb begin
      oldest = '0;
      for (int e = 0; e < WRITE_DEPTH; e++) begin
        oldest = oldest | (write_first[b][e] ? write_entry[e] : '0);
      end
    end

    rfr_bank #(.BANK(b), .NUM_WALKERS(NUM_WALKERS), .WRITE_DEPTH(WRITE_DEPTH)) u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .station_valid    (station_valid[b]),
      .station_walker   (station_walker[b]),
      .station_index    (station_index[b]),
      .reserve          (bank_reserve[b]),
      .data_walkers     (bank_walkers[b]),
      .data_retry       (bank_retry[b]),
      .data_fetch_valid (bank_fetch_valid[b]),
      .data_tag         (bank_tag[b]),
      .data_desc        (bank_desc[b]),
      .free_valid       (free_valid[b]),
      .free_index       (free_index[b]),
      .free_count       (free_count[b]),
      .pop              (pop_valid && pop_bank == 3'(b)),
      .write_valid      (queued != '0),
      .write_index      (oldest.index),
      .write_desc       (oldest.desc),
      .write_queued     (queued),
      .write_queued_index (queued_index),
      .write_issue      (bank_write_issue[b]),
      .rcl_valid        (rcl_valid && rcl.bank == 3'(b)),
      .rcl              (rcl),
      .rcl_ready        (bank_rcl_ready[b]),
      .init_busy        (init_busy),
      .init_index       (init_index)
    );
  end

  assign rcl_ready = bank_rcl_ready[rcl.bank];

  // CROSSBAR
  rfr_xbar #(.NUM_WALKERS(NUM_WALKERS)) u_xbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_bank     (request_bank),
    .request_index    (request_index),
    .grant            (grant),
    .bank_reserve     (bank_reserve),
    .station_valid    (station_valid),
    .station_walker   (station_walker),
    .station_index    (station_index),
    .bank_walkers     (bank_walkers),
    .bank_retry       (bank_retry),
    .bank_fetch_valid (bank_fetch_valid),
    .bank_tag         (bank_tag),
    .bank_desc        (bank_desc),
    .return_valid     (return_valid),
    .return_retry     (return_retry),
    .return_desc      (return_desc),
    .rcl_rvalid       (rcl_rvalid),
    .rcl_rtag         (rcl_rtag),
    .rcl_rdata        (rcl_rdata)
  );

  // DISPATCH
  // The lowest idle enabled walker takes the offered list.
  logic [NUM_WALKERS-1:0] walker_free;
  logic [NUM_WALKERS-1:0] walker_take;

  assign walker_free = walker_enable[NUM_WALKERS-1:0] & ~walker_busy[NUM_WALKERS-1:0];
  assign walker_take = disp_valid ? walker_free & (~walker_free + 1'b1) : '0;
  assign disp_ready  = walker_free != '0;

  // WALKERS
  logic [NUM_WALKERS-1:0] walker_started;
  logic [NUM_WALKERS-1:0] walker_mismatch;

  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_walker
    rfr_walker #(.WALKER(w)) u_walker (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .kill          (kill),
      .take          (walker_take[w]),
      .list          (disp_list),
      .busy          (walker_busy[w]),
      .slot          (walker_slot[w]),
      .request_valid (request_valid[w]),
      .request_bank  (request_bank[w]),
      .request_index (request_index[w]),
      .grant         (grant[w]),
      .return_valid  (return_valid[w]),
      .return_retry  (return_retry[w]),
      .return_desc   (return_desc[w]),
      .queue_valid   (wq_valid[w]),
      .queue_frame   (wq_frame[w]),
      .queue_pop     (wq_pop[w]),
      .started       (walker_started[w]),
      .tail_mismatch (walker_mismatch[w])
    );
  end

  for (genvar w = NUM_WALKERS; w < MAX_WALKERS; w++) begin : g_unused
    assign walker_busy[w] = 1'b0;
    assign walker_slot[w] = '0;
    assign wq_valid[w]    = 1'b0;
    assign wq_frame[w]    = '0;
  end

  // STATISTICS
  // Two walkers that miss their tail in one cycle count once.
  assign stats.walk_started  = walker_started != '0;
  assign stats.tail_mismatch = walker_mismatch != '0;

endmodule
