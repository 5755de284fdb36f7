// Transpose
module tq_transpose #(
  parameter LANES = 4
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,
  input  wire                  rs_valid,
  output wire                  rs_ready,
  input  wire [2*LANES*24-1:0] rs_data,
  input  wire [3:0]            rs_pair,
  input  wire [4:0]            rs_col,
  input  wire                  rs_first,
  input  wire                  rs_last,
  input  wire [44:0]           rs_desc,
  output wire                  tc_valid,
  input  wire                  tc_ready,
  output wire [2*LANES*24-1:0] tc_data,
  output wire [3:0]            tc_cpair,
  output wire [4:0]            tc_row,
  output wire                  tc_first,
  output wire                  tc_last,
  output wire [44:0]           tc_desc
);

  localparam W         = 2 * LANES;
  localparam HALF      = LANES / 2;
  localparam [4:0] STEP = LANES[4:0];
  localparam IN_BITS   = W * 24 + 4 + 5 + 2 + 45;
  localparam OUT_BITS  = W * 24 + 4 + 5 + 2;
  localparam OUT_DEPTH = 5;
  localparam [2:0] OUT_LAST = OUT_DEPTH - 1;
  localparam [2:0] CREDITS  = OUT_DEPTH;

  // The word at (row r, column j) sits in bank (j + G[r % 4]) % 4 with
  // G = (0, 2, 1, 3), which is r % 4 with its two bits swapped. Every write of
  // two rows by LANES columns and every read of two columns by LANES rows then
  // touches one word in each of LANES banks, in both 32x32 layouts and in
  // every quadrant.
  function [1:0] bank_of;
    input [1:0] grid_row;
    input [1:0] grid_col;
    begin
      bank_of = grid_col + {grid_row[0], grid_row[1]};
    end
  endfunction

  genvar w, b, r, c;

  wire busy;
  wire gclk;

  tq_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || rs_valid || busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // register the input, with one skid entry
  reg                head_valid;
  reg                skid_valid;
  reg [IN_BITS-1:0]  head;
  reg [IN_BITS-1:0]  skid;
  wire               write_fire;

  wire in_fire   = rs_valid && !skid_valid;
  wire head_free = !head_valid || write_fire;

  assign rs_ready = !skid_valid;

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !write_fire) || skid_valid || in_fire;
      skid_valid <= (in_fire && !head_free) || (skid_valid && !write_fire);
    end
  end

  always @(posedge gclk) begin
    if (head_free && skid_valid) begin
      head <= skid;
    end else if (head_free && in_fire) begin
      head <= {rs_data, rs_pair, rs_col, rs_first, rs_last, rs_desc};
    end
    if (in_fire && !head_free) begin
      skid <= {rs_data, rs_pair, rs_col, rs_first, rs_last, rs_desc};
    end
  end

  wire [W*24-1:0] head_data  = head[IN_BITS-1 -: W*24];
  wire [3:0]      head_pair  = head[55:52];
  wire [4:0]      head_col   = head[51:47];
  wire            head_first = head[46];
  wire            head_last  = head[45];
  wire [44:0]     head_desc  = head[44:0];

  // list the blocks in arrival order
  reg [44:0] block_desc   [0:7];
  reg        block_layout [0:7];
  reg [1:0]  block_quad   [0:7];
  reg [3:0]  write_ptr;
  reg [3:0]  read_ptr;
  reg [3:0]  out_ptr;
  reg [2:0]  write_entry;
  reg        write_layout;
  reg [1:0]  write_quad;
  reg        next_layout;
  reg [1:0]  next_quad;

  // Place the head transfer. 32x32 blocks alternate between the row layout R
  // and the column layout C, so that each block writes its words in the order
  // in which the block before reads them. Smaller blocks rotate over the four
  // quadrants in layout R.
  wire [1:0] head_size   = head_desc[3:2];
  wire       head_big    = (head_size == 2'd3);
  wire       head_layout = head_first ? (head_big && next_layout) : write_layout;
  wire [1:0] head_quad   = head_first ? (head_big ? 2'd0 : next_quad) : write_quad;
  wire [4:0] write_top   = head_big ? 5'd31 : {head_quad[1], 4'hf};
  wire [3:0] write_left  = head_big ? 4'd0 : {head_quad[0], 3'd0};

  wire [LANES*5-1:0]  write_row;
  wire [LANES*4-1:0]  write_col;
  wire [LANES*48-1:0] write_word;
  wire [31:0]         write_row_mask;
  wire [15:0]         write_col_mask;

  generate
    for (w = 0; w < LANES; w = w + 1) begin : g_write_word
      localparam [4:0] ROW_STEP = (w >= HALF) ? 5'd1 : 5'd0;
      localparam [3:0] COL_STEP = (w % HALF == 1) ? 4'd1 : 4'd0;
      localparam [4:0] OFFSET   = w;
      localparam       R_LOW    = (w / HALF) * LANES + 2 * (w % HALF);
      wire [4:0] row_r = write_top - {head_pair, 1'b0} - ROW_STEP;
      wire [3:0] col_r = write_left + head_col[4:1] + COL_STEP;
      wire [4:0] row_c = head_col + OFFSET;
      wire [3:0] col_c = 4'd15 - head_pair;
      assign write_row[5*w +: 5] = head_layout ? row_c : row_r;
      assign write_col[4*w +: 4] = head_layout ? col_c : col_r;
      assign write_word[48*w +: 48] = head_layout ? {head_data[24*(LANES+w) +: 24], head_data[24*w +: 24]} :
                                                    {head_data[24*(R_LOW+1) +: 24], head_data[24*R_LOW +: 24]};
    end

    for (r = 0; r < 32; r = r + 1) begin : g_write_row_mask
      wire [LANES-1:0] hit;
      for (w = 0; w < LANES; w = w + 1) begin : g_hit
        assign hit[w] = (write_row[5*w +: 5] == r);
      end
      assign write_row_mask[r] = |hit;
    end

    for (c = 0; c < 16; c = c + 1) begin : g_write_col_mask
      wire [LANES-1:0] hit;
      for (w = 0; w < LANES; w = w + 1) begin : g_hit
        assign hit[w] = (write_col[4*w +: 4] == c);
      end
      assign write_col_mask[c] = |hit;
    end
  endgenerate

  // place the next read
  reg        read_valid;
  reg [1:0]  read_size;
  reg        read_layout;
  reg [1:0]  read_quad;
  reg [3:0]  read_m;
  reg [4:0]  read_i0;

  wire       read_big   = (read_size == 2'd3);
  wire [4:0] read_top   = read_big ? 5'd31 : {read_quad[1], 4'hf};
  wire [3:0] read_left  = read_big ? 4'd0 : {read_quad[0], 3'd0};
  wire [3:0] read_top_m = (4'd2 << read_size) - 4'd1;
  wire [4:0] read_top_i = (5'd4 << read_size) - STEP;
  wire       read_end   = (read_i0 == read_top_i);
  wire       read_first = (read_m == read_top_m) && (read_i0 == 5'd0);
  wire       read_last  = (read_m == 4'd0) && read_end;

  wire [LANES*5-1:0] read_row;
  wire [LANES*4-1:0] read_col;
  wire [31:0]        read_row_mask;
  wire [15:0]        read_col_mask;

  generate
    for (w = 0; w < LANES; w = w + 1) begin : g_read_word
      localparam [4:0] ROW_STEP = (w >= HALF) ? 5'd1 : 5'd0;
      localparam [3:0] COL_STEP = (w % HALF == 1) ? 4'd1 : 4'd0;
      localparam [4:0] OFFSET   = w;
      wire [4:0] row_r = read_top - read_i0 - OFFSET;
      wire [3:0] col_r = read_left + read_m;
      wire [4:0] row_c = {read_m, 1'b0} + ROW_STEP;
      wire [3:0] col_c = 4'd15 - read_i0[4:1] - COL_STEP;
      assign read_row[5*w +: 5] = read_layout ? row_c : row_r;
      assign read_col[4*w +: 4] = read_layout ? col_c : col_r;
    end

    for (r = 0; r < 32; r = r + 1) begin : g_read_row_mask
      wire [LANES-1:0] hit;
      for (w = 0; w < LANES; w = w + 1) begin : g_hit
        assign hit[w] = (read_row[5*w +: 5] == r);
      end
      assign read_row_mask[r] = |hit;
    end

    for (c = 0; c < 16; c = c + 1) begin : g_read_col_mask
      wire [LANES-1:0] hit;
      for (w = 0; w < LANES; w = w + 1) begin : g_hit
        assign hit[w] = (read_col[4*w +: 4] == c);
      end
      assign read_col_mask[c] = |hit;
    end
  endgenerate

  // track the presence of every word
  reg  [511:0] present;
  wire [511:0] write_select;
  wire [511:0] read_select;

  generate
    for (r = 0; r < 32; r = r + 1) begin : g_select_row
      for (c = 0; c < 16; c = c + 1) begin : g_select
        assign write_select[16*r+c] = write_row_mask[r] && write_col_mask[c];
        assign read_select[16*r+c]  = read_row_mask[r] && read_col_mask[c];
      end
    end
  endgenerate

  reg  [2:0] credit;
  wire [3:0] blocks_held = write_ptr - out_ptr;
  wire       list_room   = (blocks_held < 4'd8);
  wire       words_free  = ~|(write_select & present);
  wire       words_ready = ~|(read_select & ~present);

  assign write_fire = head_valid && words_free && (!head_first || list_room);
  wire   read_fire  = read_valid && words_ready && (credit != 3'd0);

  always @(posedge clk) begin
    if (reset) begin
      present <= 512'd0;
    end else begin
      present <= (present | (write_select & {512{write_fire}})) & ~(read_select & {512{read_fire}});
    end
  end

  // record each block as its first transfer is written
  always @(posedge clk) begin
    if (reset) begin
      write_ptr    <= 4'd0;
      write_entry  <= 3'd0;
      write_layout <= 1'b0;
      write_quad   <= 2'd0;
      next_layout  <= 1'b0;
      next_quad    <= 2'd0;
    end else if (write_fire && head_first) begin
      write_ptr    <= write_ptr + 4'd1;
      write_entry  <= write_ptr[2:0];
      write_layout <= head_layout;
      write_quad   <= head_quad;
      if (head_big) begin
        next_layout <= !next_layout;
      end else begin
        next_quad <= next_quad + 2'd1;
      end
    end
  end

  // Write the descriptor again with the last transfer, whose truncated bit is
  // the one that leaves with the block.
  wire [2:0] desc_entry = head_first ? write_ptr[2:0] : write_entry;

  always @(posedge gclk) begin
    if (write_fire && (head_first || head_last)) begin
      block_desc[desc_entry] <= head_desc;
    end
    if (write_fire && head_first) begin
      block_layout[desc_entry] <= head_layout;
      block_quad[desc_entry]   <= head_quad;
    end
  end

  // step the reader through column pairs, rows ascending
  wire [3:0] next_ptr    = read_ptr + 4'd1;
  wire       block_done  = read_fire && read_last;
  wire       load_first  = !read_valid && (read_ptr != write_ptr);
  wire       load_next   = block_done && (next_ptr != write_ptr);
  wire [2:0] load_entry  = read_valid ? next_ptr[2:0] : read_ptr[2:0];
  wire [1:0] load_size   = block_desc[load_entry][3:2];
  wire [3:0] load_m      = (4'd2 << load_size) - 4'd1;

  always @(posedge clk) begin
    if (reset) begin
      read_valid  <= 1'b0;
      read_ptr    <= 4'd0;
      read_m      <= 4'd0;
      read_i0     <= 5'd0;
      read_size   <= 2'd0;
      read_layout <= 1'b0;
      read_quad   <= 2'd0;
    end else begin
      if (block_done) begin
        read_ptr <= next_ptr;
      end
      if (load_first || load_next) begin
        read_valid  <= 1'b1;
        read_size   <= load_size;
        read_layout <= block_layout[load_entry];
        read_quad   <= block_quad[load_entry];
        read_m      <= load_m;
        read_i0     <= 5'd0;
      end else if (block_done) begin
        read_valid <= 1'b0;
      end else if (read_fire) begin
        read_i0 <= read_end ? 5'd0 : read_i0 + STEP;
        read_m  <= read_end ? read_m - 4'd1 : read_m;
      end
    end
  end

  // register the macro commands
  reg  [3:0]   bank_wen;
  reg  [3:0]   bank_ren;
  reg  [27:0]  bank_waddr;
  reg  [27:0]  bank_raddr;
  reg  [191:0] bank_wdata;

  // The upper byte of each slot only repeats the sign and is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [255:0] bank_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [3:0]   write_hit;
  wire [3:0]   read_hit;
  wire [27:0]  write_addr_next;
  wire [27:0]  read_addr_next;
  wire [191:0] write_data_next;
  wire [LANES*2-1:0] read_bank;

  generate
    for (w = 0; w < LANES; w = w + 1) begin : g_read_bank
      assign read_bank[2*w +: 2] = bank_of(read_row[5*w +: 2], read_col[4*w +: 2]);
    end

    for (b = 0; b < 4; b = b + 1) begin : g_bank_select
      reg        write_any;
      reg        read_any;
      reg [6:0]  write_addr;
      reg [6:0]  read_addr;
      reg [47:0] write_data;
      integer    k;
      always @(*) begin
        write_any  = 1'b0;
        read_any   = 1'b0;
        write_addr = 7'd0;
        read_addr  = 7'd0;
        write_data = 48'd0;
        for (k = 0; k < LANES; k = k + 1) begin
          if (bank_of(write_row[5*k +: 2], write_col[4*k +: 2]) == b) begin
            write_any  = 1'b1;
            write_addr = {write_row[5*k +: 5], write_col[4*k+2 +: 2]};
            write_data = write_word[48*k +: 48];
          end
          if (read_bank[2*k +: 2] == b) begin
            read_any  = 1'b1;
            read_addr = {read_row[5*k +: 5], read_col[4*k+2 +: 2]};
          end
        end
      end
      assign write_hit[b] = write_any;
      assign read_hit[b]  = read_any;
      assign write_addr_next[7*b +: 7] = write_addr;
      assign read_addr_next[7*b +: 7]  = read_addr;
      assign write_data_next[48*b +: 48] = write_data;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      bank_wen <= 4'd0;
      bank_ren <= 4'd0;
    end else begin
      bank_wen <= write_hit & {4{write_fire}};
      bank_ren <= read_hit & {4{read_fire}};
    end
  end

  always @(posedge gclk) begin
    bank_waddr <= write_addr_next;
    bank_raddr <= read_addr_next;
    bank_wdata <= write_data_next;
  end

  // instantiate the banks
  wire [255:0] bank_wide;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_wide
      assign bank_wide[64*b +: 64] = {{8{bank_wdata[48*b+47]}}, bank_wdata[48*b+24 +: 24],
                                      {8{bank_wdata[48*b+23]}}, bank_wdata[48*b +: 24]};
    end
  endgenerate

  tq_rf_128x64 u_tp_rf0 (
    .clk   (clk),
    .ren   (bank_ren[0]),
    .raddr (bank_raddr[6:0]),
    .rdata (bank_rdata[63:0]),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[6:0]),
    .wdata (bank_wide[63:0])
  );

  tq_rf_128x64 u_tp_rf1 (
    .clk   (clk),
    .ren   (bank_ren[1]),
    .raddr (bank_raddr[13:7]),
    .rdata (bank_rdata[127:64]),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[13:7]),
    .wdata (bank_wide[127:64])
  );

  tq_rf_128x64 u_tp_rf2 (
    .clk   (clk),
    .ren   (bank_ren[2]),
    .raddr (bank_raddr[20:14]),
    .rdata (bank_rdata[191:128]),
    .wen   (bank_wen[2]),
    .waddr (bank_waddr[20:14]),
    .wdata (bank_wide[191:128])
  );

  tq_rf_128x64 u_tp_rf3 (
    .clk   (clk),
    .ren   (bank_ren[3]),
    .raddr (bank_raddr[27:21]),
    .rdata (bank_rdata[255:192]),
    .wen   (bank_wen[3]),
    .waddr (bank_waddr[27:21]),
    .wdata (bank_wide[255:192])
  );

  // follow each read through command, access and capture
  reg                read_valid1;
  reg                read_valid2;
  reg                read_valid3;
  reg [LANES*2+12-1:0] read_meta1;
  reg [LANES*2+12-1:0] read_meta2;
  reg [LANES*2+12-1:0] read_meta3;
  reg [191:0]        captured;

  always @(posedge clk) begin
    if (reset) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      read_valid3 <= 1'b0;
    end else begin
      read_valid1 <= read_fire;
      read_valid2 <= read_valid1;
      read_valid3 <= read_valid2;
    end
  end

  // The read data leaves the macro late in the cycle, so it goes straight
  // into a register that loads on every clock.
  always @(posedge gclk) begin
    read_meta1 <= {read_bank, read_layout, read_m, read_i0, read_first, read_last};
    read_meta2 <= read_meta1;
    read_meta3 <= read_meta2;
  end

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_capture
      always @(posedge gclk) begin
        captured[48*b +: 48] <= {bank_rdata[64*b+32 +: 24], bank_rdata[64*b +: 24]};
      end
    end
  endgenerate

  // put the words back into lanes
  wire [LANES*2-1:0] meta_bank   = read_meta3[LANES*2+12-1 -: LANES*2];
  wire               meta_layout = read_meta3[11];

  reg [W*24-1:0] lanes;
  integer q;

  always @(*) begin
    lanes = {W*24{1'b0}};
    for (q = 0; q < LANES; q = q + 1) begin
      if (meta_layout) begin
        lanes[24*((q/HALF)*LANES+2*(q%HALF)) +: 24]   = captured[48*meta_bank[2*q +: 2] +: 24];
        lanes[24*((q/HALF)*LANES+2*(q%HALF)+1) +: 24] = captured[48*meta_bank[2*q +: 2]+24 +: 24];
      end else begin
        lanes[24*q +: 24]         = captured[48*meta_bank[2*q +: 2] +: 24];
        lanes[24*(LANES+q) +: 24] = captured[48*meta_bank[2*q +: 2]+24 +: 24];
      end
    end
  end

  // Queue the output. A read is issued only against a free entry, and five
  // entries cover the four cycles from issue to queue and the one to pop, so
  // reads run back to back.
  reg [OUT_BITS-1:0] out_entry [0:OUT_DEPTH-1];
  reg [2:0]          out_write;
  reg [2:0]          out_read;
  reg [2:0]          out_count;

  wire out_pop = tc_valid && tc_ready;

  always @(posedge clk) begin
    if (reset) begin
      out_write <= 3'd0;
      out_read  <= 3'd0;
      out_count <= 3'd0;
      credit    <= CREDITS;
      out_ptr   <= 4'd0;
    end else begin
      if (read_valid3) begin
        out_write <= (out_write == OUT_LAST) ? 3'd0 : out_write + 3'd1;
      end
      if (out_pop) begin
        out_read <= (out_read == OUT_LAST) ? 3'd0 : out_read + 3'd1;
      end
      if (out_pop && tc_last) begin
        out_ptr <= out_ptr + 4'd1;
      end
      out_count <= out_count + {2'd0, read_valid3} - {2'd0, out_pop};
      credit    <= credit - {2'd0, read_fire} + {2'd0, out_pop};
    end
  end

  always @(posedge gclk) begin
    if (read_valid3) begin
      out_entry[out_write] <= {lanes, read_meta3[10:0]};
    end
  end

  wire [OUT_BITS-1:0] out_head = out_entry[out_read];

  assign busy     = head_valid || skid_valid || read_valid || read_valid1 || read_valid2 || read_valid3 ||
                    (out_count != 3'd0);
  assign tc_valid = (out_count != 3'd0);
  assign tc_data  = out_head[OUT_BITS-1 -: W*24];
  assign tc_cpair = out_head[10:7];
  assign tc_row   = out_head[6:2];
  assign tc_first = out_head[1];
  assign tc_last  = out_head[0];
  assign tc_desc  = block_desc[out_ptr[2:0]];

endmodule
