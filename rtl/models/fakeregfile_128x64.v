// Register file model
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  integer    i;

  // start with every word unknown
  initial begin
    for (i = 0; i < 128; i = i + 1) begin
      mem[i] = {64{1'bx}};
    end
  end

  // write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // A read of the word that is written on the same edge returns X, and the
  // output is X after a clock without a read.
  always @(posedge rclk) begin
    if (ren_in && wen_in && (raddr_in == waddr_in)) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
