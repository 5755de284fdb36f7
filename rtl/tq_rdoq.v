// Quantizer and trellis
module tq_rdoq #(
  parameter LANES = 4,
  parameter CREDITS = 24
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,

  input  wire                 tr_valid,
  output wire                 tr_ready,
  input  wire [LANES*32-1:0]  tr_coef,
  input  wire [LANES*5-1:0]   tr_x,
  input  wire [LANES*5-1:0]   tr_y,
  input  wire [9:0]           tr_pos,
  input  wire                 tr_first,
  input  wire                 tr_last,
  input  wire [44:0]          tr_desc,

  input  wire                 tok_valid,
  output wire                 tok_ready,
  input  wire [63:0]          tok_data,

  output wire                 tw_en,
  output wire [13:0]          tw_addr,
  output wire [9:0]           tw_data,
  output wire [13:0]          trd_addr,
  input  wire [9:0]           trd_data,
  input  wire [239:0]         sig_flat,
  input  wire [959:0]         gt1_flat,
  input  wire [239:0]         gt2_flat,
  input  wire [599:0]         last_flat,

  output reg                  lv_valid,
  output reg                  lv_response,
  output reg                  lv_last,
  output reg                  lv_upper,
  output reg  [LANES*24-1:0]  lv_data,
  output reg  [15:0]          lv_trailer,
  input  wire                 lv_credit
);

  genvar i;
  genvar j;

  // quantizer scale for qp % 6
  function [14:0] scale;
    input [2:0] remainder;
    begin
      case (remainder)
        3'd0: scale = 15'd26214;
        3'd1: scale = 15'd23302;
        3'd2: scale = 15'd20560;
        3'd3: scale = 15'd18396;
        3'd4: scale = 15'd16384;
        default: scale = 15'd14564;
      endcase
    end
  endfunction

  // last position prefix group of a coordinate
  function [3:0] prefix_group;
    input [4:0] p;
    begin
      if (p < 5'd4) prefix_group = {2'b00, p[1:0]};
      else if (p < 5'd6) prefix_group = 4'd4;
      else if (p < 5'd8) prefix_group = 4'd5;
      else if (p < 5'd12) prefix_group = 4'd6;
      else if (p < 5'd16) prefix_group = 4'd7;
      else if (p < 5'd24) prefix_group = 4'd8;
      else prefix_group = 4'd9;
    end
  endfunction

  // last position suffix length of a coordinate
  function [1:0] suffix_length;
    input [4:0] p;
    begin
      if (p < 5'd4) suffix_length = 2'd0;
      else if (p < 5'd8) suffix_length = 2'd1;
      else if (p < 5'd16) suffix_length = 2'd2;
      else suffix_length = 2'd3;
    end
  endfunction

  // bits of the remainder binarization
  // The limited prefix of extended precision processing escapes at u of 130, after which every value takes 32 bins.
  function [5:0] remainder_bits;
    input [21:0] u;
    input [2:0]  k;
    reg   [21:0] excess;
    reg   [4:0]  msb;
    integer      b;
    begin
      excess = u - 22'd2;
      msb = 5'd0;
      for (b = 1; b < 22; b = b + 1) begin
        if (excess[b]) msb = b[4:0];
      end
      if (u < 22'd3) remainder_bits = {1'b0, u[4:0]} + 6'd1 + {3'b000, k};
      else if (u >= 22'd130) remainder_bits = 6'd32;
      else remainder_bits = {msb, 1'b0} + 6'd4 + {3'b000, k};
    end
  endfunction

  // pipeline control, valid and token markers on the free clock
  localparam STAGES = 19;
  reg  [STAGES-1:0] valid;
  reg  [STAGES-1:0] token;
  reg  [STAGES-1:0] reading;

  // per transfer attributes on the gated clock
  reg  [STAGES-1:0] first;
  reg  [STAGES-1:0] last;
  reg  [9:0]        pos     [0:STAGES-1];
  reg  [1:0]        cidx    [0:STAGES-1];
  reg  [1:0]        size    [0:STAGES-1];
  reg  [15:0]       lambda  [0:STAGES-1];
  reg  [4:0]        tail    [0:STAGES-1];

  // stages that use the attributes
  localparam A = 0;
  localparam F = 5;
  localparam G = 6;
  localparam J = 9;
  localparam Q = 16;
  localparam R = 17;

  // vertical scan flag up to the last position lookup
  reg  [F:0]        vertical;

  // input skid
  // The tiles see only the registered spare state as ready, so the token and credit checks end in this unit.
  reg                 spare_valid;
  reg  [LANES*32-1:0] spare_coef;
  reg  [LANES*5-1:0]  spare_x;
  reg  [LANES*5-1:0]  spare_y;
  reg  [9:0]          spare_pos;
  reg                 spare_first;
  reg                 spare_last;
  reg  [44:0]         spare_desc;

  wire                beat_valid = spare_valid || tr_valid;
  wire [LANES*32-1:0] beat_coef = spare_valid ? spare_coef : tr_coef;
  wire [LANES*5-1:0]  beat_x = spare_valid ? spare_x : tr_x;
  wire [LANES*5-1:0]  beat_y = spare_valid ? spare_y : tr_y;
  wire [9:0]          beat_pos = spare_valid ? spare_pos : tr_pos;
  wire                beat_first = spare_valid ? spare_first : tr_first;
  wire                beat_last = spare_valid ? spare_last : tr_last;
  wire [44:0]         beat_desc = spare_valid ? spare_desc : tr_desc;

  assign tr_ready = !spare_valid;

  // unit clock gate
  wire gclk;
  wire unit_enable = reset || beat_valid || (valid != {STAGES{1'b0}});
  tq_clock_gate u_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // token queue, entries wait for injection and then for the lookup stage
  reg  [55:0] token_entry [0:15];
  reg  [3:0]  token_write;
  reg  [3:0]  token_inject;
  reg  [3:0]  token_apply;
  reg  [4:0]  token_count;
  reg  [4:0]  token_waiting_count;
  reg  [3:0]  read_flight;
  reg  [7:0]  blocks_started;
  reg         in_block;
  reg  [5:0]  credits;
  reg         token_room;

  wire [55:0] inject_entry = token_entry[token_inject];
  wire        token_waiting = (token_waiting_count != 5'd0);
  wire [7:0]  inject_seq = inject_entry[55:48];
  wire        inject_read = (inject_entry[1:0] != 2'd0);
  wire        token_due = token_waiting && (inject_seq == blocks_started) && !in_block;
  wire        credit_ok = (credits != 6'd0);
  wire        inject = token_due && (!inject_read || (credit_ok && read_flight != 4'd8));
  wire        beat_ready;
  wire        beat_fire = beat_valid && beat_ready;
  wire        token_take = tok_valid && tok_ready;

  // hold a block start while a token in front of it is queued or offered
  // Tokens are injected as markers and act at the lookup stage, between the same two blocks as at ingress.
  wire        token_offered = tok_valid && (tok_data[55:48] == blocks_started);
  assign tok_ready = token_room;
  assign beat_ready = credit_ok && !token_due && !(token_offered && !in_block);

  // count tokens and credits
  wire token_applied = valid[G] && token[G];
  wire token_leaves = valid[R] && token[R];
  wire read_leaves = token_leaves && reading[R];
  wire [4:0] token_count_next = token_count + {4'b0000, token_take} - {4'b0000, token_applied};
  always @(posedge clk) begin
    if (reset) begin
      token_write <= 4'd0;
      token_inject <= 4'd0;
      token_apply <= 4'd0;
      token_count <= 5'd0;
      token_waiting_count <= 5'd0;
      read_flight <= 4'd0;
      blocks_started <= 8'd0;
      in_block <= 1'b0;
      credits <= CREDITS;
      token_room <= 1'b1;
      spare_valid <= 1'b0;
    end else begin
      if (token_take) token_write <= token_write + 4'd1;
      if (inject) token_inject <= token_inject + 4'd1;
      if (token_applied) token_apply <= token_apply + 4'd1;
      token_count <= token_count_next;
      token_room <= (token_count_next != 5'd16);
      token_waiting_count <= token_waiting_count + {4'b0000, token_take} - {4'b0000, inject};
      read_flight <= read_flight + {3'b000, inject && inject_read} - {3'b000, read_leaves};
      if (beat_fire && beat_first) begin
        blocks_started <= blocks_started + 8'd1;
        in_block <= 1'b1;
      end
      if (beat_fire && beat_last) in_block <= 1'b0;
      credits <= credits - {5'd0, beat_fire || (inject && inject_read)} + {5'd0, lv_credit};
      if (beat_ready) spare_valid <= 1'b0;
      else if (tr_valid) spare_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (token_take) token_entry[token_write] <= tok_data[55:0];
  end

  // hold a transfer that arrives while the trellis is stalled
  always @(posedge gclk) begin
    if (!spare_valid) begin
      spare_coef <= tr_coef;
      spare_x <= tr_x;
      spare_y <= tr_y;
      spare_pos <= tr_pos;
      spare_first <= tr_first;
      spare_last <= tr_last;
      spare_desc <= tr_desc;
    end
  end

  // advance the markers
  always @(posedge clk) begin
    if (reset) begin
      valid <= {STAGES{1'b0}};
      token <= {STAGES{1'b0}};
      reading <= {STAGES{1'b0}};
    end else begin
      valid <= {valid[STAGES-2:0], beat_fire || inject};
      token <= {token[STAGES-2:0], inject};
      reading <= {reading[STAGES-2:0], inject && inject_read};
    end
  end

  // carry transfer attributes
  integer s;
  always @(posedge gclk) begin
    first[A] <= beat_first;
    last[A] <= beat_last;
    pos[A] <= beat_pos;
    cidx[A] <= beat_desc[1:0];
    size[A] <= beat_desc[3:2];
    lambda[A] <= beat_desc[32:17];
    tail[A] <= {beat_desc[9], beat_desc[36:33]};
    vertical <= {vertical[F-1:0], beat_desc[7:6] == 2'd2};
    for (s = 1; s < STAGES; s = s + 1) begin
      first[s] <= first[s-1];
      last[s] <= last[s-1];
      pos[s] <= pos[s-1];
      cidx[s] <= cidx[s-1];
      size[s] <= size[s-1];
      lambda[s] <= lambda[s-1];
      tail[s] <= tail[s-1];
    end
  end

  // register the inputs
  reg  [LANES*32-1:0] a_coef;
  reg  [LANES*5-1:0]  a_x;
  reg  [LANES*5-1:0]  a_y;
  reg  [6:0]          a_qp;
  always @(posedge gclk) begin
    a_coef <= beat_coef;
    a_x <= beat_x;
    a_y <= beat_y;
    a_qp <= beat_desc[16:10];
  end

  // find scale and shift
  wire [12:0] qp_product = {6'd0, a_qp} * 13'd43;
  wire [4:0]  qp_sixth = qp_product[12:8];
  wire [2:0]  qp_rest = a_qp[2:0] - qp_sixth[2:0] * 3'd6;
  reg  [14:0] b_scale;
  reg  [4:0]  b_shift;
  reg  [LANES*32-1:0] b_magnitude;
  reg  [LANES-1:0]    b_sign;
  reg  [LANES*5-1:0]  b_x;
  reg  [LANES*5-1:0]  b_y;
  always @(posedge gclk) begin
    b_scale <= scale(qp_rest);
    b_shift <= 5'd14 + qp_sixth - {3'b000, size[A]};
    b_x <= a_x;
    b_y <= a_y;
  end

  // stage C, partial products of |c| * Q
  reg  [LANES*92-1:0] c_partial;
  reg  [4:0]          c_shift;
  reg  [LANES-1:0]    c_sign;
  reg  [LANES*5-1:0]  c_x;
  reg  [LANES*5-1:0]  c_y;

  // stage D, scaled magnitude
  reg  [LANES*47-1:0] d_scaled;
  reg  [4:0]          d_shift;
  reg  [LANES-1:0]    d_sign;
  reg  [LANES*5-1:0]  d_x;
  reg  [LANES*5-1:0]  d_y;

  // stage E, fine level
  reg  [LANES*27-1:0] e_fine;
  reg  [LANES-1:0]    e_sign;
  reg  [LANES*5-1:0]  e_x;
  reg  [LANES*5-1:0]  e_y;

  // stage F, rounded level and errors
  reg  [LANES*22-1:0] f_level;
  reg  [LANES*12-1:0] f_error_level;
  reg  [LANES*12-1:0] f_error_below;
  reg  [LANES*12-1:0] f_error_zero;
  reg  [LANES*5-1:0]  f_over;
  reg  [LANES-1:0]    f_sign;
  reg  [LANES*5-1:0]  f_x;
  reg  [LANES*5-1:0]  f_y;

  // stage G, distortions and contexts
  reg  [LANES*22-1:0] g_level;
  reg  [LANES*12-1:0] g_error_level;
  reg  [LANES*12-1:0] g_error_below;
  reg  [LANES*12-1:0] g_error_zero;
  reg  [LANES-1:0]    g_sign;
  reg  [LANES*2-1:0]  g_sig_context;
  reg  [LANES*2-1:0]  g_greater;
  reg  [1:0]          g_set;
  reg  [LANES-1:0]    g_gt1_coded;
  reg  [LANES-1:0]    g_gt2_coded;
  reg  [LANES*3-1:0]  g_rice;
  reg  [LANES*4-1:0]  g_group_x;
  reg  [LANES*4-1:0]  g_group_y;
  reg  [LANES*3-1:0]  g_suffix;

  // stage H, table entries and remainders
  reg  [LANES*22-1:0] h_level;
  reg  [LANES*12-1:0] h_error_level;
  reg  [LANES*12-1:0] h_error_below;
  reg  [LANES*12-1:0] h_error_zero;
  reg  [LANES-1:0]    h_sign;
  reg  [LANES*10-1:0] h_sig0;
  reg  [LANES*10-1:0] h_sig1;
  reg  [LANES*10-1:0] h_gt1_one;
  reg  [LANES*10-1:0] h_gt1_more;
  reg  [LANES*10-1:0] h_gt2_two;
  reg  [LANES*10-1:0] h_gt2_more;
  reg  [LANES*10-1:0] h_last_x;
  reg  [LANES*10-1:0] h_last_y;
  reg  [LANES*3-1:0]  h_suffix;
  reg  [LANES-1:0]    h_gt1_coded;
  reg  [LANES-1:0]    h_gt2_coded;
  reg  [LANES*3-1:0]  h_rice;
  reg  [LANES*22-1:0] h_rest_level;
  reg  [LANES*22-1:0] h_rest_below;
  reg  [LANES-1:0]    h_has_level;
  reg  [LANES-1:0]    h_has_below;
  reg  [LANES*3-1:0]  h_above;

  // stage I, rate parts
  reg  [LANES*22-1:0] i_level;
  reg  [LANES*12-1:0] i_error_level;
  reg  [LANES*12-1:0] i_error_below;
  reg  [LANES*12-1:0] i_error_zero;
  reg  [LANES-1:0]    i_sign;
  reg  [LANES*12-1:0] i_fixed_level;
  reg  [LANES*12-1:0] i_fixed_below;
  reg  [LANES*6-1:0]  i_bits_level;
  reg  [LANES*6-1:0]  i_bits_below;
  reg  [LANES-1:0]    i_has_level;
  reg  [LANES-1:0]    i_has_below;
  reg  [LANES*10-1:0] i_sig0;
  reg  [LANES*10-1:0] i_sig1;
  reg  [LANES*12-1:0] i_last_sum;

  // stage J, rates
  reg  [LANES*22-1:0] j_level;
  reg  [LANES*12-1:0] j_error_level;
  reg  [LANES*12-1:0] j_error_below;
  reg  [LANES*12-1:0] j_error_zero;
  reg  [LANES-1:0]    j_sign;
  reg  [LANES*13-1:0] j_rate_level;
  reg  [LANES*13-1:0] j_rate_below;
  reg  [LANES*10-1:0] j_sig0;
  reg  [LANES*10-1:0] j_sig1;
  reg  [LANES*12-1:0] j_last_sum;

  // stage K, partial products of LAMBDA * rate
  reg  [LANES*22-1:0] k_level;
  reg  [LANES*24-1:0] k_dist_level;
  reg  [LANES*24-1:0] k_dist_below;
  reg  [LANES*24-1:0] k_dist_zero;
  reg  [LANES-1:0]    k_sign;
  reg  [LANES*23-1:0] k_level_low;
  reg  [LANES*22-1:0] k_level_high;
  reg  [LANES*23-1:0] k_below_low;
  reg  [LANES*22-1:0] k_below_high;
  reg  [LANES*26-1:0] k_zero_cost;
  reg  [LANES*26-1:0] k_sig_cost;
  reg  [LANES*23-1:0] k_last_low;
  reg  [LANES*21-1:0] k_last_high;

  // stage L, rate costs
  reg  [LANES*22-1:0] l_level;
  reg  [LANES*24-1:0] l_dist_level;
  reg  [LANES*24-1:0] l_dist_below;
  reg  [LANES*24-1:0] l_dist_zero;
  reg  [LANES-1:0]    l_sign;
  reg  [LANES*21-1:0] l_cost_level;
  reg  [LANES*21-1:0] l_cost_below;
  reg  [LANES*21-1:0] l_cost_zero;
  reg  [LANES*21-1:0] l_cost_sig;
  reg  [LANES*21-1:0] l_cost_last;

  // stage M, candidate costs
  reg  [LANES*22-1:0] m_level;
  reg  [LANES-1:0]    m_sign;
  reg  [LANES*25-1:0] m_cost_level;
  reg  [LANES*25-1:0] m_cost_below;
  reg  [LANES*25-1:0] m_cost_zero;
  reg  [LANES*24-1:0] m_dist_zero;
  reg  [LANES*22-1:0] m_last_cost;

  // stage N, choice
  reg  [LANES*24-1:0] n_chosen;
  reg  [LANES-1:0]    n_sign;
  reg  [LANES-1:0]    n_nonzero;
  reg  [LANES*25-1:0] n_cost;
  reg  [LANES*24-1:0] n_dist_zero;
  reg  [LANES*22-1:0] n_last_cost;

  // stage O, settle deltas
  reg  [LANES*24-1:0] o_chosen;
  reg  [LANES-1:0]    o_nonzero;
  reg  [LANES*27-1:0] o_delta;
  reg  [LANES*22-1:0] o_last_cost;

  // stage P, candidate values relative to the running sum
  reg  [LANES*24-1:0] p_chosen;
  reg  [LANES-1:0]    p_nonzero;
  reg  [LANES*29-1:0] p_before;
  reg  [LANES*29-1:0] p_after;

  // stage Q, best candidate of the transfer
  reg  [LANES*24-1:0] q_chosen;
  reg                 q_any;
  reg  [28:0]         q_before;
  reg  [28:0]         q_after;
  reg  [1:0]          q_lane;
  reg  [28:0]         q_total;

  // stage R, settled transfer
  reg  [LANES*24-1:0] r_chosen;

  // settle state
  reg  [39:0] best_gap;
  reg         have_best;
  reg  [9:0]  best_pos;

  // context state
  reg  [1:0]  state_greater;
  reg  [3:0]  state_count;
  reg         state_any_gt1;
  reg  [2:0]  state_rice;
  reg         state_group_nonzero;
  reg         state_set_bit;

  // register kind and address of the token next in line
  // The copy is refreshed every cycle, which is safe because a token is written at least eight cycles before it
  // reaches the lookup stage.
  reg  [15:0] applied_head;
  wire [3:0]  apply_next = token_apply + {3'b000, token_applied};
  always @(posedge clk) begin
    applied_head <= token_entry[apply_next][15:0];
  end

  // response queue
  wire        response_push = token_applied && reading[G];
  wire        response_pop = read_leaves;
  wire [47:0] response_head;
  wire        response_empty;
  wire        response_full;
  wire [55:0] applied_entry = token_entry[token_apply];
  wire [31:0] response_value = (applied_head[1:0] == 2'd2) ? {22'd0, trd_data} : applied_entry[47:16];
  tq_fifo #(
    .WIDTH(48),
    .DEPTH(8),
    .PTR_W(3)
  ) u_response (
    .clk(clk),
    .reset(reset),
    .push(response_push),
    .push_data({2'b00, applied_head[15:2], response_value}),
    .pop(response_pop),
    .head(response_head),
    .empty(response_empty),
    .full(response_full)
  );

  // apply table writes and reads at the lookup stage
  assign tw_en = token_applied && (applied_head[1:0] == 2'd0);
  assign tw_addr = applied_head[15:2];
  assign tw_data = applied_entry[25:16];
  assign trd_addr = applied_head[15:2];

  // rate table entries
  wire [9:0] sig_entry  [0:23];
  wire [9:0] gt1_entry  [0:95];
  wire [9:0] gt2_entry  [0:23];
  wire [9:0] last_entry [0:59];
  generate
    for (i = 0; i < 24; i = i + 1) begin : g_sig_entry
      assign sig_entry[i] = sig_flat[10*i +: 10];
      assign gt2_entry[i] = gt2_flat[10*i +: 10];
    end
    for (i = 0; i < 96; i = i + 1) begin : g_gt1_entry
      assign gt1_entry[i] = gt1_flat[10*i +: 10];
    end
    for (i = 0; i < 60; i = i + 1) begin : g_last_entry
      assign last_entry[i] = last_flat[10*i +: 10];
    end
  endgenerate

  // select entries of the component and context set once for all lanes
  wire [9:0] sig_part  [0:7];
  wire [9:0] gt1_part  [0:7];
  wire [9:0] gt2_part  [0:1];
  wire [9:0] last_part [0:19];
  wire [4:0] sig_base = {cidx[G], 3'b000};
  wire [6:0] gt1_base = {cidx[G], g_set, 3'b000};
  wire [4:0] gt2_base = {cidx[G], g_set, 1'b0};
  wire [5:0] last_base = {cidx[G], 4'b0000} + {2'b00, cidx[G], 2'b00};
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_part
      assign sig_part[i] = sig_entry[sig_base + i];
      assign gt1_part[i] = gt1_entry[gt1_base + i];
    end
    for (i = 0; i < 2; i = i + 1) begin : g_gt2_part
      assign gt2_part[i] = gt2_entry[gt2_base + i];
    end
    for (i = 0; i < 20; i = i + 1) begin : g_last_part
      assign last_part[i] = last_entry[last_base + i];
    end
  endgenerate

  // chain the context state across the lanes, lane LANES-1 first
  wire        group_start = ({28'd0, pos[F][3:0]} == 16 - LANES);
  wire        start_set_bit = first[F] ? 1'b0 : (state_group_nonzero ? state_any_gt1 : state_set_bit);
  wire        entry_set_bit = group_start ? start_set_bit : state_set_bit;
  wire [1:0]  entry_greater = group_start ? 2'd1 : state_greater;
  wire [3:0]  entry_count = group_start ? 4'd0 : state_count;
  wire        entry_any_gt1 = group_start ? 1'b0 : state_any_gt1;
  wire [2:0]  entry_rice = group_start ? 3'd0 : state_rice;
  wire        entry_group_nonzero = group_start ? 1'b0 : state_group_nonzero;
  wire [1:0]  set_base = (cidx[F] != 2'd0 || pos[F] < 10'd16) ? 2'd0 : 2'd2;

  // state before lane i sits at index i+1 of each chain
  wire [1:0] greater_in  [0:LANES];
  wire [3:0] count_in    [0:LANES];
  wire [2:0] rice_in     [0:LANES];
  wire       any_gt1_in  [0:LANES];
  wire       nonzero_in  [0:LANES];

  assign greater_in[LANES] = entry_greater;
  assign count_in[LANES] = entry_count;
  assign rice_in[LANES] = entry_rice;
  assign any_gt1_in[LANES] = entry_any_gt1;
  assign nonzero_in[LANES] = entry_group_nonzero;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane

      // take the magnitude
      wire [31:0] coef = a_coef[32*i +: 32];
      wire [31:0] magnitude = coef[31] ? (32'd0 - coef) : coef;
      always @(posedge gclk) begin
        b_magnitude[32*i +: 32] <= magnitude;
        b_sign[i] <= coef[31];
      end

      // multiply by byte
      for (j = 0; j < 4; j = j + 1) begin : g_byte
        always @(posedge gclk) begin
          c_partial[92*i + 23*j +: 23] <= b_magnitude[32*i + 8*j +: 8] * b_scale;
        end
      end

      // sum the partial products
      wire [91:0] partial = c_partial[92*i +: 92];
      wire [46:0] scaled = {24'd0, partial[22:0]} + {16'd0, partial[45:23], 8'd0} + {8'd0, partial[68:46], 16'd0} + {partial[91:69], 24'd0};
      always @(posedge gclk) begin
        d_scaled[47*i +: 47] <= scaled;
      end

      // shift to sixteenths of a level and saturate
      wire [46:0] shifted = d_scaled[47*i +: 47] >> d_shift;
      wire [26:0] fine = (shifted[46:27] != 20'd0) ? {27{1'b1}} : shifted[26:0];
      always @(posedge gclk) begin
        e_fine[27*i +: 27] <= fine;
      end

      // round the level and find the candidate errors
      wire [26:0] fine_e = e_fine[27*i +: 27];
      wire [27:0] rounding = {1'b0, fine_e} + 28'd8;
      wire [23:0] rounded = rounding[27:4];
      wire        saturated = (fine_e >= 27'd67108856);
      wire [21:0] level = saturated ? 22'd4194303 : rounded[21:0];

      // take the errors from the low four bits unless the level saturates
      // Below saturation the level error is the low nibble read as a signed value, which keeps the wide subtract
      // and its clamps off the path. At saturation the errors are at least 8 and only the upper clamp applies.
      wire [3:0]  nibble = fine_e[3:0];
      wire [4:0]  nibble_level = nibble[3] ? (5'd16 - {1'b0, nibble}) : {1'b0, nibble};
      wire [4:0]  nibble_below = nibble[3] ? {1'b0, nibble} : ({1'b0, nibble} + 5'd16);
      wire [11:0] saturated_level = (fine_e > 27'd67112943) ? 12'd4095 : (fine_e[11:0] + 12'd16);
      wire [11:0] saturated_below = (fine_e > 27'd67112927) ? 12'd4095 : (fine_e[11:0] + 12'd32);
      wire [11:0] clamp_level = saturated ? saturated_level : {7'd0, nibble_level};
      wire [11:0] clamp_below = saturated ? saturated_below : {7'd0, nibble_below};
      wire [11:0] clamp_zero = (fine_e > 27'd4095) ? 12'd4095 : fine_e[11:0];
      always @(posedge gclk) begin
        f_level[22*i +: 22] <= level;
        f_error_level[12*i +: 12] <= clamp_level;
        f_error_below[12*i +: 12] <= clamp_below;
        f_error_zero[12*i +: 12] <= clamp_zero;
        f_over[5*i +: 5] <= {level > 22'd48, level > 22'd24, level > 22'd12, level > 22'd6, level > 22'd3};
      end

      // update the context after this lane
      wire [21:0] level_f = f_level[22*i +: 22];
      wire        nonzero = (level_f != 22'd0);
      wire        above_one = (level_f > 22'd1);
      wire        is_one = (level_f == 22'd1);
      wire [4:0]  over = f_over[5*i +: 5];
      wire [1:0]  greater = greater_in[i+1];
      wire [3:0]  count = count_in[i+1];
      wire [2:0]  rice = rice_in[i+1];
      wire        any_gt1 = any_gt1_in[i+1];
      assign greater_in[i] = above_one ? 2'd0 : (is_one && greater != 2'd0 && greater != 2'd3) ? greater + 2'd1 : greater;
      assign count_in[i] = (nonzero && count != 4'd8) ? count + 4'd1 : count;
      assign rice_in[i] = (over[rice] && rice != 3'd4) ? rice + 3'd1 : rice;
      assign any_gt1_in[i] = any_gt1 || above_one;
      assign nonzero_in[i] = nonzero_in[i+1] || nonzero;

      // find significance context and last position parts
      wire [4:0] x_f = f_x[5*i +: 5];
      wire [4:0] y_f = f_y[5*i +: 5];
      wire [2:0] inner_sum = {1'b0, x_f[1:0]} + {1'b0, y_f[1:0]};
      wire [1:0] sig_context = (x_f == 5'd0 && y_f == 5'd0) ? 2'd3 : (inner_sum == 3'd0) ? 2'd2 : (inner_sum <= 3'd2) ? 2'd1 : 2'd0;

      always @(posedge gclk) begin
        g_level[22*i +: 22] <= level_f;
        g_error_level[12*i +: 12] <= f_error_level[12*i +: 12];
        g_error_below[12*i +: 12] <= f_error_below[12*i +: 12];
        g_error_zero[12*i +: 12] <= f_error_zero[12*i +: 12];
        g_sign[i] <= f_sign[i];
        g_sig_context[2*i +: 2] <= sig_context;
        g_greater[2*i +: 2] <= greater;
        g_gt1_coded[i] <= (count < 4'd8);
        g_gt2_coded[i] <= (count < 4'd8) && !any_gt1;
        g_rice[3*i +: 3] <= rice;
        g_group_x[4*i +: 4] <= prefix_group(vertical[F] ? y_f : x_f);
        g_group_y[4*i +: 4] <= prefix_group(vertical[F] ? x_f : y_f);
        g_suffix[3*i +: 3] <= {1'b0, suffix_length(x_f)} + {1'b0, suffix_length(y_f)};
      end

      // look up the rate tables
      wire [1:0]  x_g = g_sig_context[2*i +: 2];
      wire [1:0]  greater_g = g_greater[2*i +: 2];
      wire [2:0]  sig_index = {x_g, 1'b0};
      wire [2:0]  gt1_index = {greater_g, 1'b0};
      wire [4:0]  last_x_index = {1'b0, g_group_x[4*i +: 4]};
      wire [4:0]  last_y_index = {1'b0, g_group_y[4*i +: 4]} + 5'd10;

      // prepare the remainder arguments
      wire [21:0] level_g = g_level[22*i +: 22];
      wire [1:0]  base = 2'd1 + {1'b0, g_gt1_coded[i]} + {1'b0, g_gt2_coded[i]};
      wire [21:0] rest_level = level_g - {20'd0, base};
      wire [21:0] rest_below = level_g - 22'd1 - {20'd0, base};
      wire [2:0]  rice_g = g_rice[3*i +: 3];

      always @(posedge gclk) begin
        h_level[22*i +: 22] <= level_g;
        h_error_level[12*i +: 12] <= g_error_level[12*i +: 12];
        h_error_below[12*i +: 12] <= g_error_below[12*i +: 12];
        h_error_zero[12*i +: 12] <= g_error_zero[12*i +: 12];
        h_sign[i] <= g_sign[i];
        h_sig0[10*i +: 10] <= sig_part[sig_index];
        h_sig1[10*i +: 10] <= sig_part[sig_index + 3'd1];
        h_gt1_one[10*i +: 10] <= gt1_part[gt1_index];
        h_gt1_more[10*i +: 10] <= gt1_part[gt1_index + 3'd1];
        h_gt2_two[10*i +: 10] <= gt2_part[0];
        h_gt2_more[10*i +: 10] <= gt2_part[1];
        h_last_x[10*i +: 10] <= last_part[last_x_index];
        h_last_y[10*i +: 10] <= last_part[last_y_index];
        h_suffix[3*i +: 3] <= g_suffix[3*i +: 3];
        h_gt1_coded[i] <= g_gt1_coded[i];
        h_gt2_coded[i] <= g_gt2_coded[i];
        h_rice[3*i +: 3] <= rice_g;
        h_rest_level[22*i +: 22] <= rest_level >> rice_g;
        h_rest_below[22*i +: 22] <= rest_below >> rice_g;
        h_has_level[i] <= (level_g >= {20'd0, base});
        h_has_below[i] <= (level_g >= {20'd0, base} + 22'd1);
        h_above[3*i +: 3] <= {level_g > 22'd3, level_g > 22'd2, level_g > 22'd1};
      end

      // add rate parts of both nonzero candidates
      wire [21:0] level_h = h_level[22*i +: 22];
      wire        gt1_h = h_gt1_coded[i];
      wire        gt2_h = h_gt2_coded[i];
      wire        above_one_h = h_above[3*i];
      wire        above_two_h = h_above[3*i + 1];
      wire        above_three_h = h_above[3*i + 2];
      wire [11:0] fixed_level = {2'b00, h_sig1[10*i +: 10]} + 12'd32
                              + (gt1_h ? {2'b00, above_one_h ? h_gt1_more[10*i +: 10] : h_gt1_one[10*i +: 10]} : 12'd0)
                              + ((gt2_h && above_one_h) ? {2'b00, above_two_h ? h_gt2_more[10*i +: 10] : h_gt2_two[10*i +: 10]} : 12'd0);
      wire [11:0] fixed_below = {2'b00, h_sig1[10*i +: 10]} + 12'd32
                              + (gt1_h ? {2'b00, above_two_h ? h_gt1_more[10*i +: 10] : h_gt1_one[10*i +: 10]} : 12'd0)
                              + ((gt2_h && above_two_h) ? {2'b00, above_three_h ? h_gt2_more[10*i +: 10] : h_gt2_two[10*i +: 10]} : 12'd0);
      wire [2:0]  rice_h = h_rice[3*i +: 3];

      always @(posedge gclk) begin
        i_level[22*i +: 22] <= level_h;
        i_error_level[12*i +: 12] <= h_error_level[12*i +: 12];
        i_error_below[12*i +: 12] <= h_error_below[12*i +: 12];
        i_error_zero[12*i +: 12] <= h_error_zero[12*i +: 12];
        i_sign[i] <= h_sign[i];
        i_fixed_level[12*i +: 12] <= fixed_level;
        i_fixed_below[12*i +: 12] <= fixed_below;
        i_bits_level[6*i +: 6] <= remainder_bits(h_rest_level[22*i +: 22], rice_h);
        i_bits_below[6*i +: 6] <= remainder_bits(h_rest_below[22*i +: 22], rice_h);
        i_has_level[i] <= h_has_level[i];
        i_has_below[i] <= h_has_below[i];
        i_sig0[10*i +: 10] <= h_sig0[10*i +: 10];
        i_sig1[10*i +: 10] <= h_sig1[10*i +: 10];
        i_last_sum[12*i +: 12] <= {2'b00, h_last_x[10*i +: 10]} + {2'b00, h_last_y[10*i +: 10]} + {4'd0, h_suffix[3*i +: 3], 5'd0};
      end

      // finish the rates, the candidate below a level of one is zero
      wire [21:0] level_i = i_level[22*i +: 22];
      wire [12:0] rate_level = {1'b0, i_fixed_level[12*i +: 12]} + (i_has_level[i] ? {2'b00, i_bits_level[6*i +: 6], 5'd0} : 13'd0);
      wire [12:0] rate_below = (level_i == 22'd1) ? {3'b000, i_sig0[10*i +: 10]} :
                               {1'b0, i_fixed_below[12*i +: 12]} + (i_has_below[i] ? {2'b00, i_bits_below[6*i +: 6], 5'd0} : 13'd0);
      always @(posedge gclk) begin
        j_level[22*i +: 22] <= level_i;
        j_error_level[12*i +: 12] <= i_error_level[12*i +: 12];
        j_error_below[12*i +: 12] <= i_error_below[12*i +: 12];
        j_error_zero[12*i +: 12] <= i_error_zero[12*i +: 12];
        j_sign[i] <= i_sign[i];
        j_rate_level[13*i +: 13] <= rate_level;
        j_rate_below[13*i +: 13] <= rate_below;
        j_sig0[10*i +: 10] <= i_sig0[10*i +: 10];
        j_sig1[10*i +: 10] <= i_sig1[10*i +: 10];
        j_last_sum[12*i +: 12] <= i_last_sum[12*i +: 12];
      end

      // multiply LAMBDA by the rates in halves
      wire [15:0] lambda_j = lambda[J];
      wire [12:0] rate_level_j = j_rate_level[13*i +: 13];
      wire [12:0] rate_below_j = j_rate_below[13*i +: 13];
      wire [11:0] last_sum_j = j_last_sum[12*i +: 12];
      always @(posedge gclk) begin
        k_level[22*i +: 22] <= j_level[22*i +: 22];
        k_dist_level[24*i +: 24] <= j_error_level[12*i +: 12] * j_error_level[12*i +: 12];
        k_dist_below[24*i +: 24] <= j_error_below[12*i +: 12] * j_error_below[12*i +: 12];
        k_dist_zero[24*i +: 24] <= j_error_zero[12*i +: 12] * j_error_zero[12*i +: 12];
        k_sign[i] <= j_sign[i];
        k_level_low[23*i +: 23] <= lambda_j * rate_level_j[6:0];
        k_level_high[22*i +: 22] <= lambda_j * rate_level_j[12:7];
        k_below_low[23*i +: 23] <= lambda_j * rate_below_j[6:0];
        k_below_high[22*i +: 22] <= lambda_j * rate_below_j[12:7];
        k_zero_cost[26*i +: 26] <= lambda_j * j_sig0[10*i +: 10];
        k_sig_cost[26*i +: 26] <= lambda_j * j_sig1[10*i +: 10];
        k_last_low[23*i +: 23] <= lambda_j * last_sum_j[6:0];
        k_last_high[21*i +: 21] <= lambda_j * last_sum_j[11:7];
      end

      // scale rate costs to distortion units
      wire [28:0] product_level = {6'd0, k_level_low[23*i +: 23]} + {k_level_high[22*i +: 22], 7'd0};
      wire [28:0] product_below = {6'd0, k_below_low[23*i +: 23]} + {k_below_high[22*i +: 22], 7'd0};
      wire [27:0] product_last = {5'd0, k_last_low[23*i +: 23]} + {k_last_high[21*i +: 21], 7'd0};
      always @(posedge gclk) begin
        l_level[22*i +: 22] <= k_level[22*i +: 22];
        l_dist_level[24*i +: 24] <= k_dist_level[24*i +: 24];
        l_dist_below[24*i +: 24] <= k_dist_below[24*i +: 24];
        l_dist_zero[24*i +: 24] <= k_dist_zero[24*i +: 24];
        l_sign[i] <= k_sign[i];
        l_cost_level[21*i +: 21] <= product_level[28:8];
        l_cost_below[21*i +: 21] <= product_below[28:8];
        l_cost_zero[21*i +: 21] <= {3'd0, k_zero_cost[26*i + 8 +: 18]};
        l_cost_sig[21*i +: 21] <= {3'd0, k_sig_cost[26*i + 8 +: 18]};
        l_cost_last[21*i +: 21] <= {1'b0, product_last[27:8]};
      end

      // add distortion and rate cost
      always @(posedge gclk) begin
        m_level[22*i +: 22] <= l_level[22*i +: 22];
        m_sign[i] <= l_sign[i];
        m_cost_level[25*i +: 25] <= {1'b0, l_dist_level[24*i +: 24]} + {4'd0, l_cost_level[21*i +: 21]};
        m_cost_below[25*i +: 25] <= {1'b0, l_dist_below[24*i +: 24]} + {4'd0, l_cost_below[21*i +: 21]};
        m_cost_zero[25*i +: 25] <= {1'b0, l_dist_zero[24*i +: 24]} + {4'd0, l_cost_zero[21*i +: 21]};
        m_dist_zero[24*i +: 24] <= l_dist_zero[24*i +: 24];
        m_last_cost[22*i +: 22] <= {1'b0, l_cost_last[21*i +: 21]} - {1'b0, l_cost_sig[21*i +: 21]};
      end

      // choose the level, smaller level on equal cost
      wire [21:0] level_m = m_level[22*i +: 22];
      wire [24:0] cost_level = m_cost_level[25*i +: 25];
      wire [24:0] cost_below = m_cost_below[25*i +: 25];
      wire [24:0] cost_zero = m_cost_zero[25*i +: 25];
      reg  [21:0] choice;
      reg  [24:0] choice_cost;
      always @(*) begin
        if (level_m == 22'd0) begin
          choice = 22'd0;
          choice_cost = cost_zero;
        end else if (level_m == 22'd1) begin
          choice = (cost_level < cost_zero) ? 22'd1 : 22'd0;
          choice_cost = (cost_level < cost_zero) ? cost_level : cost_zero;
        end else if (level_m == 22'd2) begin
          if (cost_zero <= cost_below && cost_zero <= cost_level) begin
            choice = 22'd0;
            choice_cost = cost_zero;
          end else if (cost_below <= cost_level) begin
            choice = 22'd1;
            choice_cost = cost_below;
          end else begin
            choice = 22'd2;
            choice_cost = cost_level;
          end
        end else begin
          choice = (cost_level < cost_below) ? level_m : level_m - 22'd1;
          choice_cost = (cost_level < cost_below) ? cost_level : cost_below;
        end
      end
      wire [23:0] magnitude_m = {2'b00, choice};
      always @(posedge gclk) begin
        n_chosen[24*i +: 24] <= magnitude_m;
        n_sign[i] <= m_sign[i];
        n_nonzero[i] <= (choice != 22'd0);
        n_cost[25*i +: 25] <= choice_cost;
        n_dist_zero[24*i +: 24] <= m_dist_zero[24*i +: 24];
        n_last_cost[22*i +: 22] <= m_last_cost[22*i +: 22];
      end

      // form the settle delta D(0) - J(chosen)
      always @(posedge gclk) begin
        o_chosen[24*i +: 24] <= n_sign[i] ? 24'd0 - n_chosen[24*i +: 24] : n_chosen[24*i +: 24];
        o_nonzero[i] <= n_nonzero[i];
        o_delta[27*i +: 27] <= {3'd0, n_dist_zero[24*i +: 24]} - {2'd0, n_cost[25*i +: 25]};
        o_last_cost[22*i +: 22] <= n_last_cost[22*i +: 22];
      end

      // place candidates before and after the running sum passes the transfer
      reg signed [28:0] earlier;
      reg signed [28:0] through;
      integer e;
      always @(*) begin
        earlier = 29'sd0;
        through = 29'sd0;
        for (e = 0; e < LANES; e = e + 1) begin
          if (e > i) earlier = earlier + {{2{o_delta[27*e + 26]}}, o_delta[27*e +: 27]};
          if (e <= i) through = through + {{2{o_delta[27*e + 26]}}, o_delta[27*e +: 27]};
        end
      end
      wire signed [28:0] last_cost_o = {{7{o_last_cost[22*i + 21]}}, o_last_cost[22*i +: 22]};
      always @(posedge gclk) begin
        p_chosen[24*i +: 24] <= o_chosen[24*i +: 24];
        p_nonzero[i] <= o_nonzero[i];
        p_before[29*i +: 29] <= last_cost_o + earlier;
        p_after[29*i +: 29] <= last_cost_o - through;
      end
    end
  endgenerate

  // carry shared fields
  always @(posedge gclk) begin
    c_shift <= b_shift;
    c_sign <= b_sign;
    c_x <= b_x;
    c_y <= b_y;
    d_shift <= c_shift;
    d_sign <= c_sign;
    d_x <= c_x;
    d_y <= c_y;
    e_sign <= d_sign;
    e_x <= d_x;
    e_y <= d_y;
    f_sign <= e_sign;
    f_x <= e_x;
    f_y <= e_y;
    g_set <= set_base + {1'b0, entry_set_bit};
  end

  // update the context state
  always @(posedge clk) begin
    if (reset) begin
      state_greater <= 2'd1;
      state_count <= 4'd0;
      state_any_gt1 <= 1'b0;
      state_rice <= 3'd0;
      state_group_nonzero <= 1'b0;
      state_set_bit <= 1'b0;
    end else if (valid[F] && !token[F]) begin
      state_greater <= greater_in[0];
      state_count <= count_in[0];
      state_any_gt1 <= any_gt1_in[0];
      state_rice <= rice_in[0];
      state_group_nonzero <= nonzero_in[0];
      state_set_bit <= entry_set_bit;
    end
  end

  // pick the best lane, the earliest visited wins a tie
  reg [LANES-1:0] wins;
  integer a;
  integer b;
  always @(*) begin
    for (a = 0; a < LANES; a = a + 1) begin
      wins[a] = p_nonzero[a];
      for (b = 0; b < LANES; b = b + 1) begin
        if (b > a && p_nonzero[b] && !($signed(p_before[29*a +: 29]) < $signed(p_before[29*b +: 29]))) wins[a] = 1'b0;
        if (b < a && p_nonzero[b] && ($signed(p_before[29*b +: 29]) < $signed(p_before[29*a +: 29]))) wins[a] = 1'b0;
      end
    end
  end

  reg [28:0] win_before;
  reg [28:0] win_after;
  reg [1:0]  win_lane;
  integer w;
  always @(*) begin
    win_before = 29'd0;
    win_after = 29'd0;
    win_lane = 2'd0;
    for (w = 0; w < LANES; w = w + 1) begin
      if (wins[w]) begin
        win_before = p_before[29*w +: 29];
        win_after = p_after[29*w +: 29];
        win_lane = w[1:0];
      end
    end
  end

  always @(posedge gclk) begin
    q_chosen <= p_chosen;
    q_any <= (p_nonzero != {LANES{1'b0}});
    q_before <= win_before;
    q_after <= win_after;
    q_lane <= win_lane;
    q_total <= p_before[28:0] - p_after[28:0];
    r_chosen <= q_chosen;
  end

  // settle the last position
  // best_gap holds the best candidate cost minus the running sum, so the recurrence needs one compare and one subtract.
  wire signed [39:0] gap_base = first[Q] ? 40'sd0 : $signed(best_gap);
  wire               have_base = first[Q] ? 1'b0 : have_best;
  wire signed [39:0] before_q = {{11{q_before[28]}}, q_before};
  wire signed [39:0] total_q = {{11{q_total[28]}}, q_total};
  wire               take = q_any && (!have_base || before_q < gap_base);
  always @(posedge clk) begin
    if (reset) begin
      best_gap <= 40'd0;
      have_best <= 1'b0;
      best_pos <= 10'd0;
    end else if (valid[Q] && !token[Q]) begin
      best_gap <= take ? {{11{q_after[28]}}, q_after} : gap_base - total_q;
      have_best <= have_base || q_any;
      if (take) best_pos <= pos[Q] + {8'd0, q_lane};
    end
  end

  // build the trailer from the settled state
  wire        empty = !have_best || ($signed(best_gap) > 40'sd0);
  wire [15:0] trailer = {tail[R][4], empty, tail[R][3:0], empty ? 10'd0 : best_pos};

  // send the transfer to egress
  always @(posedge clk) begin
    if (reset) begin
      lv_valid <= 1'b0;
    end else begin
      lv_valid <= valid[R] && (!token[R] || reading[R]);
    end
  end

  always @(posedge gclk) begin
    lv_response <= token[R];
    lv_last <= last[R] && !token[R];
    lv_upper <= pos[R][1];
    lv_data <= r_chosen;
    lv_trailer <= (last[R] && !token[R]) ? trailer : 16'd0;
    if (token[R]) lv_data[47:0] <= response_head;
  end

endmodule
