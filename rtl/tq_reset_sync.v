// Reset synchronizer

module tq_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  reg stage1;
  reg stage2;

  // Assert at once, release after two edges
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test modes so scan controls the reset
  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
