// Residual port and packet decoder

module tq_ingress #(
  parameter LANES = 4
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        port_reset,
  input  wire        scan_en,

  input  wire        res_valid,
  output reg         res_ready,
  input  wire        res_first,
  input  wire [15:0] res_header,
  input  wire [67:0] res_data,

  output wire        in_valid,
  input  wire        in_ready,
  output reg  [67:0] in_data,
  output reg         in_first,
  output reg         in_last,
  output reg  [44:0] in_desc,

  output reg         qw_en,
  output reg  [2:0]  qw_addr,
  output reg  [15:0] qw_data,
  input  wire [27:0] qp_flat,
  input  wire [63:0] lambda_flat,

  output reg         tok_valid,
  input  wire        tok_ready,
  output wire [63:0] tok_data
);

  localparam SKID_DEPTH = 4;
  localparam TOKEN_DEPTH = 16;

  // Clock gates for the pin and the buffers
  reg  pin_valid_raw;
  reg  pin_ready;
  reg  [2:0] skid_count;
  reg  out_valid;
  reg  [4:0] token_count;
  wire pin_clk;
  wire data_clk;

  tq_clock_gate u_gate_pin (
    .clk        (clk),
    .enable     (reset | res_ready),
    .test_enable(scan_en),
    .gclk       (pin_clk)
  );

  tq_clock_gate u_gate_data (
    .clk        (clk),
    .enable     (reset | (pin_valid_raw & pin_ready) | (skid_count != 3'd0)),
    .test_enable(scan_en),
    .gclk       (data_clk)
  );

  // Pin registers
  reg        pin_first;
  reg [15:0] pin_header;
  reg [67:0] pin_data;

  always @(posedge pin_clk) begin
    pin_first <= res_first;
    pin_header <= res_header;
    pin_data <= res_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      pin_valid_raw <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid_raw <= res_valid;
      pin_ready <= res_ready;
    end
  end

  wire pin_valid = pin_valid_raw & pin_ready;

  // Skid buffer
  reg [84:0] skid_entry [0:SKID_DEPTH-1];
  reg [1:0]  skid_write;
  reg [1:0]  skid_read;
  wire       skid_pop;

  wire        head_valid = (skid_count != 3'd0);
  wire [84:0] head_entry = skid_entry[skid_read];
  wire        head_first = head_entry[84];
  wire [15:0] head_header = head_entry[83:68];
  wire [67:0] head_data = head_entry[67:0];

  always @(posedge data_clk) begin
    if (pin_valid)
      skid_entry[skid_write] <= {pin_first, pin_header, pin_data};
  end

  wire [2:0] skid_next = skid_count + {2'd0, pin_valid} - {2'd0, skid_pop};

  // Take a beat only when the beat in flight and one more still fit.
  wire room = ({1'b0, skid_next} + {3'd0, res_ready} + 4'd1) <= SKID_DEPTH;
  wire pace = (LANES == 4) | ~res_ready;

  always @(posedge clk) begin
    if (reset) begin
      skid_count <= 3'd0;
      skid_write <= 2'd0;
      skid_read <= 2'd0;
    end else begin
      skid_count <= skid_next;
      if (pin_valid)
        skid_write <= skid_write + 2'd1;
      if (skid_pop)
        skid_read <= skid_read + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (port_reset)
      res_ready <= 1'b0;
    else
      res_ready <= room & pace;
  end

  // Header fields
  wire [1:0] kind = head_header[15:14];
  wire [1:0] component = head_header[13:12];
  wire [1:0] size = head_header[11:10];
  wire [1:0] transform = head_header[9:8];
  wire [1:0] scan = head_header[7:6];
  wire       ccp_bit = head_header[5];
  wire [1:0] qset = head_header[4:3];
  wire [13:0] address = head_header[13:0];

  wire malformed = (component == 2'd3) | (transform == 2'd3) | (scan == 2'd3)
                 | ((transform == 2'd1) & (size != 2'd0))
                 | ((scan != 2'd0) & (size > 2'd1));
  wire is_block = (kind == 2'd0) & ~malformed;
  wire is_write = (kind == 2'd1);
  wire is_read = (kind == 2'd2);

  // Address map
  wire [7:0] offset = address[7:0];
  wire quantizer_register = (address[13:3] == 11'd0);
  wire table_register = ((address[13:8] == 6'h01) & (offset < 8'd24))
                      | ((address[13:8] == 6'h02) & (offset < 8'd96))
                      | ((address[13:8] == 6'h03) & (offset < 8'd24))
                      | ((address[13:8] == 6'h04) & ~offset[7] & (offset[6:4] < 3'd6) & (offset[3:0] < 4'd10));

  // Quantizer values of the header and of a read
  reg [6:0]  set_qp;
  reg [15:0] set_lambda;
  reg [6:0]  read_qp;
  reg [15:0] read_lambda;

  always @(*) begin
    set_qp = qp_flat[7*qset +: 7];
    set_lambda = lambda_flat[16*qset +: 16];
    read_qp = qp_flat[7*address[2:1] +: 7];
    read_lambda = lambda_flat[16*address[2:1] +: 16];
  end

  wire [6:0] clamped_qp = (set_qp > 7'd99) ? 7'd99 : set_qp;
  wire [31:0] read_value = address[0] ? {16'd0, read_lambda} : {25'd0, read_qp};

  // Block state
  reg        block_active;
  reg [7:0]  remaining;
  reg [44:0] block_desc;
  reg [7:0]  seq;

  reg [7:0] beats_after_first;

  always @(*) begin
    case (size)
      2'd0: beats_after_first = 8'd3;
      2'd1: beats_after_first = 8'd15;
      2'd2: beats_after_first = 8'd63;
      default: beats_after_first = 8'd255;
    endcase
  end

  wire [44:0] header_desc = {seq, 1'b0, 3'd0, set_lambda, clamped_qp, 1'b0,
                             ccp_bit & (component != 2'd0), scan, transform, size, component};

  // Decoder step
  // At two lanes the beat taken by the CCP is retired in the gap cycle after it, so the decoder never waits on
  // in_ready within the cycle.
  reg gap;
  wire retire = (LANES == 2) ? gap : in_ready;
  wire out_free = ~out_valid | retire;
  wire token_room = (token_count != TOKEN_DEPTH);
  wire hold = qw_en;
  wire padding = block_active & head_valid & head_first;

  wire take_block = head_valid & head_first & ~hold & ~block_active & is_block & out_free;
  wire take_data = head_valid & ~head_first & block_active & out_free;
  wire take_stray = head_valid & ~head_first & ~block_active;
  wire take_malformed = head_valid & head_first & ~block_active & ((kind == 2'd3) | ((kind == 2'd0) & malformed));
  wire write_quantizer = head_valid & head_first & ~hold & ~block_active & is_write & quantizer_register;
  wire write_table = head_valid & head_first & ~hold & ~block_active & is_write & table_register & token_room;
  wire write_unmapped = head_valid & head_first & ~block_active & is_write & ~quantizer_register & ~table_register;
  wire read_any = head_valid & head_first & ~hold & ~block_active & is_read & token_room;
  wire emit_pad = padding & out_free;

  assign skid_pop = take_block | take_data | take_stray | take_malformed
                  | write_quantizer | write_table | write_unmapped | read_any;

  wire emit = take_block | take_data | emit_pad;
  wire final_beat = take_block ? 1'b0 : (remaining == 8'd1);

  always @(posedge clk) begin
    if (reset) begin
      block_active <= 1'b0;
      remaining <= 8'd0;
      seq <= 8'd0;
      out_valid <= 1'b0;
      gap <= 1'b0;
      qw_en <= 1'b0;
    end else begin
      if (take_block) begin
        block_active <= 1'b1;
        remaining <= beats_after_first;
        seq <= seq + 8'd1;
      end else if (take_data | emit_pad) begin
        remaining <= remaining - 8'd1;
        if (remaining == 8'd1)
          block_active <= 1'b0;
      end
      if (emit)
        out_valid <= 1'b1;
      else if (retire)
        out_valid <= 1'b0;
      gap <= (LANES == 2) & out_valid & in_ready & ~gap;
      qw_en <= write_quantizer;
    end
  end

  assign in_valid = out_valid & ~gap;

  // Stream and quantizer write registers
  always @(posedge data_clk) begin
    if (take_block)
      block_desc <= header_desc;
    if (emit) begin
      in_data <= emit_pad ? 68'd0 : head_data;
      in_first <= take_block;
      in_last <= final_beat;
      in_desc <= take_block ? header_desc : {block_desc[44:10], emit_pad, block_desc[8:0]};
    end
    if (write_quantizer) begin
      qw_addr <= address[2:0];
      qw_data <= head_data[15:0];
    end
  end

  // Token FIFO
  reg  [55:0] token_entry [0:TOKEN_DEPTH-1];
  reg  [3:0]  token_write;
  reg  [3:0]  token_read;
  reg  [55:0] token_head;
  wire        token_push = write_table | read_any;
  wire        token_pop = (token_count != 5'd0) & (~tok_valid | tok_ready);

  wire [1:0]  token_kind = write_table ? 2'd0 : (table_register ? 2'd2 : 2'd1);
  wire [31:0] token_value = write_table ? {22'd0, head_data[9:0]}
                          : (quantizer_register ? read_value : 32'd0);

  always @(posedge data_clk) begin
    if (token_push)
      token_entry[token_write] <= {seq, token_value, address, token_kind};
  end

  always @(posedge clk) begin
    if (reset) begin
      token_count <= 5'd0;
      token_write <= 4'd0;
      token_read <= 4'd0;
      tok_valid <= 1'b0;
    end else begin
      token_count <= token_count + {4'd0, token_push} - {4'd0, token_pop};
      if (token_push)
        token_write <= token_write + 4'd1;
      if (token_pop)
        token_read <= token_read + 4'd1;
      if (token_pop)
        tok_valid <= 1'b1;
      else if (tok_ready)
        tok_valid <= 1'b0;
    end
  end

  // Register the token toward the trellis
  always @(posedge clk) begin
    if (token_pop)
      token_head <= token_entry[token_read];
  end

  assign tok_data = {8'd0, token_head};

endmodule
