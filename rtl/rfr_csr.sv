// Control and status registers behind the APB port.
module rfr_csr
  import rfr_pkg::*;
#(
  parameter int NUM_WALKERS = 7
) (
  input  logic                   pclk,
  input  logic                   prst_n,
  input  logic                   clk,
  input  logic                   rst_n,

  // APB
  input  logic                   apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   apb_penable,  // the phase follows from apb_psel and apb_pready
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,    // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // CORE
  input  logic                   core_ready,
  output logic [MAX_WALKERS-1:0] walker_enable,
  output logic                   stab_cmd_valid,
  output stab_cmd_t              stab_cmd,
  input  logic                   stab_cmd_ready,
  input  logic                   stab_rsp_valid,
  input  stab_row_t              stab_rsp,
  input  ctrl_stats_t            ctrl_stats,
  input  walk_stats_t            walk_stats,
  input  frame_stats_t           frame_stats
);

  // REGISTER MAP (word index)
  localparam logic [9:0] REG_ID              = 10'h000;
  localparam logic [9:0] REG_STATUS          = 10'h001;
  localparam logic [9:0] REG_WALKER_ENABLE   = 10'h002;
  localparam logic [9:0] REG_NUM_WALKERS     = 10'h003;
  localparam logic [9:0] REG_COUNTER_FIRST   = 10'h004;
  localparam logic [9:0] REG_COUNTER_LAST    = 10'h00F;
  localparam logic [9:0] REG_STAB_CMD        = 10'h010;
  localparam logic [9:0] REG_STAB_DATA_FIRST = 10'h011;
  localparam logic [9:0] REG_STAB_DATA_LAST  = 10'h014;

  localparam logic [31:0] ID_VALUE     = 32'h5246_5231;
  localparam int          NUM_COUNTERS = 12;
  localparam logic [MAX_WALKERS-1:0] WALKER_ENABLE_RESET = MAX_WALKERS'((1 << NUM_WALKERS) - 1);

  // CROSSING SIGNALS
  logic        request;          // pclk
  logic        acknowledge;      // clk
  logic        request_synced;   // clk
  logic        acknowledge_synced;
  logic        core_ready_synced;
  logic [4:0]  hold_index;       // pclk, stable while request is high
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;       // clk, stable while acknowledge is high

  // Neither synchronizer into pclk takes the APB reset, so both still show
  // the core's true state when an APB reset alone ends.
  rfr_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  rfr_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_synced)
  );

  rfr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // ADDRESS DECODE
  logic [9:0]  word;
  logic        is_local;
  logic        is_core;
  logic        is_read_only;
  logic        access_error;
  logic [31:0] local_rdata;

  assign word = apb_paddr[11:2];

  always_comb begin
    is_local     = 1'b0;
    is_core      = 1'b0;
    is_read_only = 1'b0;
    local_rdata  = '0;

    if (word == REG_ID) begin
      is_local     = 1'b1;
      is_read_only = 1'b1;
      local_rdata  = ID_VALUE;
    end else if (word == REG_STATUS) begin
      is_local     = 1'b1;
      is_read_only = 1'b1;
      local_rdata  = {31'd0, core_ready_synced};
    end else if (word == REG_NUM_WALKERS) begin
      is_local     = 1'b1;
      is_read_only = 1'b1;
      local_rdata  = 32'(NUM_WALKERS);
    end else if (word == REG_WALKER_ENABLE) begin
      is_core = 1'b1;
    end else if (word >= REG_COUNTER_FIRST && word <= REG_COUNTER_LAST) begin
      is_core      = 1'b1;
      is_read_only = 1'b1;
    end else if (word >= REG_STAB_CMD && word <= REG_STAB_DATA_LAST) begin
      is_core = 1'b1;
    end
  end

  assign access_error = !(is_local || is_core) || (apb_pwrite && is_read_only) || (is_core && !core_ready_synced);

  // APB SIDE
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_LAUNCH,
    APB_WAIT
  } apb_state_t;

  apb_state_t apb_state;
  logic       done;
  logic       start;

  // A transfer is normally taken up in its setup phase. One whose setup phase
  // fell inside an APB reset is taken up in its access phase instead.
  assign start = apb_psel && !done && apb_state == APB_IDLE;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      done        <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      done        <= 1'b0;
      apb_pslverr <= 1'b0;

      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            if (access_error || is_local) begin
              done        <= 1'b1;
              apb_pslverr <= access_error;
              apb_prdata  <= (access_error || apb_pwrite) ? '0 : local_rdata;
            end else begin
              apb_state <= APB_LAUNCH;
            end
          end
        end

        // Held data is loaded one cycle ahead of the request edge.
        APB_LAUNCH: begin
          if (!core_ready_synced) begin
            apb_state   <= APB_IDLE;
            done        <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (!acknowledge_synced) begin
            apb_state <= APB_WAIT;
            request   <= 1'b1;
          end
        end

        APB_WAIT: begin
          if (acknowledge_synced) begin
            apb_state  <= APB_IDLE;
            request    <= 1'b0;
            done       <= 1'b1;
            apb_prdata <= hold_write ? '0 : core_rdata;
          end else if (!core_ready_synced) begin
            apb_state   <= APB_IDLE;
            request     <= 1'b0;
            done        <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end
        end

        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // The reset masks apb_pready because the register decided its value one
  // cycle before the reset arrived. A transfer cut off this way is taken up
  // again after the reset, which is harmless since every write is idempotent.
  assign apb_pready = done & prst_n;

  always_ff @(posedge pclk) begin
    if (start && is_core && !access_error) begin
      hold_index <= word[4:0];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // STATISTICS
  // The pulses come from every group, so they are registered before the adders.
  logic [NUM_COUNTERS-1:0]       stats;
  logic [NUM_COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats <= '0;
    end else begin
      stats[0]  <= ctrl_stats.loss_accepted;
      stats[1]  <= ctrl_stats.ack_accepted;
      stats[2]  <= ctrl_stats.event_stale;
      stats[3]  <= ctrl_stats.packet_recorded;
      stats[4]  <= ctrl_stats.list_reclaimed;
      stats[5]  <= walk_stats.walk_started;
      stats[6]  <= walk_stats.tail_mismatch;
      stats[7]  <= frame_stats.frame_requeued;
      stats[8]  <= frame_stats.frame_dropped;
      stats[9]  <= frame_stats.frame_clipped;
      stats[10] <= frame_stats.frame_killed;
      stats[11] <= frame_stats.side_table_full;
    end
  end

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (stats[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // CORE SIDE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_COMMAND,
    CORE_RESPONSE,
    CORE_DONE
  } core_state_t;

  core_state_t                  core_state;
  logic [MAX_WALKERS-1:0]       walker_enable_q;
  logic [31:0]                  stab_cmd_word;
  logic [3:0][31:0]             stab_data;
  logic                         act;
  logic                         abandoned;
  logic [31:0]                  core_read_value;

  // A request is served once, and acknowledge stays high until the request
  // falls, so a request that is still high after the access is not served again.
  assign act = core_state == CORE_IDLE && request_synced && core_ready;

  always_comb begin
    core_read_value = '0;
    if (hold_index == REG_WALKER_ENABLE[4:0]) begin
      core_read_value = 32'(walker_enable_q);
    end else if (hold_index >= REG_COUNTER_FIRST[4:0] && hold_index <= REG_COUNTER_LAST[4:0]) begin
      core_read_value = counter[hold_index - REG_COUNTER_FIRST[4:0]];
    end else if (hold_index == REG_STAB_CMD[4:0]) begin
      core_read_value = stab_cmd_word;
    end else if (hold_index >= REG_STAB_DATA_FIRST[4:0] && hold_index <= REG_STAB_DATA_LAST[4:0]) begin
      core_read_value = stab_data[2'(hold_index - REG_STAB_DATA_FIRST[4:0])];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state      <= CORE_IDLE;
      acknowledge     <= 1'b0;
      abandoned       <= 1'b0;
      walker_enable_q <= WALKER_ENABLE_RESET;
      stab_cmd_word   <= '0;
      stab_data       <= '0;
      stab_cmd_valid  <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (act) begin
            core_state <= CORE_DONE;
            if (hold_write) begin
              if (hold_index == REG_WALKER_ENABLE[4:0]) begin
                walker_enable_q <= hold_wdata[MAX_WALKERS-1:0] & WALKER_ENABLE_RESET;
              end
              if (hold_index == REG_STAB_CMD[4:0]) begin
                stab_cmd_word <= hold_wdata;
                if (hold_wdata[1:0] != 2'd0) begin
                  core_state     <= CORE_COMMAND;
                  stab_cmd_valid <= 1'b1;
                end
              end
              if (hold_index >= REG_STAB_DATA_FIRST[4:0] && hold_index <= REG_STAB_DATA_LAST[4:0]) begin
                stab_data[2'(hold_index - REG_STAB_DATA_FIRST[4:0])] <= hold_wdata;
              end
            end
          end
        end

        // The response may come on the acceptance edge or any later one.
        CORE_COMMAND: begin
          if (!request_synced) begin
            abandoned <= 1'b1;
          end
          if (stab_cmd_ready) begin
            stab_cmd_valid <= 1'b0;
            core_state     <= CORE_RESPONSE;
          end
          if (stab_cmd_ready && stab_rsp_valid) begin
            core_state <= CORE_DONE;
            if (stab_cmd.op == STAB_CMD_READ) begin
              stab_data <= stab_rsp;
            end
          end
        end

        CORE_RESPONSE: begin
          if (!request_synced) begin
            abandoned <= 1'b1;
          end
          if (stab_rsp_valid) begin
            core_state <= CORE_DONE;
            if (stab_cmd.op == STAB_CMD_READ) begin
              stab_data <= stab_rsp;
            end
          end
        end

        // A request that fell while its command ran was abandoned by an APB
        // reset. It gets no acknowledge, because the request now high may
        // already be the next access.
        CORE_DONE: begin
          if (abandoned || (!acknowledge && !request_synced)) begin
            abandoned  <= 1'b0;
            core_state <= CORE_IDLE;
          end else if (acknowledge && !request_synced) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end else begin
            acknowledge <= 1'b1;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Read data is taken on the serving edge and stays until the next request.
  always_ff @(posedge clk) begin
    if (act) begin
      core_rdata <= core_read_value;
    end
  end

  assign walker_enable   = walker_enable_q;
  assign stab_cmd.op     = stab_cmd_op_t'(stab_cmd_word[1:0]);
  assign stab_cmd.handle = stab_cmd_word[24:16];
  assign stab_cmd.wdata  = stab_data;

endmodule
