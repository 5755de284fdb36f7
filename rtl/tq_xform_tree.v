// Carry-save adder tree
module tq_xform_tree #(
  parameter WIDTH = 32,
  parameter ROWS  = 4,
  parameter OUTS  = 2
) (
  input  wire [ROWS*WIDTH-1:0] rows,
  output wire [OUTS*WIDTH-1:0] sums
);

  // count the rows left after each level of full adders
  function integer level_rows;
    input integer level;
    integer count;
    integer i;
    begin
      count = ROWS;
      for (i = 0; i < level; i = i + 1) begin
        if (count > OUTS) begin
          count = 2 * (count / 3) + count % 3;
        end
      end
      level_rows = count;
    end
  endfunction

  function integer tree_levels;
    input integer outs;
    integer level;
    begin
      level = 0;
      while (level_rows(level) > outs) begin
        level = level + 1;
      end
      tree_levels = level;
    end
  endfunction

  localparam LEVELS = tree_levels(OUTS);

  wire [ROWS*WIDTH-1:0] level [0:LEVELS];

  assign level[0] = rows;

  genvar l, i;
  generate
    for (l = 0; l < LEVELS; l = l + 1) begin : g_level
      localparam TRIPLES = level_rows(l) / 3;

      // add each triple into a sum and a carry row
      for (i = 0; i < TRIPLES; i = i + 1) begin : g_add
        wire [WIDTH-1:0] a     = level[l][3*i*WIDTH +: WIDTH];
        wire [WIDTH-1:0] b     = level[l][(3*i+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] c     = level[l][(3*i+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] carry = (a & b) | (a & c) | (b & c);

        assign level[l+1][2*i*WIDTH +: WIDTH]     = a ^ b ^ c;
        assign level[l+1][(2*i+1)*WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
      end

      // pass the remaining rows down
      assign level[l+1][ROWS*WIDTH-1:2*TRIPLES*WIDTH] = {{TRIPLES*WIDTH{1'b0}}, level[l][ROWS*WIDTH-1:3*TRIPLES*WIDTH]};
    end
  endgenerate

  assign sums = level[LEVELS][OUTS*WIDTH-1:0];

endmodule
