// Column stage
module tq_xform_col #(
  parameter LANES = 4
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,
  input  wire                  tc_valid,
  output wire                  tc_ready,
  input  wire [2*LANES*24-1:0] tc_data,
  input  wire [3:0]            tc_cpair,
  input  wire [4:0]            tc_row,
  input  wire                  tc_first,
  input  wire                  tc_last,
  input  wire [44:0]           tc_desc,
  output wire                  ct_valid,
  input  wire                  ct_ready,
  output wire [2*LANES*32-1:0] ct_data,
  output wire [3:0]            ct_cpair,
  output wire [4:0]            ct_row,
  output wire                  ct_first,
  output wire                  ct_last,
  output wire [44:0]           ct_desc
);

  localparam [4:0] STEP = LANES[4:0];

  // Slot s pairs with slot 31 - s. The first quarter of a DCT line sits in
  // the lowest slots, the middle half around slot 16 and the last quarter
  // in the highest slots, so the folds of the lanes pair fixed slots at
  // every size. Skip and DST place their samples where the lanes take them
  // without a sum.
  function [5:0] slot_column;
    input [4:0] slot;
    input [1:0] size;
    input [1:0] transform;
    reg   [5:0] quarter;
    reg   [5:0] column;
    begin
      quarter = 6'd1 << size;
      case (transform)
        2'd1: begin
          column      = {1'b0, slot[4] ? 5'd31 - slot : (slot[3] ? 5'd15 - slot : slot)};
          slot_column = {(slot[3:2] == 2'b11) || (!slot[4] && (slot[3:2] == 2'b00)), column[4:0]};
        end
        2'd2: begin
          if (slot[4]) begin
            column = {1'b0, ~slot[3:0], 1'b1};
          end else if (slot[3]) begin
            column = {1'b0, ~slot[2:0], 2'b10};
          end else begin
            column = {1'b0, slot[2] ? ~slot[1:0] : slot[1:0], slot[2], 2'b00};
          end
          slot_column = {column < (6'd4 << size), column[4:0]};
        end
        default: begin
          if ({1'b0, slot} < quarter) begin
            slot_column = {1'b1, slot};
          end else if ({1'b0, slot} >= 6'd32 - quarter) begin
            column      = {1'b0, slot} + (quarter << 2) - 6'd32;
            slot_column = {1'b1, column[4:0]};
          end else begin
            column      = {1'b0, slot} + (quarter << 1) - 6'd16;
            slot_column = {({1'b0, slot} >= 6'd16 - quarter) && ({1'b0, slot} < 6'd16 + quarter), column[4:0]};
          end
        end
      endcase
    end
  endfunction

  wire tc_fire = tc_valid && tc_ready;
  wire busy;
  wire gclk;

  tq_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || tc_valid || busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  wire [1:0] size      = tc_desc[3:2];
  wire [1:0] transform = tc_desc[5:4];
  wire [4:0] col_n     = 5'd4 << size;
  wire       complete  = (tc_row == col_n - STEP);

  // gather two columns
  reg [64*24-1:0] gather;

  genvar line, s;
  generate
    for (line = 0; line < 2; line = line + 1) begin : g_line
      for (s = 0; s < 32; s = s + 1) begin : g_slot
        localparam [4:0] SLOT = s;
        localparam [2:0] BASE = (line == 0) ? 3'd0 : STEP[2:0];
        wire [5:0] target = slot_column(SLOT, size, transform);
        wire       hit    = tc_fire && target[5] && ((target[4:0] & ~(STEP - 5'd1)) == tc_row);
        wire [2:0] lane   = BASE + (target[2:0] & (STEP[2:0] - 3'd1));
        always @(posedge gclk) begin
          if (hit) begin
            gather[(32*line+s)*24 +: 24] <= tc_data[lane*24 +: 24];
          end
        end
      end
    end
  endgenerate

  // hand the complete pair to the lanes
  reg        full;
  reg        pair_first;
  reg [3:0]  full_pair;
  reg        full_first;
  reg        full_last;
  reg [44:0] full_desc;
  reg [7:0]  full_dct;
  wire       take;

  assign tc_ready = !full || take;

  always @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
    end else if (tc_fire && complete) begin
      full <= 1'b1;
    end else if (take) begin
      full <= 1'b0;
    end
  end

  // keep the block's first mark until its pair is complete
  always @(posedge gclk) begin
    if (tc_fire && (tc_row == 5'd0)) begin
      pair_first <= tc_first;
    end
    if (tc_fire && complete) begin
      full_pair  <= tc_cpair;
      full_first <= (tc_row == 5'd0) ? tc_first : pair_first;
      full_last  <= tc_last;
      full_desc  <= tc_desc;
    end
  end

  // Decode the fold control with the descriptor, so the lanes' first fold
  // sees a register. The copies share its load among the pairs.
  always @(posedge gclk) begin
    if (tc_fire && complete) begin
      full_dct <= {8{(transform != 2'd1) && (transform != 2'd2)}};
    end
  end

  tq_xform_core #(
    .LANES    (LANES),
    .IN_BITS  (24),
    .OUT_BITS (32),
    .COLUMN   (1)
  ) u_core (
    .clk        (clk),
    .gclk       (gclk),
    .reset      (reset),
    .scan_en    (scan_en),
    .line_valid (full),
    .line_take  (take),
    .line_data  (gather),
    .line_pair  (full_pair),
    .line_first (full_first),
    .line_last  (full_last),
    .line_desc  (full_desc),
    .line_dct   (full_dct),
    .busy       (busy),
    .out_valid  (ct_valid),
    .out_ready  (ct_ready),
    .out_data   (ct_data),
    .out_pair   (ct_cpair),
    .out_col    (ct_row),
    .out_first  (ct_first),
    .out_last   (ct_last),
    .out_desc   (ct_desc)
  );

endmodule
