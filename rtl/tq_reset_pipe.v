// Reset pipe
module tq_reset_pipe #(
  parameter STAGES = 4
) (
  input  wire clk,
  input  wire rst_sync_n,
  output wire reset,
  output wire port_reset
);

  reg [STAGES-1:0] stage;

  // shift the reset request toward the unit
  always @(posedge clk) begin
    stage <= {stage[STAGES-2:0], ~rst_sync_n};
  end

  assign reset = stage[STAGES-1];

  // Clear port handshakes one edge ahead of the unit
  // A port register cleared with the unit still holds the value set one edge earlier, and the transfer at the
  // unit's first edge in reset would be lost. It is released together with the unit.
  assign port_reset = stage[STAGES-1] | stage[STAGES-2];

endmodule
