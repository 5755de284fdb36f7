// Row stage
module tq_xform_row #(
  parameter LANES = 4
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,
  input  wire                  ap_valid,
  output wire                  ap_ready,
  input  wire [2*LANES*18-1:0] ap_data,
  input  wire                  ap_first,
  input  wire                  ap_last,
  input  wire [44:0]           ap_desc,
  output wire                  rs_valid,
  input  wire                  rs_ready,
  output wire [2*LANES*24-1:0] rs_data,
  output wire [3:0]            rs_pair,
  output wire [4:0]            rs_col,
  output wire                  rs_first,
  output wire                  rs_last,
  output wire [44:0]           rs_desc
);

  localparam W = 2 * LANES;
  localparam [2:0] W_LOG2 = (LANES == 4) ? 3'd3 : 3'd2;
  localparam [4:0] W_COUNT = 5'd2 * LANES[4:0];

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

  wire ap_fire = ap_valid && ap_ready;
  wire busy;
  wire gclk;

  tq_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || ap_valid || busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // track the position of the beat in its block
  reg  [4:0] row_count;
  reg  [4:0] col_count;
  wire [1:0] size      = ap_desc[3:2];
  wire [1:0] transform = ap_desc[5:4];
  wire [4:0] row_n     = 5'd4 << size;
  wire       two_rows  = (W == 8) && (size == 2'd0);
  wire [4:0] row       = ap_first ? 5'd0 : row_count;
  wire [4:0] col_base  = ap_first ? 5'd0 : col_count;
  wire       row_end   = two_rows || (col_base == row_n - W_COUNT);
  wire       complete  = row_end && (two_rows || row[0]);

  always @(posedge clk) begin
    if (reset) begin
      row_count <= 5'd0;
      col_count <= 5'd0;
    end else if (ap_fire && ap_last) begin
      row_count <= 5'd0;
      col_count <= 5'd0;
    end else if (ap_fire) begin
      row_count <= row + (two_rows ? 5'd2 : {4'd0, row_end});
      col_count <= row_end ? 5'd0 : col_base + W_COUNT;
    end
  end

  // gather two rows
  reg [64*18-1:0] gather;

  genvar line, s;
  generate
    for (line = 0; line < 2; line = line + 1) begin : g_line
      for (s = 0; s < 32; s = s + 1) begin : g_slot
        localparam [4:0] SLOT = s;
        localparam [0:0] LINE = line;
        wire [5:0] target = slot_column(SLOT, size, transform);
        wire       hit    = ap_fire && target[5] &&
                            (two_rows || ((row[0] == LINE) && ((target[4:0] >> W_LOG2) == (col_base >> W_LOG2))));
        wire [2:0] lane   = two_rows ? {LINE, target[1:0]} : (target[2:0] & (W_COUNT[2:0] - 3'd1));
        always @(posedge gclk) begin
          if (hit) begin
            gather[(32*line+s)*18 +: 18] <= ap_data[lane*18 +: 18];
          end
        end
      end
    end
  endgenerate

  // hand the complete pair to the lanes
  reg        full;
  reg [3:0]  full_pair;
  reg        full_first;
  reg        full_last;
  reg [44:0] full_desc;
  reg [7:0]  full_dct;
  wire       take;

  assign ap_ready = !full || take;

  always @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
    end else if (ap_fire && complete) begin
      full <= 1'b1;
    end else if (take) begin
      full <= 1'b0;
    end
  end

  always @(posedge gclk) begin
    if (ap_fire && complete) begin
      full_pair  <= row[4:1];
      full_first <= (row[4:1] == 4'd0);
      full_last  <= (row[4:1] == row_n[4:1] - 4'd1);
      full_desc  <= ap_desc;
    end
  end

  // Decode the fold control with the descriptor, so the lanes' first fold
  // sees a register. The copies share its load among the pairs.
  always @(posedge gclk) begin
    if (ap_fire && complete) begin
      full_dct <= {8{(transform != 2'd1) && (transform != 2'd2)}};
    end
  end

  tq_xform_core #(
    .LANES    (LANES),
    .IN_BITS  (18),
    .OUT_BITS (24),
    .COLUMN   (0)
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
    .out_valid  (rs_valid),
    .out_ready  (rs_ready),
    .out_data   (rs_data),
    .out_pair   (rs_pair),
    .out_col    (rs_col),
    .out_first  (rs_first),
    .out_last   (rs_last),
    .out_desc   (rs_desc)
  );

endmodule
