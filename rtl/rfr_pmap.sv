// Packet map macros and the slot state flops.
module rfr_pmap
  import rfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_busy,
  input  logic [7:0]  init_index,

  // PACKET MAP ACCESS
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [9:0]  acc_slot,
  input  pmap_entry_t acc_wdata,
  output pmap_entry_t rd_entry,   // valid the cycle after a read

  // DECISION STAGE
  input  logic [9:0]  look_slot,
  output slot_state_t look_state,
  input  logic [9:0]  st_slot,
  input  logic        st_we,
  input  slot_state_t st_wstate,
  input  logic        ret_valid,   // RECLAIM to FREE
  input  logic [9:0]  ret_slot,

  // SEND CHECK
  input  logic [9:0]  chk_slot,
  output slot_state_t chk_state
);

  // SLOT STATES
  // Retire and decision writes never address one slot in the same cycle (see rfr_events).
  slot_state_t slot_state [NUM_SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
    end else begin
      if (ret_valid) begin
        slot_state[ret_slot] <= SLOT_FREE;
      end
      if (st_we) begin
        slot_state[st_slot] <= st_wstate;
      end
    end
  end

  // The send check sees a retire in its own cycle, so a held beat starts one cycle sooner
  assign look_state = slot_state[look_slot];
  assign chk_state  = (ret_valid & (ret_slot == chk_slot)) ? SLOT_FREE : slot_state[chk_slot];

  // MACROS
  logic [3:0][31:0] macro_rdata;
  logic [1:0]       read_macro;

  for (genvar m = 0; m < 4; m++) begin : g_pmap
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;

    assign ce    = init_busy | (acc_valid & (acc_slot[1:0] == m[1:0]));
    assign we    = init_busy | acc_write;
    assign addr  = init_busy ? init_index : acc_slot[9:2];
    assign wdata = init_busy ? 32'd0 : acc_wdata;

    rfr_sram_256x32 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (macro_rdata[m])
    );
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro <= 2'd0;
    end else if (acc_valid & ~acc_write) begin
      read_macro <= acc_slot[1:0];
    end
  end

  assign rd_entry = macro_rdata[read_macro];

endmodule
