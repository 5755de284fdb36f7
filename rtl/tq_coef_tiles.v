// Coefficient tiles
module tq_coef_tiles #(
  parameter LANES = 4,
  parameter BLOCKS = 16,
  parameter BLOCK_PTR_W = 4
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,

  input  wire                 ct_valid,
  output wire                 ct_ready,
  input  wire [LANES*64-1:0]  ct_data,
  input  wire [3:0]           ct_cpair,
  input  wire [4:0]           ct_row,
  input  wire                 ct_first,
  input  wire                 ct_last,
  input  wire [44:0]          ct_desc,

  output reg                  tr_valid,
  input  wire                 tr_ready,
  output reg  [LANES*32-1:0]  tr_coef,
  output reg  [LANES*5-1:0]   tr_x,
  output reg  [LANES*5-1:0]   tr_y,
  output reg  [9:0]           tr_pos,
  output reg                  tr_first,
  output reg                  tr_last,
  output reg  [44:0]          tr_desc
);

  localparam STEPS = 16 / LANES;
  localparam [31:0] STEP_FINAL = STEPS - 1;
  localparam [31:0] STEP_NEAR = STEPS - 3;
  localparam [31:0] LANE_TOTAL = LANES;
  localparam [31:0] BLOCK_FINAL = BLOCKS - 1;
  localparam [31:0] BLOCK_TOTAL = BLOCKS;
  localparam [3:0] LAST_STEP = STEP_FINAL[3:0];
  localparam [3:0] NEAR_STEP = STEP_NEAR[3:0];
  localparam [3:0] LANE_COUNT = LANE_TOTAL[3:0];
  localparam [BLOCK_PTR_W-1:0] LAST_BLOCK = BLOCK_FINAL[BLOCK_PTR_W-1:0];
  localparam [BLOCK_PTR_W:0] BLOCK_LIMIT = BLOCK_TOTAL[BLOCK_PTR_W:0];

  // reverse scan index of a coefficient group inside its block
  function [5:0] group_rank;
    input [1:0] size;
    input [1:0] scan;
    input [2:0] x;
    input [2:0] y;
    reg [6:0] mask;
    reg [6:0] count;
    reg [6:0] column;
    reg [6:0] row;
    reg [6:0] diagonal;
    reg [6:0] mirrored;
    reg [6:0] rank;
    begin
      mask = (7'd1 << size) - 7'd1;
      count = (7'd1 << (2 * size)) - 7'd1;
      column = {4'd0, x};
      row = {4'd0, y};
      diagonal = column + row;
      mirrored = 7'd2 * mask - diagonal;
      if (scan == 2'd1) begin
        rank = count - ((row << size) + column);
      end else if (scan == 2'd2) begin
        rank = count - ((column << size) + row);
      end else if (diagonal <= mask) begin
        rank = count - ((diagonal * (diagonal + 7'd1)) / 7'd2 + column);
      end else begin
        rank = (mirrored * (mirrored + 7'd1)) / 7'd2 + (mask - column);
      end
      group_rank = rank[5:0];
    end
  endfunction

  // column of a scan position inside a 4x4 group
  function [1:0] inner_x;
    input [1:0] scan;
    input [3:0] position;
    begin
      if (scan == 2'd1) begin
        inner_x = position[1:0];
      end else if (scan == 2'd2) begin
        inner_x = position[3:2];
      end else begin
        case (position)
          4'd0, 4'd1, 4'd3, 4'd6: inner_x = 2'd0;
          4'd2, 4'd4, 4'd7, 4'd10: inner_x = 2'd1;
          4'd5, 4'd8, 4'd11, 4'd13: inner_x = 2'd2;
          default: inner_x = 2'd3;
        endcase
      end
    end
  endfunction

  // row of a scan position inside a 4x4 group
  function [1:0] inner_y;
    input [1:0] scan;
    input [3:0] position;
    begin
      if (scan == 2'd1) begin
        inner_y = position[3:2];
      end else if (scan == 2'd2) begin
        inner_y = position[1:0];
      end else begin
        case (position)
          4'd0, 4'd2, 4'd5, 4'd9: inner_y = 2'd0;
          4'd1, 4'd4, 4'd8, 4'd12: inner_y = 2'd1;
          4'd3, 4'd7, 4'd11, 4'd14: inner_y = 2'd2;
          default: inner_y = 2'd3;
        endcase
      end
    end
  endfunction

  genvar lane;
  genvar m;

  // unit clock gate for the wide registers
  wire gclk;
  wire unit_enable;
  tq_clock_gate u_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // write side state
  reg          block_open;
  reg  [6:0]   write_base;
  reg  [1:0]   fifo_valid;
  reg  [255:0] fifo_data0;
  reg  [255:0] fifo_data1;
  reg  [6:0]   fifo_slot0;
  reg  [6:0]   fifo_slot1;
  reg          fifo_word0;
  reg          fifo_word1;
  reg          write_free;
  reg  [255:0] write_data;

  // block descriptors
  reg  [44:0]            info_desc [0:BLOCKS-1];
  reg  [BLOCK_PTR_W-1:0] info_write;
  reg  [BLOCK_PTR_W-1:0] info_last;
  reg  [BLOCK_PTR_W-1:0] info_read;
  reg  [BLOCK_PTR_W:0]   info_count;
  reg  [1:0]             read_size;
  reg  [1:0]             read_scan;
  wire                   info_full = (info_count == BLOCK_LIMIT);

  // read side state
  reg  [127:0] present;
  reg  [6:0]   read_slot;
  reg          read_hit;
  reg  [5:0]   read_rank;
  reg  [2:0]   read_x;
  reg  [2:0]   read_y;
  reg  [1:0]   busy;
  reg  [1:0]   read_request;
  reg  [1:0]   issued;
  reg  [1:0]   loaded;
  reg          out_pair;
  reg  [3:0]   out_step;
  reg  [44:0]  group_desc [0:1];
  reg  [5:0]   group_rank_q [0:1];
  reg  [2:0]   group_x [0:1];
  reg  [2:0]   group_y [0:1];
  reg  [1:0]   group_first;
  reg  [1:0]   group_last;
  wire         load;

  wire [255:0] macro_rdata [0:3];

  // place each word in its slot
  wire ct_fire = ct_valid && ct_ready;
  wire [1:0] in_size = ct_desc[3:2];
  wire [1:0] in_scan = ct_desc[7:6];
  wire [6:0] in_slot = write_base + {1'b0, group_rank(in_size, in_scan, ct_cpair[3:1], ct_row[4:2])};
  wire in_whole = (LANES == 4) || !ct_row[1];
  wire push = ct_fire && in_whole;
  wire [6:0] block_groups = 7'd1 << (2 * in_size);

  // assemble a word of two columns by four rows
  wire [255:0] in_word;
  generate
    if (LANES == 4) begin : g_word4
      assign in_word = ct_data;
    end else begin : g_word2
      reg [127:0] upper_half;
      always @(posedge gclk) begin
        if (ct_fire && !in_whole) upper_half <= ct_data;
      end
      assign in_word = {upper_half[127:64], ct_data[127:64], upper_half[63:0], ct_data[63:0]};
    end
  endgenerate

  assign ct_ready = (fifo_valid != 2'b11) && (block_open || !info_full);

  // arbitrate macro access
  // A read wins over a clashing write only when the group being sent is nearly done, so writes keep their rate and
  // the next group still arrives in time. Reads alternate macro pairs because slots are allocated in reverse scan.
  // A read needs three cycles to reach the capture registers behind the registered macro pins, so it turns urgent
  // with three steps of the other group left.
  wire       read_active = (info_count != 0);
  wire [44:0] head_desc = info_desc[info_read];
  wire [5:0] read_final = (6'd1 << (2 * read_size)) - 6'd1;
  wire       read_pair = read_slot[0];
  wire       read_can = read_active && read_hit && !busy[read_pair];
  wire       write_can = fifo_valid[0] && write_free;
  wire       clash = (fifo_slot0[0] == read_pair);
  wire       urgent = !busy[!read_pair] || (loaded[!read_pair] && out_pair != read_pair && out_step >= NEAR_STEP);
  wire       read_go = read_can && (!write_can || !clash || urgent);
  wire       write_go = write_can && !(read_go && clash);
  wire       pop = write_go;
  wire       move = fifo_valid[1] && (!fifo_valid[0] || pop);
  wire       write_set = write_go && !fifo_word0;
  wire [6:0] read_slot_next = read_slot + 7'd1;

  // step to the next group in reverse scan
  wire [2:0] mask = (3'd1 << read_size) - 3'd1;
  wire [2:0] cur_x = read_x & mask;
  wire [2:0] cur_y = read_y & mask;
  wire [3:0] cur_diagonal = {1'b0, cur_x} + {1'b0, cur_y};
  reg  [2:0] next_x;
  reg  [2:0] next_y;
  always @(*) begin
    next_x = cur_x;
    next_y = cur_y;
    if (read_scan == 2'd1) begin
      if (cur_x == 3'd0) begin
        next_x = mask;
        next_y = cur_y - 3'd1;
      end else begin
        next_x = cur_x - 3'd1;
      end
    end else if (read_scan == 2'd2) begin
      if (cur_y == 3'd0) begin
        next_y = mask;
        next_x = cur_x - 3'd1;
      end else begin
        next_y = cur_y - 3'd1;
      end
    end else begin
      if (cur_x != 3'd0 && cur_y != mask) begin
        next_x = cur_x - 3'd1;
        next_y = cur_y + 3'd1;
      end else if (cur_diagonal - 4'd1 > {1'b0, mask}) begin
        next_x = mask;
        next_y = cur_diagonal[2:0] - 3'd1 - mask;
      end else begin
        next_x = cur_diagonal[2:0] - 3'd1;
        next_y = 3'd0;
      end
    end
  end

  // run the unit clock while anything moves
  assign unit_enable = reset || ct_valid || (fifo_valid != 2'b00) || read_active || tr_valid || (busy != 2'b00) || (issued != 2'b00);

  // track blocks on the write side
  always @(posedge clk) begin
    if (reset) begin
      block_open <= 1'b0;
      write_base <= 7'd0;
      fifo_valid <= 2'b00;
      write_free <= 1'b1;
    end else begin
      if (ct_fire && ct_first) block_open <= 1'b1;
      if (ct_fire && ct_last) begin
        block_open <= 1'b0;
        write_base <= write_base + block_groups;
      end
      fifo_valid[0] <= move || (fifo_valid[0] && !pop);
      fifo_valid[1] <= push || (fifo_valid[1] && !move);

      // look up the slot of the next head
      if (move) begin
        write_free <= !(present[fifo_slot1] && !(read_go && read_slot == fifo_slot1)) && !(write_set && fifo_slot0 == fifo_slot1);
      end else begin
        write_free <= write_free || (read_go && read_slot == fifo_slot0);
      end
    end
  end

  // queue two words, tail in entry 1 and head in entry 0
  // Every word enters at the tail, so the presence bit of the head slot can be looked up a cycle ahead.
  always @(posedge gclk) begin
    if (push) begin
      fifo_data1 <= in_word;
      fifo_slot1 <= in_slot;
      fifo_word1 <= ct_cpair[0];
    end
    if (move) begin
      fifo_data0 <= fifo_data1;
      fifo_slot0 <= fifo_slot1;
      fifo_word0 <= fifo_word1;
    end
    write_data <= fifo_data0;
  end

  // count block descriptors
  wire                   info_store = ct_fire && ct_first;
  wire                   info_retire = read_go && read_rank == read_final;
  wire [BLOCK_PTR_W-1:0] info_read_step = (info_read == LAST_BLOCK) ? {BLOCK_PTR_W{1'b0}} : info_read + 1'b1;
  wire [44:0]            step_desc = info_desc[info_read_step];

  always @(posedge clk) begin
    if (reset) begin
      info_write <= {BLOCK_PTR_W{1'b0}};
      info_last <= {BLOCK_PTR_W{1'b0}};
      info_read <= {BLOCK_PTR_W{1'b0}};
      info_count <= {(BLOCK_PTR_W+1){1'b0}};
    end else begin
      if (info_store) begin
        info_last <= info_write;
        info_write <= (info_write == LAST_BLOCK) ? {BLOCK_PTR_W{1'b0}} : info_write + 1'b1;
      end
      if (info_retire) info_read <= info_read_step;
      info_count <= info_count + {{BLOCK_PTR_W{1'b0}}, info_store} - {{BLOCK_PTR_W{1'b0}}, info_retire};
    end
  end

  // keep size and scan of the head block in registers
  // They follow the descriptor at info_read, including a store into that entry, so the step logic of the read
  // side does not wait for the descriptor select.
  always @(posedge gclk) begin
    if (info_retire) begin
      if (info_store && info_write == info_read_step) begin
        read_size <= ct_desc[3:2];
        read_scan <= ct_desc[7:6];
      end else begin
        read_size <= step_desc[3:2];
        read_scan <= step_desc[7:6];
      end
    end else if (info_store && info_write == info_read) begin
      read_size <= ct_desc[3:2];
      read_scan <= ct_desc[7:6];
    end
  end

  // store descriptors, truncated flag from the last transfer
  always @(posedge gclk) begin
    if (ct_fire && ct_first) info_desc[info_write] <= ct_desc;
    if (ct_fire && ct_last) info_desc[info_last][9] <= ct_desc[9];
  end

  // update presence bits and read order
  always @(posedge clk) begin
    if (reset) begin
      present <= 128'd0;
      read_slot <= 7'd0;
      read_hit <= 1'b0;
      read_rank <= 6'd0;
      read_x <= 3'd7;
      read_y <= 3'd7;
      busy <= 2'b00;
      read_request <= 2'b00;
      issued <= 2'b00;
      loaded <= 2'b00;
      out_pair <= 1'b0;
      out_step <= 4'd0;
      group_first <= 2'b00;
      group_last <= 2'b00;
      tr_valid <= 1'b0;
    end else begin
      if (write_set) present[fifo_slot0] <= 1'b1;

      // look up the slot of the next read
      if (read_go) begin
        read_hit <= present[read_slot_next] || (write_set && fifo_slot0 == read_slot_next);
      end else begin
        read_hit <= read_hit || (write_set && fifo_slot0 == read_slot);
      end

      if (read_go) begin
        present[read_slot] <= 1'b0;
        read_slot <= read_slot_next;
        group_first[read_pair] <= (read_rank == 6'd0);
        group_last[read_pair] <= (read_rank == read_final);
        if (read_rank == read_final) begin
          read_rank <= 6'd0;
          read_x <= 3'd7;
          read_y <= 3'd7;
        end else begin
          read_rank <= read_rank + 6'd1;
          read_x <= next_x;
          read_y <= next_y;
        end
      end
      read_request <= {read_go && read_pair, read_go && !read_pair};
      issued <= read_request;
      if (tr_valid && tr_ready && !load) tr_valid <= 1'b0;
      if (load) begin
        tr_valid <= 1'b1;
        if (out_step == LAST_STEP) begin
          out_step <= 4'd0;
          out_pair <= !out_pair;
        end else begin
          out_step <= out_step + 4'd1;
        end
      end
      busy[0] <= (busy[0] && !(load && !out_pair && out_step == LAST_STEP)) || (read_go && !read_pair);
      busy[1] <= (busy[1] && !(load && out_pair && out_step == LAST_STEP)) || (read_go && read_pair);
      loaded[0] <= (loaded[0] && !(load && !out_pair && out_step == LAST_STEP)) || issued[0];
      loaded[1] <= (loaded[1] && !(load && out_pair && out_step == LAST_STEP)) || issued[1];
    end
  end

  // keep group attributes for the output side
  always @(posedge gclk) begin
    if (read_go) begin
      group_desc[read_pair] <= head_desc;
      group_rank_q[read_pair] <= read_final - read_rank;
      group_x[read_pair] <= cur_x;
      group_y[read_pair] <= cur_y;
    end
  end

  // connect the macros, word w of slot s in macro 2*s[0]+w at address s/2
  // Enable, write enable and address are registered, because the macro setup is long and its pins are far from
  // the arbiter. The write data follows the head one cycle later to match.
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_macro
      localparam [1:0] MACRO = m;
      wire write_here = write_go && ({fifo_slot0[0], fifo_word0} == MACRO);
      wire read_here = read_go && (read_pair == MACRO[1]);
      reg       macro_ce;
      reg       macro_we;
      reg [5:0] macro_addr;

      always @(posedge clk) begin
        if (reset) begin
          macro_ce <= 1'b0;
          macro_we <= 1'b0;
        end else begin
          macro_ce <= write_here || read_here;
          macro_we <= write_here;
        end
      end

      always @(posedge gclk) begin
        macro_addr <= write_here ? fifo_slot0[6:1] : read_slot[6:1];
      end

      tq_sram_64x256 u_tile_ram (
        .clk(clk),
        .ce(macro_ce),
        .we(macro_we),
        .addr(macro_addr),
        .wdata(write_data),
        .rdata(macro_rdata[m])
      );
    end
  endgenerate

  // capture read data the cycle after the read
  // The capture registers are clocked only in that cycle, because a macro drives X on its output after a write.
  wire         capture_clk0;
  wire         capture_clk1;
  reg  [511:0] capture0;
  reg  [511:0] capture1;
  tq_clock_gate u_capture_gate0 (
    .clk(clk),
    .enable(issued[0] || reset),
    .test_enable(scan_en),
    .gclk(capture_clk0)
  );
  tq_clock_gate u_capture_gate1 (
    .clk(clk),
    .enable(issued[1] || reset),
    .test_enable(scan_en),
    .gclk(capture_clk1)
  );
  always @(posedge capture_clk0) begin
    capture0 <= {macro_rdata[1], macro_rdata[0]};
  end
  always @(posedge capture_clk1) begin
    capture1 <= {macro_rdata[3], macro_rdata[2]};
  end

  // select lanes of the group in reverse scan
  assign load = loaded[out_pair] && (!tr_valid || tr_ready);
  wire [1:0] out_scan = group_desc[out_pair][7:6];
  wire [511:0] group_data = out_pair ? capture1 : capture0;
  wire [3:0] step_base = (LAST_STEP - out_step) * LANE_COUNT;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [3:0] position = step_base + lane;
      wire [1:0] u = inner_x(out_scan, position);
      wire [1:0] v = inner_y(out_scan, position);
      always @(posedge gclk) begin
        if (load) begin
          tr_coef[32*lane +: 32] <= group_data[32 * {u, v} +: 32];
          tr_x[5*lane +: 5] <= {group_x[out_pair], u};
          tr_y[5*lane +: 5] <= {group_y[out_pair], v};
        end
      end
    end
  endgenerate

  always @(posedge gclk) begin
    if (load) begin
      tr_pos <= {group_rank_q[out_pair], step_base};
      tr_first <= group_first[out_pair] && (out_step == 4'd0);
      tr_last <= group_last[out_pair] && (out_step == LAST_STEP);
      tr_desc <= group_desc[out_pair];
    end
  end

endmodule
