// Reset pipe
module tq_reset_pipe #(
  parameter STAGES = 4
) (
  input  wire clk,
  input  wire rst_sync_n,
  output wire reset
);

  reg [STAGES-1:0] stage;

  // shift the reset request toward the unit
  always @(posedge clk) begin
    stage <= {stage[STAGES-2:0], ~rst_sync_n};
  end

  assign reset = stage[STAGES-1];

endmodule
