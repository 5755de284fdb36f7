// Simulation model of fakeram7_64x256

module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];

  integer index;

  // Start with every word unknown
  initial begin
    for (index = 0; index < 64; index = index + 1)
      mem[index] = {256{1'bx}};
    rd_out = {256{1'bx}};
  end

  // Write whole words, read one cycle later
  // A write cycle also reads the addressed word, which is undefined while it is written, so the output goes to X.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end else if (we_in === 1'b0) begin
        rd_out <= mem[addr_in];
      end else begin
        mem[addr_in] <= {256{1'bx}};
        rd_out <= {256{1'bx}};
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
