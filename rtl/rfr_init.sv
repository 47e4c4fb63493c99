// Initialization sequence after a core reset.
module rfr_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_busy,
  output logic [7:0] init_index,
  output logic       init_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy  <= 1'b1;
      init_index <= 8'd0;
      init_done  <= 1'b0;
    end else if (init_busy) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
