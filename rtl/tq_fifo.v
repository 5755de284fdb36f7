// Register FIFO
module tq_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter PTR_W = 2
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head,
  output wire             empty,
  output wire             full
);

  localparam [31:0] FINAL = DEPTH - 1;
  localparam [31:0] TOTAL = DEPTH;
  localparam [PTR_W-1:0] LAST = FINAL[PTR_W-1:0];
  localparam [PTR_W:0] LIMIT = TOTAL[PTR_W:0];

  reg [WIDTH-1:0] entry [0:DEPTH-1];
  reg [PTR_W-1:0] write_ptr;
  reg [PTR_W-1:0] read_ptr;
  reg [PTR_W:0]   count;

  // advance pointers and count
  always @(posedge clk) begin
    if (reset) begin
      write_ptr <= {PTR_W{1'b0}};
      read_ptr <= {PTR_W{1'b0}};
      count <= {(PTR_W+1){1'b0}};
    end else begin
      if (push) write_ptr <= (write_ptr == LAST) ? {PTR_W{1'b0}} : write_ptr + 1'b1;
      if (pop) read_ptr <= (read_ptr == LAST) ? {PTR_W{1'b0}} : read_ptr + 1'b1;
      if (push && !pop) count <= count + 1'b1;
      if (pop && !push) count <= count - 1'b1;
    end
  end

  // store entries
  always @(posedge clk) begin
    if (push) entry[write_ptr] <= push_data;
  end

  assign head = entry[read_ptr];
  assign empty = (count == 0);
  assign full = (count == LIMIT);

endmodule
