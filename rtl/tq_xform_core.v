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

  localparam W          = 2 * LANES;
  localparam THIRD_FOLD = (LANES % 4 == 0);
  localparam ODD_BITS   = IN_BITS + 1;
  localparam HALF_BITS  = IN_BITS + 2;
  localparam LOW_BITS   = IN_BITS + 2 + THIRD_FOLD;
  localparam EVEN_BITS  = 8 * LOW_BITS + 8 * HALF_BITS;
  localparam SUM_BITS   = IN_BITS + 12;
  localparam META_BITS  = 45 + 4 + 5 + 2;
  localparam [4:0] STEP = LANES[4:0];

  genvar line, n, c, d;

  // Slot s pairs with slot 31 - s, and the slots of a DCT line are laid out
  // so that the first two folds pair two samples or two stale slots. The
  // coefficient tables give stale operands a zero weight, and the partial
  // products of a zero weight are zero even for unknown operands.
  wire [1:0] line_size      = line_desc[3:2];
  wire [1:0] line_transform = line_desc[5:4];
  wire       line_dct       = (line_transform != 2'd1) && (line_transform != 2'd2);

  wire [2*EVEN_BITS-1:0]   even_in;
  wire [2*16*ODD_BITS-1:0] odd_in;

  generate
    for (line = 0; line < 2; line = line + 1) begin : g_fold
      wire [16*ODD_BITS-1:0] sums;
      wire [8*HALF_BITS-1:0] sum_sums;

      // fold the gathered pair
      for (n = 0; n < 16; n = n + 1) begin : g_pair
        wire [IN_BITS-1:0]         low_in  = line_data[(32*line+n)*IN_BITS +: IN_BITS];
        wire [IN_BITS-1:0]         high_in = line_data[(32*line+31-n)*IN_BITS +: IN_BITS];
        wire signed [ODD_BITS-1:0] low  = {low_in[IN_BITS-1], low_in};
        wire signed [ODD_BITS-1:0] high = {high_in[IN_BITS-1], high_in};
        assign sums[n*ODD_BITS +: ODD_BITS] = low + (line_dct ? high : {ODD_BITS{1'b0}});
        assign odd_in[(16*line+n)*ODD_BITS +: ODD_BITS] = (line_dct ? low : {ODD_BITS{1'b0}}) - high;
      end

      // fold the sums again for the even columns
      for (n = 0; n < 8; n = n + 1) begin : g_half
        wire [ODD_BITS-1:0]         low_in  = sums[n*ODD_BITS +: ODD_BITS];
        wire [ODD_BITS-1:0]         high_in = sums[(15-n)*ODD_BITS +: ODD_BITS];
        wire signed [HALF_BITS-1:0] low  = {low_in[ODD_BITS-1], low_in};
        wire signed [HALF_BITS-1:0] high = {high_in[ODD_BITS-1], high_in};
        assign sum_sums[n*HALF_BITS +: HALF_BITS] = low + (line_dct ? high : {HALF_BITS{1'b0}});
        assign even_in[line*EVEN_BITS+8*LOW_BITS+n*HALF_BITS +: HALF_BITS] = (line_dct ? low : {HALF_BITS{1'b0}}) - high;
      end

      // At four lanes column 0 only sees multiples of four, so its sums are
      // folded once more. Sum n pairs with N/4 - 1 - n, and a 4-point line
      // has no third fold. Skip keeps its second sample at 7 - n.
      if (THIRD_FOLD) begin : g_quarter
        wire [1:0] pair_size = line_dct ? line_size : 2'd3;

        for (n = 0; n < 4; n = n + 1) begin : g_pair
          wire [HALF_BITS-1:0] low_in   = sum_sums[n*HALF_BITS +: HALF_BITS];
          wire [HALF_BITS-1:0] outer_in = sum_sums[(7-n)*HALF_BITS +: HALF_BITS];
          wire [HALF_BITS-1:0] inner_in = sum_sums[(3-n)*HALF_BITS +: HALF_BITS];
          wire [HALF_BITS-1:0] high_in  = (pair_size == 2'd3 || n >= 2) ? outer_in :
                                          (pair_size == 2'd2 || n == 1) ? inner_in :
                                          (pair_size == 2'd1) ? sum_sums[HALF_BITS +: HALF_BITS] : {HALF_BITS{1'b0}};
          wire signed [LOW_BITS-1:0] low  = {low_in[HALF_BITS-1], low_in};
          wire signed [LOW_BITS-1:0] high = {high_in[HALF_BITS-1], high_in};
          assign even_in[line*EVEN_BITS+n*LOW_BITS +: LOW_BITS]     = low + (line_dct ? high : {LOW_BITS{1'b0}});
          assign even_in[line*EVEN_BITS+(4+n)*LOW_BITS +: LOW_BITS] = (line_dct ? low : {LOW_BITS{1'b0}}) - high;
        end
      end else begin : g_half_only
        assign even_in[line*EVEN_BITS +: 8*LOW_BITS] = sum_sums;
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

  reg [2*EVEN_BITS-1:0]    fold_even;
  reg [2*16*ODD_BITS-1:0]  fold_odd;
  reg [44:0]               fold_desc;
  reg [3:0]                fold_pair;
  reg                      fold_first;
  reg                      fold_last;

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

  reg [META_BITS-1:0] stage0_meta;
  reg [META_BITS-1:0] stage1_meta;
  reg [META_BITS-1:0] stage2_meta;
  reg [META_BITS-1:0] stage3_meta;

  always @(posedge pipe_clk) begin
    stage0_meta <= {issue_desc, issue_pair, issue_k0, issue_first && (issue_k0 == issue_top), issue_last && (issue_k0 == 5'd0)};
    stage1_meta <= stage0_meta;
    stage2_meta <= stage1_meta;
    stage3_meta <= stage2_meta;
  end

  // rounding and shift of each stage
  wire [1:0] stage1_size      = stage1_meta[14:13];
  wire [1:0] stage1_transform = stage1_meta[16:15];
  wire [3:0] stage1_shift     = COLUMN ? ((stage1_transform == 2'd2) ? 4'd6 : {2'b10, stage1_size}) : {2'b00, stage1_size} + 4'd2;
  wire [11:0] round_term = 12'd1 << (stage1_shift - 4'd1);

  wire [1:0] stage3_size      = stage3_meta[14:13];
  wire [1:0] stage3_transform = stage3_meta[16:15];
  wire [3:0] stage3_shift     = COLUMN ? ((stage3_transform == 2'd2) ? 4'd6 : {2'b10, stage3_size}) : {2'b00, stage3_size} + 4'd2;

  wire [W*OUT_BITS-1:0] result;

  generate
    for (c = 0; c < LANES; c = c + 1) begin : g_column
      localparam FOLDS      = (c % 2 == 1) ? 1 : ((THIRD_FOLD && (c % 4 == 0)) ? 3 : 2);
      localparam TERMS      = 32 >> FOLDS;
      localparam GROUPS     = TERMS / 4;
      localparam OP_BITS    = IN_BITS + FOLDS;
      localparam PROD_BITS  = OP_BITS + 7;
      localparam PART_BITS  = OP_BITS + 9;
      localparam [PROD_BITS-1:0] SIGN_FIX = {7'd43, {OP_BITS{1'b0}}};

      // look up the coefficient digits of the issued column
      wire [12*TERMS-1:0] digits;
      reg  [12*TERMS-1:0] stage0_digits;

      tq_xform_coef #(
        .FOLDS  (FOLDS),
        .STEP   (LANES),
        .OFFSET (c)
      ) u_coef (
        .size      (issue_desc[3:2]),
        .transform (issue_desc[5:4]),
        .k0        (issue_k0),
        .digits    (digits)
      );

      always @(posedge pipe_clk) begin
        stage0_digits <= digits;
      end

      for (line = 0; line < 2; line = line + 1) begin : g_lane
        localparam J = LANES * line + c;

        // multiply by the coefficient digits
        reg [TERMS*PROD_BITS-1:0] stage1_prod;

        for (n = 0; n < TERMS; n = n + 1) begin : g_prod
          wire signed [OP_BITS-1:0] operand;
          wire [OP_BITS:0]          wide = {operand[OP_BITS-1], operand};
          wire [4*(OP_BITS+1)-1:0]  rows;
          wire [6:0]                negate = {stage0_digits[12*n+11], 1'b0, stage0_digits[12*n+8], 1'b0,
                                              stage0_digits[12*n+5], 1'b0, stage0_digits[12*n+2]};

          for (d = 0; d < 4; d = d + 1) begin : g_digit
            wire             one     = stage0_digits[12*n+3*d];
            wire             two     = stage0_digits[12*n+3*d+1];
            wire             minus   = stage0_digits[12*n+3*d+2];
            wire [OP_BITS:0] partial = (({OP_BITS+1{one}} & wide) | ({OP_BITS+1{two}} & {wide[OP_BITS-1:0], 1'b0})) ^
                                       {OP_BITS+1{minus}};
            assign rows[d*(OP_BITS+1) +: OP_BITS+1] = {~partial[OP_BITS], partial[OP_BITS-1:0]};
          end

          // Each row carries its sign as an inverted top bit, and SIGN_FIX
          // adds the -2^(OP_BITS + 2d) that this leaves out of the rows.
          wire [PROD_BITS-1:0] prod = {6'd0, rows[0 +: OP_BITS+1]} + {4'd0, rows[OP_BITS+1 +: OP_BITS+1], 2'd0} +
                                      {2'd0, rows[2*(OP_BITS+1) +: OP_BITS+1], 4'd0} +
                                      {rows[3*(OP_BITS+1) +: OP_BITS+1], 6'd0} +
                                      {{PROD_BITS-7{1'b0}}, negate} + SIGN_FIX;

          // Column 0 of two lanes alternates between k = 2 and 0 mod 4,
          // and column 0 of four lanes between 4 and 0 mod 8, so their
          // operands follow that bit of the group base.
          if (FOLDS == 1) begin : g_odd
            assign operand = fold_odd[(16*line+n)*ODD_BITS +: ODD_BITS];
          end else if (FOLDS == 3) begin : g_quarter
            assign operand = stage0_meta[4] ? fold_even[line*EVEN_BITS+(4+n)*LOW_BITS +: LOW_BITS] :
                                              fold_even[line*EVEN_BITS+n*LOW_BITS +: LOW_BITS];
          end else if (THIRD_FOLD) begin : g_upper
            assign operand = fold_even[line*EVEN_BITS+8*LOW_BITS+n*HALF_BITS +: HALF_BITS];
          end else begin : g_half
            assign operand = stage0_meta[3] ? fold_even[line*EVEN_BITS+8*LOW_BITS+n*HALF_BITS +: HALF_BITS] :
                                              fold_even[line*EVEN_BITS+n*LOW_BITS +: LOW_BITS];
          end

          always @(posedge pipe_clk) begin
            stage1_prod[n*PROD_BITS +: PROD_BITS] <= prod;
          end
        end

        // add partial sums of four, with the rounding in the first
        reg [GROUPS*PART_BITS-1:0] stage2_part;

        for (n = 0; n < GROUPS; n = n + 1) begin : g_part
          wire [PROD_BITS-1:0]        raw0 = stage1_prod[(4*n+0)*PROD_BITS +: PROD_BITS];
          wire [PROD_BITS-1:0]        raw1 = stage1_prod[(4*n+1)*PROD_BITS +: PROD_BITS];
          wire [PROD_BITS-1:0]        raw2 = stage1_prod[(4*n+2)*PROD_BITS +: PROD_BITS];
          wire [PROD_BITS-1:0]        raw3 = stage1_prod[(4*n+3)*PROD_BITS +: PROD_BITS];
          wire signed [PART_BITS-1:0] p0 = {{2{raw0[PROD_BITS-1]}}, raw0};
          wire signed [PART_BITS-1:0] p1 = {{2{raw1[PROD_BITS-1]}}, raw1};
          wire signed [PART_BITS-1:0] p2 = {{2{raw2[PROD_BITS-1]}}, raw2};
          wire signed [PART_BITS-1:0] p3 = {{2{raw3[PROD_BITS-1]}}, raw3};
          wire signed [PART_BITS-1:0] rounding = (n == 0) ? {{PART_BITS-12{1'b0}}, round_term} : {PART_BITS{1'b0}};
          wire signed [PART_BITS-1:0] part = p0 + p1 + p2 + p3 + rounding;
          always @(posedge pipe_clk) begin
            stage2_part[n*PART_BITS +: PART_BITS] <= part;
          end
        end

        // add the lane sums
        reg  [SUM_BITS-1:0]        stage3_sum;
        wire [GROUPS*SUM_BITS-1:0] wide_part;

        for (n = 0; n < GROUPS; n = n + 1) begin : g_wide
          wire [PART_BITS-1:0] raw = stage2_part[n*PART_BITS +: PART_BITS];
          assign wide_part[n*SUM_BITS +: SUM_BITS] = {{SUM_BITS-PART_BITS{raw[PART_BITS-1]}}, raw};
        end

        if (GROUPS == 4) begin : g_sum4
          always @(posedge pipe_clk) begin
            stage3_sum <= wide_part[0 +: SUM_BITS] + wide_part[SUM_BITS +: SUM_BITS] +
                          wide_part[2*SUM_BITS +: SUM_BITS] + wide_part[3*SUM_BITS +: SUM_BITS];
          end
        end else if (GROUPS == 2) begin : g_sum2
          always @(posedge pipe_clk) begin
            stage3_sum <= wide_part[0 +: SUM_BITS] + wide_part[SUM_BITS +: SUM_BITS];
          end
        end else begin : g_sum1
          always @(posedge pipe_clk) begin
            stage3_sum <= wide_part;
          end
        end

        // scale and saturate
        wire signed [SUM_BITS-1:0] scaled      = $signed(stage3_sum) >>> stage3_shift;
        wire                       upper_ones  = &scaled[SUM_BITS-1:OUT_BITS-1];
        wire                       upper_zeros = ~|scaled[SUM_BITS-1:OUT_BITS-1];
        assign result[J*OUT_BITS +: OUT_BITS] = (upper_ones || upper_zeros) ? scaled[OUT_BITS-1:0] :
                                                {scaled[SUM_BITS-1], {OUT_BITS-1{~scaled[SUM_BITS-1]}}};
      end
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
