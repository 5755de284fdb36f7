// Transform lanes
module tq_xform_core #(
  parameter LANES    = 4,
  parameter IN_BITS  = 18,
  parameter OUT_BITS = 24,
  parameter COLUMN   = 0
) (
  input  wire                        clk,
  input  wire                        gclk,
  input  wire                        reset,
  input  wire                        scan_en,
  input  wire                        line_valid,
  output wire                        line_take,
  input  wire [64*IN_BITS-1:0]       line_data,
  input  wire [3:0]                  line_pair,
  input  wire                        line_first,
  input  wire                        line_last,
  input  wire [44:0]                 line_desc,
  output wire                        busy,
  output wire                        out_valid,
  input  wire                        out_ready,
  output wire [2*LANES*OUT_BITS-1:0] out_data,
  output wire [3:0]                  out_pair,
  output wire [4:0]                  out_col,
  output wire                        out_first,
  output wire                        out_last,
  output wire [44:0]                 out_desc
);

  localparam W         = 2 * LANES;
  localparam OP_BITS   = IN_BITS + 1;
  localparam PROD_BITS = IN_BITS + 8;
  localparam PART_BITS = IN_BITS + 10;
  localparam SUM_BITS  = IN_BITS + 12;
  localparam META_BITS = 45 + 4 + 5 + 2;
  localparam [4:0] STEP = LANES[4:0];

  genvar line, n, j, g;

  // fold the gathered pair
  wire [1:0] line_size      = line_desc[3:2];
  wire [1:0] line_transform = line_desc[5:4];
  wire       line_dct       = (line_transform != 2'd1) && (line_transform != 2'd2);
  wire [5:0] line_limit     = (line_transform == 2'd1) ? 6'd4 : (6'd2 << line_size);

  wire [2*16*OP_BITS-1:0] even_in;
  wire [2*16*OP_BITS-1:0] odd_in;

  generate
    for (line = 0; line < 2; line = line + 1) begin : g_bfly_line
      for (n = 0; n < 16; n = n + 1) begin : g_bfly
        wire [IN_BITS-1:0]        low_in  = line_data[(32*line+n)*IN_BITS +: IN_BITS];
        wire [IN_BITS-1:0]        high_in = line_data[(32*line+31-n)*IN_BITS +: IN_BITS];
        wire signed [OP_BITS-1:0] low  = {low_in[IN_BITS-1], low_in};
        wire signed [OP_BITS-1:0] high = {high_in[IN_BITS-1], high_in};
        wire signed [OP_BITS-1:0] sum  = low + (line_dct ? high : {OP_BITS{1'b0}});
        wire signed [OP_BITS-1:0] diff = (line_dct ? low : {OP_BITS{1'b0}}) - high;
        wire                      used = (n < line_limit);
        assign even_in[(16*line+n)*OP_BITS +: OP_BITS] = used ? sum : {OP_BITS{1'b0}};
        assign odd_in[(16*line+n)*OP_BITS +: OP_BITS]  = used ? diff : {OP_BITS{1'b0}};
      end
    end
  endgenerate

  // issue one column group per cycle
  reg        advance;
  reg        more_groups;
  reg [4:0]  next_k0;
  reg        stage0_valid;
  reg        stage1_valid;
  reg        stage2_valid;
  reg        stage3_valid;

  reg [2*16*OP_BITS-1:0] fold_even;
  reg [2*16*OP_BITS-1:0] fold_odd;
  reg [44:0]             fold_desc;
  reg [3:0]              fold_pair;
  reg                    fold_first;
  reg                    fold_last;

  wire       take     = advance && line_valid && !more_groups;
  wire       issue    = advance && (more_groups || line_valid);
  wire [4:0] issue_k0 = more_groups ? next_k0 : ((5'd4 << line_size) - STEP);

  wire [44:0] issue_desc  = more_groups ? fold_desc : line_desc;
  wire [3:0]  issue_pair  = more_groups ? fold_pair : line_pair;
  wire        issue_first = more_groups ? fold_first : line_first;
  wire        issue_last  = more_groups ? fold_last : line_last;
  wire [4:0]  issue_top   = (5'd4 << issue_desc[3:2]) - STEP;

  assign line_take = take;

  always @(posedge clk) begin
    if (reset) begin
      more_groups <= 1'b0;
      next_k0     <= 5'd0;
    end else if (issue) begin
      more_groups <= (issue_k0 != 5'd0);
      next_k0     <= issue_k0 - STEP;
    end
  end

  // load the butterfly registers with the first issue of a pair
  always @(posedge gclk) begin
    if (take) begin
      fold_even  <= even_in;
      fold_odd   <= odd_in;
      fold_desc  <= line_desc;
      fold_pair  <= line_pair;
      fold_first <= line_first;
      fold_last  <= line_last;
    end
  end

  // stop the pipeline clock on a stall, so its registers need no enables
  wire pipe_enable = reset || (advance && (more_groups || line_valid || stage0_valid || stage1_valid || stage2_valid));
  wire pipe_clk;

  tq_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage0_valid <= issue;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // look up the coefficients of the issued columns
  reg [LANES*128-1:0] stage0_coef;
  reg [META_BITS-1:0] stage0_meta;
  reg [META_BITS-1:0] stage1_meta;
  reg [META_BITS-1:0] stage2_meta;
  reg [META_BITS-1:0] stage3_meta;

  generate
    for (j = 0; j < LANES; j = j + 1) begin : g_coef
      localparam [4:0] OFFSET = j;
      wire [4:0]   k = issue_k0 + OFFSET;
      wire [127:0] coef;

      tq_xform_coef u_coef (
        .size      (issue_desc[3:2]),
        .transform (issue_desc[5:4]),
        .k         (k),
        .coef      (coef)
      );

      always @(posedge pipe_clk) begin
        stage0_coef[128*j +: 128] <= coef;
      end
    end
  endgenerate

  always @(posedge pipe_clk) begin
    stage0_meta <= {issue_desc, issue_pair, issue_k0, issue_first && (issue_k0 == issue_top), issue_last && (issue_k0 == 5'd0)};
    stage1_meta <= stage0_meta;
    stage2_meta <= stage1_meta;
    stage3_meta <= stage2_meta;
  end

  // multiply, even columns taking the sums and odd columns the differences
  reg [W*16*PROD_BITS-1:0] stage1_prod;

  generate
    for (j = 0; j < W; j = j + 1) begin : g_prod_lane
      for (n = 0; n < 16; n = n + 1) begin : g_prod
        localparam L = j / LANES;
        localparam C = j % LANES;
        wire signed [OP_BITS-1:0]   operand = (C % 2 == 0) ? fold_even[(16*L+n)*OP_BITS +: OP_BITS] :
                                                             fold_odd[(16*L+n)*OP_BITS +: OP_BITS];
        wire signed [7:0]           factor  = stage0_coef[128*C+8*n +: 8];
        wire signed [PROD_BITS-1:0] prod    = operand * factor;
        always @(posedge pipe_clk) begin
          stage1_prod[(16*j+n)*PROD_BITS +: PROD_BITS] <= prod;
        end
      end
    end
  endgenerate

  // add four partial sums per lane, with the rounding in the first
  wire [1:0] stage1_size      = stage1_meta[14:13];
  wire [1:0] stage1_transform = stage1_meta[16:15];
  wire [3:0] stage1_shift     = COLUMN ? ((stage1_transform == 2'd2) ? 4'd6 : {2'b10, stage1_size}) : {2'b00, stage1_size} + 4'd2;
  wire signed [PART_BITS-1:0] round_term = $signed({{PART_BITS-1{1'b0}}, 1'b1} << (stage1_shift - 4'd1));

  reg [W*4*PART_BITS-1:0] stage2_part;

  generate
    for (j = 0; j < W; j = j + 1) begin : g_part_lane
      for (g = 0; g < 4; g = g + 1) begin : g_part
        wire [PROD_BITS-1:0]        raw0 = stage1_prod[(16*j+4*g+0)*PROD_BITS +: PROD_BITS];
        wire [PROD_BITS-1:0]        raw1 = stage1_prod[(16*j+4*g+1)*PROD_BITS +: PROD_BITS];
        wire [PROD_BITS-1:0]        raw2 = stage1_prod[(16*j+4*g+2)*PROD_BITS +: PROD_BITS];
        wire [PROD_BITS-1:0]        raw3 = stage1_prod[(16*j+4*g+3)*PROD_BITS +: PROD_BITS];
        wire signed [PART_BITS-1:0] p0 = {{2{raw0[PROD_BITS-1]}}, raw0};
        wire signed [PART_BITS-1:0] p1 = {{2{raw1[PROD_BITS-1]}}, raw1};
        wire signed [PART_BITS-1:0] p2 = {{2{raw2[PROD_BITS-1]}}, raw2};
        wire signed [PART_BITS-1:0] p3 = {{2{raw3[PROD_BITS-1]}}, raw3};
        wire signed [PART_BITS-1:0] rounding = (g == 0) ? round_term : {PART_BITS{1'b0}};
        wire signed [PART_BITS-1:0] part = p0 + p1 + p2 + p3 + rounding;
        always @(posedge pipe_clk) begin
          stage2_part[(4*j+g)*PART_BITS +: PART_BITS] <= part;
        end
      end
    end
  endgenerate

  // add the lane sums
  reg [W*SUM_BITS-1:0] stage3_sum;

  generate
    for (j = 0; j < W; j = j + 1) begin : g_sum
      wire [PART_BITS-1:0]        raw0 = stage2_part[(4*j+0)*PART_BITS +: PART_BITS];
      wire [PART_BITS-1:0]        raw1 = stage2_part[(4*j+1)*PART_BITS +: PART_BITS];
      wire [PART_BITS-1:0]        raw2 = stage2_part[(4*j+2)*PART_BITS +: PART_BITS];
      wire [PART_BITS-1:0]        raw3 = stage2_part[(4*j+3)*PART_BITS +: PART_BITS];
      wire signed [SUM_BITS-1:0]  q0  = {{2{raw0[PART_BITS-1]}}, raw0};
      wire signed [SUM_BITS-1:0]  q1  = {{2{raw1[PART_BITS-1]}}, raw1};
      wire signed [SUM_BITS-1:0]  q2  = {{2{raw2[PART_BITS-1]}}, raw2};
      wire signed [SUM_BITS-1:0]  q3  = {{2{raw3[PART_BITS-1]}}, raw3};
      wire signed [SUM_BITS-1:0]  sum = q0 + q1 + q2 + q3;
      always @(posedge pipe_clk) begin
        stage3_sum[j*SUM_BITS +: SUM_BITS] <= sum;
      end
    end
  endgenerate

  // scale and saturate
  wire [1:0] stage3_size      = stage3_meta[14:13];
  wire [1:0] stage3_transform = stage3_meta[16:15];
  wire [3:0] stage3_shift     = COLUMN ? ((stage3_transform == 2'd2) ? 4'd6 : {2'b10, stage3_size}) : {2'b00, stage3_size} + 4'd2;

  wire [W*OUT_BITS-1:0] result;

  generate
    for (j = 0; j < W; j = j + 1) begin : g_clip
      wire signed [SUM_BITS-1:0] scaled = $signed(stage3_sum[j*SUM_BITS +: SUM_BITS]) >>> stage3_shift;
      wire                       upper_ones  = &scaled[SUM_BITS-1:OUT_BITS-1];
      wire                       upper_zeros = ~|scaled[SUM_BITS-1:OUT_BITS-1];
      assign result[j*OUT_BITS +: OUT_BITS] = (upper_ones || upper_zeros) ? scaled[OUT_BITS-1:0] :
                                              {scaled[SUM_BITS-1], {OUT_BITS-1{~scaled[SUM_BITS-1]}}};
    end
  endgenerate

  // Buffer the output in a register and one skid entry. The stall is
  // registered, so the skid entry takes the result that is still pushed in the
  // cycle in which the output fills.
  reg                   head_valid;
  reg                   skid_valid;
  reg [W*OUT_BITS-1:0]  head_data;
  reg [W*OUT_BITS-1:0]  skid_data;
  reg [META_BITS-1:0]   head_meta;
  reg [META_BITS-1:0]   skid_meta;

  wire push           = advance && stage3_valid;
  wire pop            = head_valid && out_ready;
  wire head_from_new  = push && (!head_valid || (pop && !skid_valid));
  wire head_from_skid = pop && skid_valid;
  wire skid_load      = push && head_valid && (!pop || skid_valid);
  wire head_next      = head_valid ? (!pop || skid_valid || push) : push;
  wire skid_next      = skid_load || (skid_valid && !pop);

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      advance    <= 1'b1;
    end else begin
      head_valid <= head_next;
      skid_valid <= skid_next;
      advance    <= !(head_next && skid_next);
    end
  end

  always @(posedge gclk) begin
    if (head_from_skid) begin
      head_data <= skid_data;
      head_meta <= skid_meta;
    end else if (head_from_new) begin
      head_data <= result;
      head_meta <= stage3_meta;
    end
    if (skid_load) begin
      skid_data <= result;
      skid_meta <= stage3_meta;
    end
  end

  assign busy      = line_valid || stage3_valid || skid_valid;
  assign out_valid = head_valid;
  assign out_data  = head_data;
  assign out_desc  = head_meta[55:11];
  assign out_pair  = head_meta[10:7];
  assign out_col   = head_meta[6:2];
  assign out_first = head_meta[1];
  assign out_last  = head_meta[0];

endmodule
