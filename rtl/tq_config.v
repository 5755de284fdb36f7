// Quantizer settings and rate tables

module tq_config (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         qw_en,
  input  wire [2:0]   qw_addr,
  input  wire [15:0]  qw_data,
  output reg  [27:0]  qp_flat,
  output reg  [63:0]  lambda_flat,

  input  wire         tw_en,
  input  wire [13:0]  tw_addr,
  input  wire [9:0]   tw_data,
  input  wire [13:0]  trd_addr,
  output reg  [9:0]   trd_data,

  output reg  [239:0] sig_flat,
  output reg  [959:0] gt1_flat,
  output reg  [239:0] gt2_flat,
  output reg  [599:0] last_flat
);

  // Group decode of the table write
  wire sig_write  = tw_en & (tw_addr[13:8] == 6'h01);
  wire gt1_write  = tw_en & (tw_addr[13:8] == 6'h02);
  wire gt2_write  = tw_en & (tw_addr[13:8] == 6'h03);
  wire last_write = tw_en & (tw_addr[13:8] == 6'h04);

  // Clock gates, open in reset so every register clears
  wire qreg_clk;
  wire sig_clk;
  wire gt1_clk;
  wire gt2_clk;
  wire last_clk;

  tq_clock_gate u_gate_qreg (
    .clk        (clk),
    .enable     (reset | qw_en),
    .test_enable(scan_en),
    .gclk       (qreg_clk)
  );

  tq_clock_gate u_gate_sig (
    .clk        (clk),
    .enable     (reset | sig_write),
    .test_enable(scan_en),
    .gclk       (sig_clk)
  );

  tq_clock_gate u_gate_gt1 (
    .clk        (clk),
    .enable     (reset | gt1_write),
    .test_enable(scan_en),
    .gclk       (gt1_clk)
  );

  tq_clock_gate u_gate_gt2 (
    .clk        (clk),
    .enable     (reset | gt2_write),
    .test_enable(scan_en),
    .gclk       (gt2_clk)
  );

  tq_clock_gate u_gate_last (
    .clk        (clk),
    .enable     (reset | last_write),
    .test_enable(scan_en),
    .gclk       (last_clk)
  );

  // Quantizer registers
  integer set;

  always @(posedge qreg_clk) begin
    if (reset) begin
      qp_flat <= 28'd0;
      lambda_flat <= 64'd0;
    end else if (qw_en) begin
      for (set = 0; set < 4; set = set + 1) begin
        if (qw_addr[2:1] == set[1:0] && !qw_addr[0])
          qp_flat[7*set +: 7] <= qw_data[6:0];
        if (qw_addr[2:1] == set[1:0] && qw_addr[0])
          lambda_flat[16*set +: 16] <= qw_data;
      end
    end
  end

  // Significance costs
  integer entry;

  always @(posedge sig_clk) begin
    if (reset)
      sig_flat <= 240'd0;
    else
      for (entry = 0; entry < 24; entry = entry + 1)
        if (sig_write && tw_addr[7:0] == entry[7:0])
          sig_flat[10*entry +: 10] <= tw_data;
  end

  // Greater-than-1 costs
  always @(posedge gt1_clk) begin
    if (reset)
      gt1_flat <= 960'd0;
    else
      for (entry = 0; entry < 96; entry = entry + 1)
        if (gt1_write && tw_addr[7:0] == entry[7:0])
          gt1_flat[10*entry +: 10] <= tw_data;
  end

  // Greater-than-2 costs
  always @(posedge gt2_clk) begin
    if (reset)
      gt2_flat <= 240'd0;
    else
      for (entry = 0; entry < 24; entry = entry + 1)
        if (gt2_write && tw_addr[7:0] == entry[7:0])
          gt2_flat[10*entry +: 10] <= tw_data;
  end

  // Last-position costs, ten groups in each block of sixteen addresses
  function [7:0] last_offset;
    input integer index;
    integer offset;
    begin
      offset = 16 * (index / 10) + index % 10;
      last_offset = offset[7:0];
    end
  endfunction

  always @(posedge last_clk) begin
    if (reset)
      last_flat <= 600'd0;
    else
      for (entry = 0; entry < 60; entry = entry + 1)
        if (last_write && tw_addr[7:0] == last_offset(entry))
          last_flat[10*entry +: 10] <= tw_data;
  end

  // Table read, zero outside the map
  wire read_sig  = (trd_addr[13:8] == 6'h01);
  wire read_gt1  = (trd_addr[13:8] == 6'h02);
  wire read_gt2  = (trd_addr[13:8] == 6'h03);
  wire read_last = (trd_addr[13:8] == 6'h04);

  integer index;

  always @(*) begin
    trd_data = 10'd0;
    for (index = 0; index < 24; index = index + 1)
      if (read_sig && trd_addr[7:0] == index[7:0])
        trd_data = trd_data | sig_flat[10*index +: 10];
    for (index = 0; index < 96; index = index + 1)
      if (read_gt1 && trd_addr[7:0] == index[7:0])
        trd_data = trd_data | gt1_flat[10*index +: 10];
    for (index = 0; index < 24; index = index + 1)
      if (read_gt2 && trd_addr[7:0] == index[7:0])
        trd_data = trd_data | gt2_flat[10*index +: 10];
    for (index = 0; index < 60; index = index + 1)
      if (read_last && trd_addr[7:0] == last_offset(index))
        trd_data = trd_data | last_flat[10*index +: 10];
  end

endmodule
