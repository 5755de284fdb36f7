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
  input  wire [7:0]                  line_dct,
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

  localparam W           = 2 * LANES;
  localparam THIRD_FOLD  = (LANES % 4 == 0);
  localparam FOLD_STAGES = 1 + THIRD_FOLD;
  localparam ODD_BITS    = IN_BITS + 1;
  localparam HALF_BITS   = IN_BITS + 2;
  localparam LOW_BITS    = IN_BITS + 2 + THIRD_FOLD;
  localparam SUM_BITS    = IN_BITS + 12;
  localparam META_BITS   = 45 + 4 + 5 + 2;
  localparam [4:0] STEP = LANES[4:0];

  genvar line, n, c, d;

  // issue one column group per cycle
  reg        advance;
  reg        more_groups;
  reg [4:0]  next_k0;
  reg        stage0_valid;
  reg        stage1_valid;
  reg        stage2_valid;
  reg        stage3_valid;

  reg [44:0] fold_desc;
  reg [3:0]  fold_pair;
  reg        fold_first;
  reg        fold_last;

  wire [1:0] line_size = line_desc[3:2];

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

  // keep the line marks for the later groups
  always @(posedge gclk) begin
    if (take) begin
      fold_desc  <= line_desc;
      fold_pair  <= line_pair;
      fold_first <= line_first;
      fold_last  <= line_last;
    end
  end

  // Each fold stage holds one adder, so the butterfly registers are filled
  // one cycle after the take at two lanes and two cycles after it at four.
  // The fold stages run on the pipeline clock and the issued groups wait as
  // many stages before the multipliers, so a stall holds both in step.
  wire pipe_clk;

  wire [2*8*LOW_BITS-1:0]  fold_low;
  wire [2*8*HALF_BITS-1:0] fold_high;
  wire [2*16*ODD_BITS-1:0] fold_odd;

  reg  [FOLD_STAGES*META_BITS-1:0] wait_meta;
  wire [META_BITS-1:0]             ready_meta = wait_meta[(FOLD_STAGES-1)*META_BITS +: META_BITS];

  // Slot s pairs with slot 31 - s, and the slots of a DCT line are laid out
  // so that the first two folds pair two samples or two stale slots. The
  // coefficient tables give stale operands a zero weight, and the partial
  // products of a zero weight are zero even for unknown operands. The
  // transform type only selects behind each adder, so its fanout runs in
  // parallel with the carry. Skip and DST therefore pass the high sample
  // of a difference without its sign.
  generate
    for (line = 0; line < 2; line = line + 1) begin : g_fold
      reg [16*ODD_BITS-1:0] first_sum;
      reg [16*ODD_BITS-1:0] first_diff;
      reg [1:0]             first_dct;
      reg [1:0]             first_size;

      // fold the gathered pair
      for (n = 0; n < 16; n = n + 1) begin : g_pair
        wire                       dct     = line_dct[4*line+n/4];
        wire [IN_BITS-1:0]         low_in  = line_data[(32*line+n)*IN_BITS +: IN_BITS];
        wire [IN_BITS-1:0]         high_in = line_data[(32*line+31-n)*IN_BITS +: IN_BITS];
        wire signed [ODD_BITS-1:0] low  = {low_in[IN_BITS-1], low_in};
        wire signed [ODD_BITS-1:0] high = {high_in[IN_BITS-1], high_in};

        always @(posedge gclk) begin
          if (take) begin
            first_sum[n*ODD_BITS +: ODD_BITS]  <= dct ? low + high : low;
            first_diff[n*ODD_BITS +: ODD_BITS] <= dct ? low - high : high;
          end
        end
      end

      always @(posedge gclk) begin
        if (take) begin
          first_dct  <= {line_dct[4*line+2], line_dct[4*line]};
          first_size <= line_dct[4*line] ? line_size : 2'd3;
        end
      end

      // fold the sums again for the even columns
      wire [8*HALF_BITS-1:0] half_sum;
      wire [8*HALF_BITS-1:0] half_diff;
      reg  [16*ODD_BITS-1:0] second_odd;

      for (n = 0; n < 8; n = n + 1) begin : g_half
        wire                        dct     = first_dct[n/4];
        wire [ODD_BITS-1:0]         low_in  = first_sum[n*ODD_BITS +: ODD_BITS];
        wire [ODD_BITS-1:0]         high_in = first_sum[(15-n)*ODD_BITS +: ODD_BITS];
        wire signed [HALF_BITS-1:0] low  = {low_in[ODD_BITS-1], low_in};
        wire signed [HALF_BITS-1:0] high = {high_in[ODD_BITS-1], high_in};

        assign half_sum[n*HALF_BITS +: HALF_BITS]  = dct ? low + high : low;
        assign half_diff[n*HALF_BITS +: HALF_BITS] = dct ? low - high : high;
      end

      always @(posedge pipe_clk) begin
        second_odd <= first_diff;
      end

      // At four lanes column 0 only sees multiples of four, so its sums are
      // folded once more. Sum n pairs with N/4 - 1 - n, and a 4-point line
      // has no third fold. Skip keeps its second sample at 7 - n. The partner
      // is selected behind the second fold, so the third fold starts from
      // registers.
      if (THIRD_FOLD) begin : g_quarter
        reg [8*HALF_BITS-1:0] second_diff;
        reg [4*HALF_BITS-1:0] second_low;
        reg [4*HALF_BITS-1:0] second_high;
        reg [1:0]             second_dct;
        reg [4*LOW_BITS-1:0]  third_sum;
        reg [8*HALF_BITS-1:0] third_diff;
        reg [16*ODD_BITS-1:0] third_odd;

        for (n = 0; n < 4; n = n + 1) begin : g_select
          wire [HALF_BITS-1:0] outer_in = half_sum[(7-n)*HALF_BITS +: HALF_BITS];
          wire [HALF_BITS-1:0] inner_in = half_sum[(3-n)*HALF_BITS +: HALF_BITS];

          always @(posedge pipe_clk) begin
            second_low[n*HALF_BITS +: HALF_BITS]  <= half_sum[n*HALF_BITS +: HALF_BITS];
            second_high[n*HALF_BITS +: HALF_BITS] <= (first_size == 2'd3 || n >= 2) ? outer_in :
                                                     (first_size == 2'd2 || n == 1) ? inner_in :
                                                     (first_size == 2'd1) ? half_sum[HALF_BITS +: HALF_BITS] :
                                                     {HALF_BITS{1'b0}};
          end
        end

        always @(posedge pipe_clk) begin
          second_diff <= half_diff;
          second_dct  <= first_dct;
        end

        // Fold the sums a third time. Column 0 takes either the sums or the
        // differences, so the group that enters the multipliers next picks
        // them here and the multiplier operands start from a register.
        for (n = 0; n < 4; n = n + 1) begin : g_pair
          wire                       dct     = second_dct[n/2];
          wire [HALF_BITS-1:0]       low_in  = second_low[n*HALF_BITS +: HALF_BITS];
          wire [HALF_BITS-1:0]       high_in = second_high[n*HALF_BITS +: HALF_BITS];
          wire signed [LOW_BITS-1:0] low  = {low_in[HALF_BITS-1], low_in};
          wire signed [LOW_BITS-1:0] high = {high_in[HALF_BITS-1], high_in};
          wire [LOW_BITS-1:0]        sum  = dct ? low + high : low;
          wire [LOW_BITS-1:0]        diff = dct ? low - high : high;

          always @(posedge pipe_clk) begin
            third_sum[n*LOW_BITS +: LOW_BITS] <= ready_meta[4] ? diff : sum;
          end
        end

        always @(posedge pipe_clk) begin
          third_diff <= second_diff;
          third_odd  <= second_odd;
        end

        assign fold_low[8*line*LOW_BITS +: 8*LOW_BITS]    = {{4*LOW_BITS{1'b0}}, third_sum[4*LOW_BITS-1:0]};
        assign fold_high[8*line*HALF_BITS +: 8*HALF_BITS] = third_diff;
        assign fold_odd[16*line*ODD_BITS +: 16*ODD_BITS]  = third_odd;
      end else begin : g_half_only
        reg [8*HALF_BITS-1:0] second_even;

        // Column 0 alternates between the sums and the differences, so the
        // group that enters the multipliers next picks them here.
        always @(posedge pipe_clk) begin
          second_even <= ready_meta[3] ? half_diff : half_sum;
        end

        assign fold_low[8*line*LOW_BITS +: 8*LOW_BITS]    = second_even;
        assign fold_high[8*line*HALF_BITS +: 8*HALF_BITS] = {8*HALF_BITS{1'b0}};
        assign fold_odd[16*line*ODD_BITS +: 16*ODD_BITS]  = second_odd;
      end
    end
  endgenerate

  reg [FOLD_STAGES-1:0] wait_valid;

  wire [FOLD_STAGES:0] valid_chain = {wait_valid, issue};

  // stop the pipeline clock on a stall, so its registers need no enables
  wire pipe_enable = reset || (advance && (more_groups || line_valid || (|wait_valid) || stage0_valid ||
                                           stage1_valid || stage2_valid));

  tq_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      wait_valid   <= {FOLD_STAGES{1'b0}};
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (advance) begin
      wait_valid   <= valid_chain[FOLD_STAGES-1:0];
      stage0_valid <= wait_valid[FOLD_STAGES-1];
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // delay the issued groups by the fold stages
  wire [META_BITS-1:0] issue_meta = {issue_desc, issue_pair, issue_k0, issue_first && (issue_k0 == issue_top),
                                     issue_last && (issue_k0 == 5'd0)};

  wire [(FOLD_STAGES+1)*META_BITS-1:0] meta_chain = {wait_meta, issue_meta};

  reg [META_BITS-1:0] stage0_meta;
  reg [META_BITS-1:0] stage1_meta;
  reg [META_BITS-1:0] stage2_meta;
  reg [META_BITS-1:0] stage3_meta;

  always @(posedge pipe_clk) begin
    wait_meta   <= meta_chain[FOLD_STAGES*META_BITS-1:0];
    stage0_meta <= ready_meta;
    stage1_meta <= stage0_meta;
    stage2_meta <= stage1_meta;
    stage3_meta <= stage2_meta;
  end

  // rounding of the second stage
  wire [1:0] stage1_size      = stage1_meta[14:13];
  wire [1:0] stage1_transform = stage1_meta[16:15];
  wire [3:0] stage1_shift     = COLUMN ? ((stage1_transform == 2'd2) ? 4'd6 : {2'b10, stage1_size}) : {2'b00, stage1_size} + 4'd2;
  wire [11:0] round_term = 12'd1 << (stage1_shift - 4'd1);

  // decode the output shift a stage ahead, since it steers every result bit
  wire [1:0] stage2_size      = stage2_meta[14:13];
  wire [1:0] stage2_transform = stage2_meta[16:15];
  wire [3:0] stage2_shift     = COLUMN ? ((stage2_transform == 2'd2) ? 4'd6 : {2'b10, stage2_size}) : {2'b00, stage2_size} + 4'd2;
  reg  [3:0] stage3_shift;

  always @(posedge pipe_clk) begin
    stage3_shift <= stage2_shift;
  end

  wire [W*OUT_BITS-1:0] result;

  generate
    for (c = 0; c < LANES; c = c + 1) begin : g_column
      localparam FOLDS      = (c % 2 == 1) ? 1 : ((THIRD_FOLD && (c % 4 == 0)) ? 3 : 2);
      localparam TERMS      = 32 >> FOLDS;
      localparam GROUPS     = TERMS / 4;
      localparam OP_BITS    = IN_BITS + FOLDS;
      localparam [SUM_BITS-1:0] FIX_UNIT = {{SUM_BITS-1{1'b0}}, 1'b1} << OP_BITS;
      localparam [SUM_BITS-1:0] SIGN_FIX = {SUM_BITS{1'b0}} - FIX_UNIT * 10'd340;

      // look up the coefficient digits of the waiting column
      wire [12*TERMS-1:0] digits;
      reg  [12*TERMS-1:0] stage0_digits;

      tq_xform_coef #(
        .FOLDS  (FOLDS),
        .STEP   (LANES),
        .OFFSET (c)
      ) u_coef (
        .size      (ready_meta[14:13]),
        .transform (ready_meta[16:15]),
        .k0        (ready_meta[6:2]),
        .digits    (digits)
      );

      // The table negates the skip and DST weights of an operand that a fold
      // forms by subtraction alone. The folds pass that operand without the
      // sign, so the minus bit of each digit (mask 0x924) is flipped back.
      wire ready_diff = (FOLDS == 1 || (FOLDS == 2 && THIRD_FOLD)) ? 1'b1 :
                        (FOLDS == 2) ? ready_meta[3] : ready_meta[4];
      wire ready_flip = ready_diff && (ready_meta[16:15] == 2'd1 || ready_meta[16:15] == 2'd2);

      always @(posedge pipe_clk) begin
        stage0_digits <= digits ^ ({TERMS{12'h924}} & {12*TERMS{ready_flip}});
      end

      for (line = 0; line < 2; line = line + 1) begin : g_lane
        localparam J = LANES * line + c;

        // form the partial products of the coefficient digits
        wire [4*TERMS*SUM_BITS-1:0] booth;
        wire [TERMS-1:0]            top_minus;

        for (n = 0; n < TERMS; n = n + 1) begin : g_prod
          wire signed [OP_BITS-1:0] operand;
          wire [OP_BITS:0]          wide = {operand[OP_BITS-1], operand};

          // Each row carries its sign as an inverted top bit, and SIGN_FIX
          // adds the -2^(OP_BITS + 2d) that this leaves out of the rows. The
          // +1 of a negative digit sits in the free low bits of the next row,
          // and that of the top digit is counted per group.
          for (d = 0; d < 4; d = d + 1) begin : g_digit
            wire             one     = stage0_digits[12*n+3*d];
            wire             two     = stage0_digits[12*n+3*d+1];
            wire             minus   = stage0_digits[12*n+3*d+2];
            wire [OP_BITS:0] partial = (({OP_BITS+1{one}} & wide) | ({OP_BITS+1{two}} & {wide[OP_BITS-1:0], 1'b0})) ^
                                       {OP_BITS+1{minus}};
            wire [OP_BITS:0] row     = {~partial[OP_BITS], partial[OP_BITS-1:0]};
            wire             carry   = (d == 0) ? 1'b0 : stage0_digits[12*n+3*d-1];
            localparam       BELOW   = (d == 0) ? 0 : 2 * d - 2;

            assign booth[(4*n+d)*SUM_BITS +: SUM_BITS] = ({{SUM_BITS-OP_BITS-1{1'b0}}, row} << (2 * d)) |
                                                         ({{SUM_BITS-1{1'b0}}, carry} << BELOW);
          end

          assign top_minus[n] = stage0_digits[12*n+11];

          // Column 0 of two lanes alternates between k = 2 and 0 mod 4,
          // and column 0 of four lanes between 4 and 0 mod 8. The folds
          // pick the matching operands for the group.
          if (FOLDS == 1) begin : g_odd
            assign operand = fold_odd[(16*line+n)*ODD_BITS +: ODD_BITS];
          end else if (FOLDS == 3 || !THIRD_FOLD) begin : g_low
            assign operand = fold_low[(8*line+n)*LOW_BITS +: LOW_BITS];
          end else begin : g_upper
            assign operand = fold_high[(8*line+n)*HALF_BITS +: HALF_BITS];
          end
        end

        // Reduce the rows of four terms to three carry-save vectors. The
        // carry-propagate add waits for the last stage, so every stage
        // holds at most a few adder levels.
        reg [3*GROUPS*SUM_BITS-1:0] stage1_save;

        for (n = 0; n < GROUPS; n = n + 1) begin : g_part
          wire [2:0]            count = top_minus[4*n] + top_minus[4*n+1] + top_minus[4*n+2] + top_minus[4*n+3];
          wire [SUM_BITS-1:0]   fix   = SIGN_FIX | ({{SUM_BITS-3{1'b0}}, count} << 6);
          wire [3*SUM_BITS-1:0] part;

          tq_xform_tree #(
            .WIDTH (SUM_BITS),
            .ROWS  (17),
            .OUTS  (3)
          ) u_tree (
            .rows ({fix, booth[16*n*SUM_BITS +: 16*SUM_BITS]}),
            .sums (part)
          );

          always @(posedge pipe_clk) begin
            stage1_save[3*n*SUM_BITS +: 3*SUM_BITS] <= part;
          end
        end

        // reduce the groups and the rounding to two vectors
        reg  [2*SUM_BITS-1:0] stage2_save;
        wire [2*SUM_BITS-1:0] lane_save;

        tq_xform_tree #(
          .WIDTH (SUM_BITS),
          .ROWS  (3 * GROUPS + 1),
          .OUTS  (2)
        ) u_tree (
          .rows ({{{SUM_BITS-12{1'b0}}, round_term}, stage1_save}),
          .sums (lane_save)
        );

        always @(posedge pipe_clk) begin
          stage2_save <= lane_save;
        end

        // add the carry-save pair
        reg [SUM_BITS-1:0] stage3_sum;

        always @(posedge pipe_clk) begin
          stage3_sum <= stage2_save[0 +: SUM_BITS] + stage2_save[SUM_BITS +: SUM_BITS];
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
