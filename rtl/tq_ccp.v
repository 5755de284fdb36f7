// Cross-component prediction

module tq_ccp #(
  parameter LANES = 4
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               port_reset,
  input  wire               scan_en,

  input  wire               in_valid,
  output reg                in_ready,
  input  wire [67:0]        in_data,
  input  wire               in_first,
  input  wire               in_last,
  input  wire [44:0]        in_desc,

  input  wire               rec_valid,
  output reg                rec_ready,
  input  wire [67:0]        rec_data,

  output wire               ap_valid,
  input  wire               ap_ready,
  output wire [LANES*36-1:0] ap_data,
  output wire               ap_first,
  output wire               ap_last,
  output wire [44:0]        ap_desc
);

  localparam HOLD_DEPTH = 6;
  localparam SCORE_DEPTH = 6;
  localparam SAD_WORDS = 4;
  localparam RECORD_DEPTH = 8;
  localparam SIZE_DEPTH = 16;
  localparam LUMA_AHEAD = 2;
  localparam OUT_DEPTH = 4;

  function [7:0] block_words;
    input [1:0] size;
    block_words = 8'd2 << (2 * size);
  endfunction

  // Shared state, declared ahead of the clock gates
  reg        rec_pin_raw;
  reg        rec_pin_ready;
  reg  [2:0] rec_count;
  reg  [3:0] hold_count;
  reg  [3:0] score_count;
  reg  [2:0] return_count;
  reg  [3:0] record_count;
  reg  [3:0] read_pending;
  reg  [1:0] sad_stage2;
  reg        a_valid;
  reg        h_valid;
  reg        b_valid;
  reg        c_last;
  reg        g_valid;
  reg        p1_valid;
  reg        p2_valid;
  reg  [2:0] out_count;
  reg        stage_valid;
  reg        s_valid;

  wire rec_pin_valid = rec_pin_raw & rec_pin_ready;

  // Clock gates
  wire rec_clk;
  wire data_clk;

  wire busy = in_valid | stage_valid | rec_pin_valid | (rec_count != 3'd0) | (hold_count != 4'd0)
            | (score_count != 4'd0) | (return_count != 3'd0) | (record_count != 4'd0)
            | (read_pending != 4'd0) | (sad_stage2 != 2'd0) | s_valid | a_valid | h_valid | b_valid
            | c_last | g_valid | p1_valid | p2_valid | (out_count != 3'd0);

  tq_clock_gate u_gate_rec (
    .clk        (clk),
    .enable     (reset | rec_ready),
    .test_enable(scan_en),
    .gclk       (rec_clk)
  );

  tq_clock_gate u_gate_data (
    .clk        (clk),
    .enable     (reset | busy),
    .test_enable(scan_en),
    .gclk       (data_clk)
  );

  // Macros
  reg  [3:0]   ram_ce;
  reg  [3:0]   ram_we;
  reg  [5:0]   ram_addr [0:3];
  reg  [255:0] ram_wdata [0:3];
  wire [255:0] ram_rdata [0:3];

  tq_sram_64x256 u_ccp_ram0 (
    .clk  (clk),
    .ce   (ram_ce[0]),
    .we   (ram_we[0]),
    .addr (ram_addr[0]),
    .wdata(ram_wdata[0]),
    .rdata(ram_rdata[0])
  );

  tq_sram_64x256 u_ccp_ram1 (
    .clk  (clk),
    .ce   (ram_ce[1]),
    .we   (ram_we[1]),
    .addr (ram_addr[1]),
    .wdata(ram_wdata[1]),
    .rdata(ram_rdata[1])
  );

  tq_sram_64x256 u_ccp_ram2 (
    .clk  (clk),
    .ce   (ram_ce[2]),
    .we   (ram_we[2]),
    .addr (ram_addr[2]),
    .wdata(ram_wdata[2]),
    .rdata(ram_rdata[2])
  );

  tq_sram_64x256 u_ccp_ram3 (
    .clk  (clk),
    .ce   (ram_ce[3]),
    .we   (ram_we[3]),
    .addr (ram_addr[3]),
    .wdata(ram_wdata[3]),
    .rdata(ram_rdata[3])
  );

  // Register read data straight from the macros
  reg [135:0] ram_q [0:3];
  integer macro;

  always @(posedge data_clk) begin
    for (macro = 0; macro < 4; macro = macro + 1)
      if (read_pending[macro])
        ram_q[macro] <= ram_rdata[macro][135:0];
  end

  // Transform unit counters
  reg [5:0] luma_count;
  reg [5:0] cb_count;
  reg [5:0] cr_count;
  reg [5:0] cr_done;
  reg [7:0] cr_read_words;
  reg [5:0] write_block;
  reg [7:0] write_words;
  reg [7:0] write_previous;
  reg [1:0] luma_size [0:SIZE_DEPTH-1];

  // rY pin registers
  reg [67:0] rec_pin_data;

  always @(posedge rec_clk) begin
    rec_pin_data <= rec_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      rec_pin_raw <= 1'b0;
      rec_pin_ready <= 1'b0;
    end else begin
      rec_pin_raw <= rec_valid;
      rec_pin_ready <= rec_ready;
    end
  end

  // rY skid buffer
  reg  [67:0] rec_entry [0:3];
  reg  [1:0]  rec_write;
  reg  [1:0]  rec_read;
  wire        rec_pop;

  always @(posedge data_clk) begin
    if (rec_pin_valid)
      rec_entry[rec_write] <= rec_pin_data;
  end

  wire [2:0] rec_next = rec_count + {2'd0, rec_pin_valid} - {2'd0, rec_pop};
  wire       rec_room = ({1'b0, rec_next} + {3'd0, rec_ready} + 4'd1) <= 4'd4;

  always @(posedge clk) begin
    if (reset) begin
      rec_count <= 3'd0;
      rec_write <= 2'd0;
      rec_read <= 2'd0;
    end else begin
      rec_count <= rec_next;
      if (rec_pin_valid)
        rec_write <= rec_write + 2'd1;
      if (rec_pop)
        rec_read <= rec_read + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (port_reset)
      rec_ready <= 1'b0;
    else
      rec_ready <= rec_room;
  end

  // Pair rY beats into words
  reg  [5:0]   pair_block;
  reg  [6:0]   pair_word;
  reg          pair_half;
  reg  [67:0]  pair_low;
  reg          wb_valid;
  reg  [6:0]   wb_word;
  reg          wb_last;
  reg  [7:0]   wb_words;
  reg  [135:0] wb_data;
  wire         ry_write_go;

  wire [5:0] pair_lead = luma_count - pair_block;
  wire       pair_known = ~pair_lead[5] & (pair_lead != 6'd0);
  wire [7:0] pair_words = block_words(luma_size[pair_block[3:0]]);
  wire       pair_end = ({1'b0, pair_word} == pair_words - 8'd1);

  assign rec_pop = (rec_count != 3'd0) & pair_known & (~pair_half | ~wb_valid);

  always @(posedge data_clk) begin
    if (rec_pop & ~pair_half)
      pair_low <= rec_entry[rec_read];
    if (rec_pop & pair_half)
      wb_data <= {rec_entry[rec_read], pair_low};
  end

  always @(posedge clk) begin
    if (reset) begin
      pair_block <= 6'd0;
      pair_word <= 7'd0;
      pair_half <= 1'b0;
      wb_valid <= 1'b0;
      wb_word <= 7'd0;
      wb_last <= 1'b0;
      wb_words <= 8'd0;
    end else begin
      if (rec_pop)
        pair_half <= ~pair_half;
      if (rec_pop & pair_half) begin
        wb_word <= pair_word;
        wb_last <= pair_end;
        wb_words <= pair_words;
        if (pair_end) begin
          pair_word <= 7'd0;
          pair_block <= pair_block + 6'd1;
        end else begin
          pair_word <= pair_word + 7'd1;
        end
      end
      if (rec_pop & pair_half)
        wb_valid <= 1'b1;
      else if (ry_write_go)
        wb_valid <= 1'b0;
    end
  end

  // Write rY only where the previous transform unit no longer needs it
  wire [5:0] release_lead = cr_done - write_block;
  wire       release_all = ~release_lead[5];
  wire       release_word = (release_lead == 6'h3f)
                          & (({1'b0, wb_word} >= write_previous) | ({1'b0, wb_word} < cr_read_words));
  wire       wb_permit = wb_valid & (release_all | release_word);

  always @(posedge clk) begin
    if (reset) begin
      write_block <= 6'd0;
      write_words <= 8'd0;
      write_previous <= 8'd0;
    end else if (ry_write_go) begin
      if (wb_last) begin
        write_block <= write_block + 6'd1;
        write_words <= 8'd0;
        write_previous <= wb_words;
      end else begin
        write_words <= write_words + 8'd1;
      end
    end
  end

  // Input stage
  reg         spare_valid;
  reg  [67:0] stage_data;
  reg         stage_first;
  reg         stage_last;
  reg  [44:0] stage_desc;
  reg         stage_ccp;
  reg  [5:0]  stage_unit;
  reg  [67:0] spare_data;
  reg         spare_first;
  reg         spare_last;
  reg  [44:0] spare_desc;
  reg         spare_ccp;
  reg  [5:0]  spare_unit;
  wire        accept;

  wire take = in_valid & in_ready;
  wire stage_free = ~stage_valid | accept;
  wire spare_next = stage_free ? (spare_valid & take) : (spare_valid | take);

  // Look up the luma blocks of the next Cb and Cr blocks
  wire [5:0] cb_lead = luma_count - cb_count;
  wire [5:0] cr_lead = luma_count - cr_count;
  reg        cb_known;
  reg        cr_known;
  reg  [1:0] cb_size;
  reg  [1:0] cr_size;

  always @(posedge clk) begin
    if (reset) begin
      cb_known <= 1'b0;
      cr_known <= 1'b0;
      cb_size <= 2'd0;
      cr_size <= 2'd0;
    end else begin
      cb_known <= ~cb_lead[5] & (cb_lead != 6'd0);
      cr_known <= ~cr_lead[5] & (cr_lead != 6'd0);
      cb_size <= luma_size[cb_count[3:0]];
      cr_size <= luma_size[cr_count[3:0]];
    end
  end

  // Decode the CCP choice of a first beat as it is taken.
  // The counts and luma sizes change only when a first beat is accepted, and the lookup above lags them by
  // a cycle. Every block has at least four beats and the stage holds two, so the previous first beat was
  // accepted at least two cycles before the next one is taken.
  wire [1:0] take_component = in_desc[1:0];
  wire       take_cb = (take_component == 2'd1);
  wire [5:0] take_unit = take_cb ? cb_count : cr_count;
  wire       take_known = take_cb ? cb_known : cr_known;
  wire [1:0] take_size = take_cb ? cb_size : cr_size;
  wire       take_ccp = in_desc[8] & (take_component != 2'd0) & take_known & (take_size == in_desc[3:2]);

  always @(posedge data_clk) begin
    if (take) begin
      spare_data <= in_data;
      spare_first <= in_first;
      spare_last <= in_last;
      spare_desc <= in_desc;
      spare_ccp <= take_ccp;
      spare_unit <= take_unit;
    end
    if (stage_free & spare_valid) begin
      stage_data <= spare_data;
      stage_first <= spare_first;
      stage_last <= spare_last;
      stage_desc <= spare_desc;
      stage_ccp <= spare_ccp;
      stage_unit <= spare_unit;
    end else if (stage_free & take) begin
      stage_data <= in_data;
      stage_first <= in_first;
      stage_last <= in_last;
      stage_desc <= in_desc;
      stage_ccp <= take_ccp;
      stage_unit <= take_unit;
    end
  end

  // Drive ready from a flop, so a beat taken while it is high always has room
  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (stage_free)
        stage_valid <= spare_valid | take;
      spare_valid <= spare_next;
      in_ready <= ~spare_next;
    end
  end

  // Beat classification
  reg        block_ccp;
  reg [5:0]  block_unit;
  reg [7:0]  block_beat;
  reg [2:0]  block_record;
  reg [2:0]  record_tail;
  reg [2:0]  record_head;
  reg [3:0]  request_count;
  reg [2:0]  sad_words;

  wire [1:0] beat_component = stage_desc[1:0];
  wire [1:0] beat_size = stage_desc[3:2];
  wire       beat_luma = (beat_component == 2'd0);
  wire       beat_cb = (beat_component == 2'd1);
  wire       beat_cr = (beat_component == 2'd2);

  wire       beat_ccp = stage_first ? stage_ccp : block_ccp;
  wire [5:0] beat_unit = stage_first ? stage_unit : block_unit;
  wire [7:0] beat_index = stage_first ? 8'd0 : block_beat;
  wire [2:0] beat_record = stage_first ? record_tail : block_record;
  wire       beat_odd = beat_index[0];

  // rY of the beat's word is written
  wire [5:0] ry_lead = write_block - beat_unit;
  wire       ry_present = (~ry_lead[5] & (ry_lead != 6'd0))
                        | ((ry_lead == 6'd0) & (write_words > {1'b0, beat_index[7:1]}));

  // Luma sizes stay until both the rY writer and the Cr blocks are past them
  wire [5:0] size_tail = ((cr_count - write_block) >= 6'd32) ? cr_count : write_block;
  wire [5:0] size_fill = luma_count - size_tail;
  wire       size_room = size_fill[5] | (size_fill < SIZE_DEPTH);

  // Take a luma block only once the Cr block of the transform unit two before it has been taken
  // The levels of luma block j can wait at the port until rY of block j - 1 has been taken, and that rY is
  // written only behind the apply read of Cr block j - 2. Taken after that Cr block, block j and whatever the
  // stream sends before it are behind that read in the pipeline and cannot stand in its way.
  wire [5:0] ahead_fill = luma_count - cr_count;
  wire       ahead_room = ahead_fill[5] | (ahead_fill < LUMA_AHEAD);

  wire score_room = (score_count < SCORE_DEPTH);
  wire sad_room = (sad_words < SAD_WORDS);
  wire hold_room = (hold_count < HOLD_DEPTH);
  wire record_room = (record_count < RECORD_DEPTH);

  wire ccp_ok = ~beat_ccp | (ry_present & score_room & (beat_odd | sad_room));
  wire first_ok = ~stage_first | (record_room & (~beat_luma | (size_room & ahead_room)));
  wire beat_ok = (~beat_odd | hold_room) & ccp_ok & first_ok;

  assign accept = stage_valid & beat_ok;
  wire score_push = accept & beat_ccp;
  wire request_push = score_push & ~beat_odd;

  always @(posedge clk) begin
    if (reset) begin
      block_ccp <= 1'b0;
      block_unit <= 6'd0;
      block_beat <= 8'd0;
      block_record <= 3'd0;
      luma_count <= 6'd0;
      cb_count <= 6'd0;
      cr_count <= 6'd0;
    end else if (accept) begin
      block_beat <= beat_index + 8'd1;
      if (stage_first) begin
        block_ccp <= stage_ccp;
        block_unit <= stage_unit;
        block_record <= record_tail;
        if (beat_luma)
          luma_count <= luma_count + 6'd1;
        if (beat_cb)
          cb_count <= cb_count + 6'd1;
        if (beat_cr)
          cr_count <= cr_count + 6'd1;
      end
    end
  end

  integer slot;

  always @(posedge clk) begin
    if (reset) begin
      for (slot = 0; slot < SIZE_DEPTH; slot = slot + 1)
        luma_size[slot] <= 2'd0;
    end else if (accept & stage_first & beat_luma) begin
      luma_size[luma_count[3:0]] <= beat_size;
    end
  end

  // Pair input beats into words for the hold buffer
  reg  [67:0]  input_low;
  reg  [135:0] hold_entry [0:HOLD_DEPTH-1];
  reg  [2:0]   hold_write;
  reg  [2:0]   hold_read;
  wire         hold_push = accept & beat_odd;
  wire         fifo_write_go;

  // Fill the free slots ahead of the handshake, which only moves the pointers.
  always @(posedge data_clk) begin
    if (~beat_odd)
      input_low <= stage_data;
    if (hold_room)
      hold_entry[hold_write] <= {stage_data, input_low};
  end

  always @(posedge clk) begin
    if (reset) begin
      hold_count <= 4'd0;
      hold_write <= 3'd0;
      hold_read <= 3'd0;
    end else begin
      hold_count <= hold_count + {3'd0, hold_push} - {3'd0, fifo_write_go};
      if (hold_push)
        hold_write <= (hold_write == HOLD_DEPTH - 1) ? 3'd0 : hold_write + 3'd1;
      if (fifo_write_go)
        hold_read <= (hold_read == HOLD_DEPTH - 1) ? 3'd0 : hold_read + 3'd1;
    end
  end

  // Block records, in stream order
  reg [44:0] record_desc [0:RECORD_DEPTH-1];
  reg [7:0]  record_words [0:RECORD_DEPTH-1];
  reg [2:0]  record_code [0:RECORD_DEPTH-1];
  reg [RECORD_DEPTH-1:0] record_sign;
  reg [RECORD_DEPTH-1:0] record_ccp;
  reg [RECORD_DEPTH-1:0] record_cr;
  reg [RECORD_DEPTH-1:0] record_weighed;
  reg  [2:0] g_record;
  reg  [3:0] final_index;
  wire       record_pop;

  always @(posedge data_clk) begin
    if (stage_first & record_room) begin
      record_desc[record_tail] <= {stage_desc[44:9], stage_ccp, stage_desc[7:0]};
      record_words[record_tail] <= block_words(beat_size);
    end
    if (accept & stage_last)
      record_desc[beat_record][9] <= stage_desc[9];
  end

  always @(posedge clk) begin
    if (reset) begin
      record_count <= 4'd0;
      record_tail <= 3'd0;
      record_head <= 3'd0;
      record_sign <= {RECORD_DEPTH{1'b0}};
      record_ccp <= {RECORD_DEPTH{1'b0}};
      record_cr <= {RECORD_DEPTH{1'b0}};
      record_weighed <= {RECORD_DEPTH{1'b0}};
      for (slot = 0; slot < RECORD_DEPTH; slot = slot + 1)
        record_code[slot] <= 3'd0;
    end else begin
      record_count <= record_count + {3'd0, accept & stage_first} - {3'd0, record_pop};
      if (accept & stage_first) begin
        record_tail <= record_tail + 3'd1;
        record_ccp[record_tail] <= stage_ccp;
        record_cr[record_tail] <= beat_cr;
        record_weighed[record_tail] <= ~stage_ccp;
        record_code[record_tail] <= 3'd0;
        record_sign[record_tail] <= 1'b0;
      end
      if (record_pop)
        record_head <= record_head + 3'd1;
      if (g_valid) begin
        record_weighed[g_record] <= 1'b1;
        record_code[g_record] <= final_index[3:1] + {2'd0, final_index[0]};
        record_sign[g_record] <= ~final_index[0] & (final_index != 4'd0);
      end
    end
  end

  // SAD rY requests
  reg  [6:0] request_word [0:3];
  reg  [1:0] request_write;
  reg  [1:0] request_read;
  wire [6:0] request_head = request_word[request_read];
  wire       sad_go;

  always @(posedge data_clk) begin
    if (request_push)
      request_word[request_write] <= beat_index[7:1];
  end

  always @(posedge clk) begin
    if (reset) begin
      request_count <= 4'd0;
      request_write <= 2'd0;
      request_read <= 2'd0;
    end else begin
      request_count <= request_count + {3'd0, request_push} - {3'd0, sad_go};
      if (request_push)
        request_write <= request_write + 2'd1;
      if (sad_go)
        request_read <= request_read + 2'd1;
    end
  end

  // Chroma beats waiting for their rY word
  reg  [73:0] score_entry [0:SCORE_DEPTH-1];
  reg  [2:0]  score_write;
  reg  [2:0]  score_read;
  wire        score_pop;

  always @(posedge data_clk) begin
    if (score_room)
      score_entry[score_write] <= {beat_record, stage_last, beat_index == 8'd0, beat_odd, stage_data};
  end

  always @(posedge clk) begin
    if (reset) begin
      score_count <= 4'd0;
      score_write <= 3'd0;
      score_read <= 3'd0;
    end else begin
      score_count <= score_count + {3'd0, score_push} - {3'd0, score_pop};
      if (score_push)
        score_write <= (score_write == SCORE_DEPTH - 1) ? 3'd0 : score_write + 3'd1;
      if (score_pop)
        score_read <= (score_read == SCORE_DEPTH - 1) ? 3'd0 : score_read + 3'd1;
    end
  end

  // rY words returned for scoring
  reg  [135:0] return_entry [0:3];
  reg  [1:0]   return_write;
  reg  [1:0]   return_read;
  reg  [1:0]   sad_stage1;
  wire         return_push = (sad_stage2 != 2'd0);
  wire         return_pop;

  always @(posedge data_clk) begin
    if (return_push)
      return_entry[return_write] <= sad_stage2[1] ? ram_q[1] : ram_q[0];
  end

  always @(posedge clk) begin
    if (reset) begin
      return_count <= 3'd0;
      return_write <= 2'd0;
      return_read <= 2'd0;
      sad_words <= 3'd0;
    end else begin
      return_count <= return_count + {2'd0, return_push} - {2'd0, return_pop};
      if (return_push)
        return_write <= return_write + 2'd1;
      if (return_pop)
        return_read <= return_read + 2'd1;
      sad_words <= sad_words + {2'd0, request_push} - {2'd0, return_pop};
    end
  end

  // Score stage A, differences for the nine weights
  wire [73:0]  score_head = score_entry[score_read];
  wire [135:0] return_head = return_entry[return_read];
  wire         score_fire = (score_count != 4'd0) & (return_count != 3'd0);
  wire [67:0]  score_chroma = score_head[67:0];
  wire [67:0]  score_luma = score_head[68] ? return_head[135:68] : return_head[67:0];

  assign score_pop = score_fire;
  assign return_pop = score_fire & score_head[68];

  // Register the operands off the FIFO heads
  reg  [67:0] s_chroma;
  reg  [67:0] s_luma;
  reg         s_first;
  reg         s_last;
  reg  [2:0]  s_record;

  always @(posedge data_clk) begin
    if (score_fire) begin
      s_chroma <= score_chroma;
      s_luma <= score_luma;
      s_first <= score_head[69];
      s_last <= score_head[70];
      s_record <= score_head[73:71];
    end
  end

  reg  [18:0] difference [0:35];
  reg  [18:0] a_difference [0:35];
  reg         a_first;
  reg         a_last;
  reg  [2:0]  a_record;

  integer lane;
  integer weight;
  integer shift;
  reg signed [16:0] chroma_sample;
  reg signed [16:0] luma_sample;
  reg signed [16:0] luma_shifted;
  reg               luma_fraction;

  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      chroma_sample = s_chroma[17*lane +: 17];
      luma_sample = s_luma[17*lane +: 17];
      for (weight = 0; weight < 9; weight = weight + 1) begin
        shift = 3 - (weight - 1) / 2;
        luma_shifted = luma_sample >>> shift;
        luma_fraction = (luma_sample & ((17'sd1 <<< shift) - 17'sd1)) != 17'sd0;
        if (weight == 0)
          difference[9*lane + weight] = {{2{chroma_sample[16]}}, chroma_sample};
        else if (weight % 2 == 1)
          difference[9*lane + weight] = {{2{chroma_sample[16]}}, chroma_sample}
                                      - {{2{luma_shifted[16]}}, luma_shifted};
        else
          difference[9*lane + weight] = {{2{chroma_sample[16]}}, chroma_sample}
                                      + {{2{luma_shifted[16]}}, luma_shifted}
                                      + {18'd0, luma_fraction};
      end
    end
  end

  always @(posedge data_clk) begin
    if (s_valid) begin
      for (lane = 0; lane < 36; lane = lane + 1)
        a_difference[lane] <= difference[lane];
      a_first <= s_first;
      a_last <= s_last;
      a_record <= s_record;
    end
  end

  // Score stage H, sums of absolute differences of lanes 0 and 1 and of lanes 2 and 3
  reg [18:0] half_sum [0:17];
  reg [18:0] h_sum [0:17];
  reg        h_first;
  reg        h_last;
  reg [2:0]  h_record;
  reg [18:0] low_difference;
  reg [18:0] high_difference;
  integer    half;

  // Add a negative difference as its ones' complement and carry in the missing one, so no negation
  // precedes the adder.
  always @(*) begin
    for (weight = 0; weight < 9; weight = weight + 1) begin
      for (half = 0; half < 2; half = half + 1) begin
        low_difference = a_difference[18*half + weight];
        high_difference = a_difference[18*half + 9 + weight];
        half_sum[2*weight + half] = {1'b0, low_difference[17:0] ^ {18{low_difference[18]}}}
                                  + {1'b0, high_difference[17:0] ^ {18{high_difference[18]}}}
                                  + {18'd0, low_difference[18]} + {18'd0, high_difference[18]};
      end
    end
  end

  always @(posedge data_clk) begin
    if (a_valid) begin
      for (slot = 0; slot < 18; slot = slot + 1)
        h_sum[slot] <= half_sum[slot];
      h_first <= a_first;
      h_last <= a_last;
      h_record <= a_record;
    end
  end

  // Score stage B, sum of absolute differences of the beat
  reg [20:0] b_sum [0:8];
  reg        b_first;
  reg        b_last;
  reg [2:0]  b_record;

  always @(posedge data_clk) begin
    if (h_valid) begin
      for (weight = 0; weight < 9; weight = weight + 1)
        b_sum[weight] <= {2'd0, h_sum[2*weight]} + {2'd0, h_sum[2*weight + 1]};
      b_first <= h_first;
      b_last <= h_last;
      b_record <= h_record;
    end
  end

  // Score stage C, block sums
  reg [27:0] total [0:8];
  reg [2:0]  c_record;

  always @(posedge data_clk) begin
    if (b_valid) begin
      for (weight = 0; weight < 9; weight = weight + 1)
        total[weight] <= (b_first ? 28'd0 : total[weight]) + {7'd0, b_sum[weight]};
      c_record <= b_record;
    end
  end

  // Pick the first least sum, three weights at a time
  reg [27:0] group_best [0:2];
  reg [3:0]  group_index [0:2];
  reg [27:0] g_best [0:2];
  reg [3:0]  g_index [0:2];
  integer    group;

  always @(*) begin
    for (group = 0; group < 3; group = group + 1) begin
      if (total[3*group] <= total[3*group + 1] && total[3*group] <= total[3*group + 2]) begin
        group_best[group] = total[3*group];
        group_index[group] = 4'd3 * group[3:0];
      end else if (total[3*group + 1] <= total[3*group + 2]) begin
        group_best[group] = total[3*group + 1];
        group_index[group] = 4'd3 * group[3:0] + 4'd1;
      end else begin
        group_best[group] = total[3*group + 2];
        group_index[group] = 4'd3 * group[3:0] + 4'd2;
      end
    end
  end

  always @(posedge data_clk) begin
    if (c_last) begin
      for (group = 0; group < 3; group = group + 1) begin
        g_best[group] <= group_best[group];
        g_index[group] <= group_index[group];
      end
      g_record <= c_record;
    end
  end

  always @(*) begin
    if (g_best[0] <= g_best[1] && g_best[0] <= g_best[2])
      final_index = g_index[0];
    else if (g_best[1] <= g_best[2])
      final_index = g_index[1];
    else
      final_index = g_index[2];
  end

  always @(posedge clk) begin
    if (reset) begin
      s_valid <= 1'b0;
      a_valid <= 1'b0;
      h_valid <= 1'b0;
      b_valid <= 1'b0;
      c_last <= 1'b0;
      g_valid <= 1'b0;
    end else begin
      s_valid <= score_fire;
      a_valid <= s_valid;
      h_valid <= a_valid;
      b_valid <= h_valid;
      c_last <= b_valid & b_last;
      g_valid <= c_last;
    end
  end

  // Block FIFO pointers
  reg  [7:0] fifo_write;
  reg  [7:0] fifo_read;
  reg  [6:0] read_word;
  wire [7:0] fifo_fill = fifo_write - fifo_read;

  // Read side, one word a cycle
  wire       head_ccp = record_ccp[record_head];
  wire [2:0] head_code = record_code[record_head];
  wire [7:0] head_words = record_words[record_head];
  wire       head_last = ({1'b0, read_word} == head_words - 8'd1);
  wire [2:0] credit_used = out_count + {2'd0, p1_valid} + {2'd0, p2_valid};
  wire       issue = (record_count != 4'd0) & record_weighed[record_head] & (fifo_fill != 8'd0)
                   & (credit_used < OUT_DEPTH);
  wire       ry_read = issue & head_ccp & (head_code != 3'd0);

  assign record_pop = issue & head_last;

  always @(posedge clk) begin
    if (reset) begin
      fifo_read <= 8'd0;
      read_word <= 7'd0;
      cr_done <= 6'd0;
      cr_read_words <= 8'd0;
    end else if (issue) begin
      fifo_read <= fifo_read + 8'd1;
      read_word <= head_last ? 7'd0 : read_word + 7'd1;
      if (record_cr[record_head]) begin
        if (head_last) begin
          cr_done <= cr_done + 6'd1;
          cr_read_words <= 8'd0;
        end else begin
          cr_read_words <= {1'b0, read_word} + 8'd1;
        end
      end
    end
  end

  // Macro access, apply reads first, then SAD reads, then writes
  assign sad_go = (request_count != 4'd0) & ~(ry_read & (read_word[0] == request_head[0]));
  assign ry_write_go = wb_permit & ~(ry_read & (read_word[0] == wb_word[0]))
                     & ~(sad_go & (request_head[0] == wb_word[0]));
  assign fifo_write_go = (hold_count != 4'd0) & ~fifo_fill[7] & ~(issue & (fifo_read[0] == fifo_write[0]));

  wire [135:0] hold_head = hold_entry[hold_read];

  always @(*) begin
    for (macro = 0; macro < 2; macro = macro + 1) begin
      ram_ce[macro] = (ry_read & (read_word[0] == macro[0]))
                    | (sad_go & (request_head[0] == macro[0]))
                    | (ry_write_go & (wb_word[0] == macro[0]));
      ram_we[macro] = ry_write_go & (wb_word[0] == macro[0]);
      if (ry_read & (read_word[0] == macro[0]))
        ram_addr[macro] = read_word[6:1];
      else if (sad_go & (request_head[0] == macro[0]))
        ram_addr[macro] = request_head[6:1];
      else
        ram_addr[macro] = wb_word[6:1];
      ram_wdata[macro] = {120'd0, wb_data};
    end
    for (macro = 2; macro < 4; macro = macro + 1) begin
      ram_ce[macro] = (issue & (fifo_read[0] == macro[0]))
                    | (fifo_write_go & (fifo_write[0] == macro[0]));
      ram_we[macro] = fifo_write_go & (fifo_write[0] == macro[0]);
      ram_addr[macro] = (issue & (fifo_read[0] == macro[0])) ? fifo_read[6:1] : fifo_write[6:1];
      ram_wdata[macro] = {120'd0, hold_head};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      fifo_write <= 8'd0;
      read_pending <= 4'd0;
      sad_stage1 <= 2'd0;
      sad_stage2 <= 2'd0;
    end else begin
      if (fifo_write_go)
        fifo_write <= fifo_write + 8'd1;
      read_pending <= ram_ce & ~ram_we;
      sad_stage1 <= {sad_go & request_head[0], sad_go & ~request_head[0]};
      sad_stage2 <= sad_stage1;
    end
  end

  // Apply pipeline
  reg        p1_fifo_macro;
  reg        p1_ry_macro;
  reg        p1_first;
  reg        p1_last;
  reg [44:0] p1_desc;
  reg [2:0]  p1_code;
  reg        p1_sign;
  reg        p2_fifo_macro;
  reg        p2_ry_macro;
  reg        p2_first;
  reg        p2_last;
  reg [44:0] p2_desc;
  reg [2:0]  p2_code;
  reg        p2_sign;

  always @(posedge data_clk) begin
    if (issue) begin
      p1_fifo_macro <= fifo_read[0];
      p1_ry_macro <= read_word[0];
      p1_first <= (read_word == 7'd0);
      p1_last <= head_last;
      p1_desc <= {record_desc[record_head][44:37], record_sign[record_head], head_code,
                  record_desc[record_head][32:0]};
      p1_code <= head_ccp ? head_code : 3'd0;
      p1_sign <= record_sign[record_head];
    end
    if (p1_valid) begin
      p2_fifo_macro <= p1_fifo_macro;
      p2_ry_macro <= p1_ry_macro;
      p2_first <= p1_first;
      p2_last <= p1_last;
      p2_desc <= p1_desc;
      p2_code <= p1_code;
      p2_sign <= p1_sign;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
      p2_valid <= p1_valid;
    end
  end

  // Subtract the weighted rY
  wire [135:0] apply_chroma = p2_fifo_macro ? ram_q[3] : ram_q[2];
  wire [135:0] apply_luma = p2_ry_macro ? ram_q[1] : ram_q[0];
  reg  [143:0] applied;
  reg signed [16:0] apply_c;
  reg signed [16:0] apply_y;
  reg signed [16:0] apply_shifted;
  reg               apply_fraction;
  reg        [17:0] apply_operand;
  reg               apply_carry;
  integer           sample;

  always @(*) begin
    for (sample = 0; sample < 8; sample = sample + 1) begin
      apply_c = apply_chroma[17*sample +: 17];
      apply_y = apply_luma[17*sample +: 17];
      apply_shifted = apply_y >>> (4 - p2_code);
      apply_fraction = (apply_y & ((17'sd1 <<< (4 - p2_code)) - 17'sd1)) != 17'sd0;
      if (p2_code == 3'd0) begin
        apply_operand = 18'd0;
        apply_carry = 1'b0;
      end else if (p2_sign) begin
        apply_operand = {apply_shifted[16], apply_shifted};
        apply_carry = apply_fraction;
      end else begin
        apply_operand = ~{apply_shifted[16], apply_shifted};
        apply_carry = 1'b1;
      end
      applied[18*sample +: 18] = {apply_c[16], apply_c} + apply_operand + {17'd0, apply_carry};
    end
  end

  // Output queue, head in entry 0
  reg [190:0] out_entry [0:OUT_DEPTH-1];
  reg         out_half;
  wire        out_take = ap_valid & ap_ready & ((LANES == 4) | out_half);
  wire [190:0] out_new = {p2_first, p2_last, p2_desc, applied};
  integer     place;

  always @(posedge data_clk) begin
    for (place = 0; place < OUT_DEPTH; place = place + 1) begin
      if (out_take) begin
        if (p2_valid && out_count == place[2:0] + 3'd1)
          out_entry[place] <= out_new;
        else if (place < OUT_DEPTH - 1)
          out_entry[place] <= out_entry[place + 1];
      end else if (p2_valid && out_count == place[2:0]) begin
        out_entry[place] <= out_new;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      out_count <= 3'd0;
      out_half <= 1'b0;
    end else begin
      out_count <= out_count + {2'd0, p2_valid} - {2'd0, out_take};
      if (ap_valid & ap_ready & (LANES == 2))
        out_half <= ~out_half;
    end
  end

  wire [190:0] out_head = out_entry[0];

  assign ap_valid = (out_count != 3'd0);
  assign ap_desc = out_head[188:144];

  generate
    if (LANES == 4) begin : g_full
      assign ap_data = out_head[143:0];
      assign ap_first = out_head[190];
      assign ap_last = out_head[189];
    end else begin : g_half
      assign ap_data = out_half ? out_head[143:72] : out_head[71:0];
      assign ap_first = out_head[190] & ~out_half;
      assign ap_last = out_head[189] & out_half;
    end
  endgenerate

endmodule
