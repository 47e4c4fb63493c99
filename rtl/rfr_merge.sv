// Round-robin merge of the walker queues into the frame pipeline.
module rfr_merge
  import rfr_pkg::*;
#(
  parameter int NUM_WALKERS = 7
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [MAX_WALKERS-1:0]        wq_valid,
  input  walk_frame_t [MAX_WALKERS-1:0] wq_frame,
  output logic [MAX_WALKERS-1:0]        wq_pop,

  input  kill_t                         kill,
  input  logic                          credit,
  input  logic                          init_busy,
  input  logic                          hold,      // stream table command waits to issue

  output logic                          m_valid,
  output walk_frame_t                   m_frame,
  output logic                          m_lookup   // frame needs a stream table row
);

  // ELIGIBLE HEADS
  // A head that matches the kill broadcast is left for its walker queue to remove.
  logic [MAX_WALKERS-1:0] eligible;

  always_comb begin
    eligible = '0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      eligible[w] = wq_valid[w]
                  && !(kill.valid && wq_frame[w].slot == kill.slot && wq_frame[w].gen == kill.gen);
    end
  end

  // ROUND ROBIN
  logic [2:0] last_grant;
  logic [2:0] pick;
  logic       found;
  logic       pop;

  always_comb begin
    found = 1'b0;
    pick  = last_grant;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (!found && eligible[w] && w > int'(last_grant)) begin
        found = 1'b1;
        pick  = 3'(w);
      end
    end
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (!found && eligible[w] && w <= int'(last_grant)) begin
        found = 1'b1;
        pick  = 3'(w);
      end
    end
  end

  assign pop = found && credit && !init_busy && !hold;

  always_comb begin
    wq_pop = '0;
    wq_pop[pick] = pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'(NUM_WALKERS - 1);
      m_valid    <= 1'b0;
    end else begin
      m_valid <= pop;
      if (pop) begin
        last_grant <= pick;
      end
    end
  end

  // MERGE REGISTER
  logic gclk_frame;

  rfr_clock_gate u_frame_gate (
    .clk     (clk),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (gclk_frame)
  );

  always_ff @(posedge gclk_frame) begin
    m_frame <= wq_frame[pick];
  end

  // LOOKUP TYPES
  assign m_lookup = m_valid
                 && (m_frame.desc.ftype[7:3] == TYPE_STREAM[7:3]
                  || m_frame.desc.ftype == TYPE_MAX_DATA
                  || m_frame.desc.ftype == TYPE_MAX_STREAM_DATA);

endmodule
