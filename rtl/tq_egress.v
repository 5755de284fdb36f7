// Level egress
module tq_egress #(
  parameter LANES = 4,
  parameter CREDITS = 24,
  parameter CREDIT_PTR_W = 5
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 port_reset,
  input  wire                 scan_en,

  input  wire                 lv_valid,
  input  wire                 lv_response,
  input  wire                 lv_last,
  input  wire                 lv_upper,
  input  wire [LANES*24-1:0]  lv_data,
  input  wire [15:0]          lv_trailer,
  output reg                  lv_credit,

  output reg                  lvl_valid,
  input  wire                 lvl_ready,
  output reg  [1:0]           lvl_kind,
  output reg  [95:0]          lvl_data,
  output reg  [15:0]          lvl_trailer
);

  localparam ENTRY_W = LANES * 24 + 20;

  // unit clock gate for the beat registers
  wire gclk;
  wire queue_empty;
  reg  head_valid;
  reg  skid_valid;
  wire unit_enable = reset || !queue_empty || head_valid || lvl_valid || skid_valid;
  tq_clock_gate u_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // flag nonzero levels on entry
  wire lv_nonzero = (lv_data != {LANES*24{1'b0}});

  // queue levels, one entry per credit
  wire [ENTRY_W-1:0] queue_head;
  wire               fetch;
  wire               queue_full;
  tq_fifo #(
    .WIDTH(ENTRY_W),
    .DEPTH(CREDITS),
    .PTR_W(CREDIT_PTR_W)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .push(lv_valid),
    .push_data({lv_response, lv_last, lv_upper, lv_nonzero, lv_trailer, lv_data}),
    .pop(fetch),
    .head(queue_head),
    .empty(queue_empty),
    .full(queue_full)
  );

  // prefetch the queue head into a register
  // An entry leaves the queue and returns its credit once the register is free or being popped, so the pop
  // decision sees only flops and never the read mux.
  reg  [ENTRY_W-1:0] head;
  wire               pop;
  wire               head_free = !head_valid || pop;
  assign fetch = head_free && !queue_empty;
  always @(posedge clk) begin
    if (reset) head_valid <= 1'b0;
    else if (head_free) head_valid <= !queue_empty;
  end

  always @(posedge gclk) begin
    if (fetch) head <= queue_head;
  end

  wire               head_response = head[ENTRY_W-1];
  wire               head_last = head[ENTRY_W-2];
  wire               head_upper = head[ENTRY_W-3];
  wire               head_nonzero = head[ENTRY_W-4];
  wire [15:0]        head_trailer = head[LANES*24 +: 16];
  wire [LANES*24-1:0] head_levels = head[LANES*24-1:0];

  // form a beat, two transfers make one at two lanes
  wire [95:0] beat_levels;
  wire        beat_nonzero;
  wire        beat_complete;
  generate
    if (LANES == 4) begin : g_beat4
      assign beat_levels = head_levels;
      assign beat_nonzero = head_nonzero;
      assign beat_complete = 1'b1;
    end else begin : g_beat2
      reg [47:0] upper_levels;
      reg        upper_nonzero;
      always @(posedge gclk) begin
        if (pop && !beat_complete) begin
          upper_levels <= head_levels;
          upper_nonzero <= head_nonzero;
        end
      end
      assign beat_levels = {upper_levels, head_levels};
      assign beat_nonzero = upper_nonzero || head_nonzero;
      assign beat_complete = head_response || !head_upper;
    end
  endgenerate

  // drop leading all-zero beats of a block
  reg  sending;
  wire beat_drop = !head_response && !head_last && !sending && !beat_nonzero;
  wire out_ready = !skid_valid;
  wire beat_push = head_valid && beat_complete && !beat_drop && out_ready;
  assign pop = head_valid && (!beat_complete || beat_drop || out_ready);

  wire [1:0]  beat_kind = head_response ? 2'd2 : head_last ? 2'd1 : 2'd0;
  wire [95:0] beat_data = head_response ? {48'd0, head_levels[47:0]} : beat_levels;
  wire [15:0] beat_trailer = (head_last && !head_response) ? head_trailer : 16'd0;

  always @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      lv_credit <= 1'b0;
    end else begin
      lv_credit <= fetch;
      if (pop && beat_complete && !head_response) begin
        if (head_last) sending <= 1'b0;
        else if (!beat_drop) sending <= 1'b1;
      end
    end
  end

  // register the output with a skid buffer
  // lvl_ready loads only this register pair, so the port path stays one mux deep.
  reg  [1:0]  skid_kind;
  reg  [95:0] skid_data;
  reg  [15:0] skid_trailer;
  wire        out_load = !lvl_valid || lvl_ready;
  always @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (beat_push) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (port_reset) begin
      lvl_valid <= 1'b0;
    end else if (out_load) begin
      lvl_valid <= skid_valid || beat_push;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      lvl_kind <= 2'd0;
    end else if (out_load) begin
      lvl_kind <= skid_valid ? skid_kind : beat_push ? beat_kind : 2'd0;
    end
  end

  always @(posedge gclk) begin
    if (out_load && (skid_valid || beat_push)) begin
      lvl_data <= skid_valid ? skid_data : beat_data;
      lvl_trailer <= skid_valid ? skid_trailer : beat_trailer;
    end
    if (!out_load && beat_push) begin
      skid_kind <= beat_kind;
      skid_data <= beat_data;
      skid_trailer <= beat_trailer;
    end
  end

endmodule
