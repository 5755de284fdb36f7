// Cardona-TQ top level
module tq_top #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  input  wire         res_valid,
  output wire         res_ready,
  input  wire         res_first,
  input  wire [15:0]  res_header,
  input  wire [67:0]  res_data,

  input  wire         rec_valid,
  output wire         rec_ready,
  input  wire [67:0]  rec_data,

  output wire         lvl_valid,
  input  wire         lvl_ready,
  output wire [1:0]   lvl_kind,
  output wire [95:0]  lvl_data,
  output wire [15:0]  lvl_trailer
);

  localparam W      = 2 * LANES;
  localparam DESC_W = 45;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Reset synchronizer and one reset pipe per unit
  wire rst_sync_n;

  tq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  wire reset_ingress;
  wire port_reset_ingress;
  wire reset_config;
  wire reset_ccp;
  wire port_reset_ccp;
  wire reset_row;
  wire reset_transpose;
  wire reset_col;
  wire reset_tiles;
  wire reset_rdoq;
  wire reset_egress;
  wire port_reset_egress;

  tq_reset_pipe u_reset_ingress   (.clk(clk), .rst_sync_n(rst_sync_n), .reset(reset_ingress),
                                   .port_reset(port_reset_ingress));
  tq_reset_pipe u_reset_config    (.clk(clk), .rst_sync_n(rst_sync_n), .reset(reset_config));
  tq_reset_pipe u_reset_ccp       (.clk(clk), .rst_sync_n(rst_sync_n), .reset(reset_ccp),
                                   .port_reset(port_reset_ccp));
  tq_reset_pipe u_reset_row       (.clk(clk), .rst_sync_n(rst_sync_n), .reset(reset_row));
  tq_reset_pipe u_reset_transpose (.clk(clk), .rst_sync_n(rst_sync_n), .reset(reset_transpose));
  tq_reset_pipe u_reset_col       (.clk(clk), .rst_sync_n(rst_sync_n), .reset(reset_col));
  tq_reset_pipe u_reset_tiles     (.clk(clk), .rst_sync_n(rst_sync_n), .reset(reset_tiles));
  tq_reset_pipe u_reset_rdoq      (.clk(clk), .rst_sync_n(rst_sync_n), .reset(reset_rdoq));
  tq_reset_pipe u_reset_egress    (.clk(clk), .rst_sync_n(rst_sync_n), .reset(reset_egress),
                                   .port_reset(port_reset_egress));

  // Ingress to CCP
  wire              in_valid;
  wire              in_ready;
  wire [67:0]       in_data;
  wire              in_first;
  wire              in_last;
  wire [DESC_W-1:0] in_desc;

  // Quantizer registers
  wire              qw_en;
  wire [2:0]        qw_addr;
  wire [15:0]       qw_data;
  wire [27:0]       qp_flat;
  wire [63:0]       lambda_flat;

  // Configuration tokens
  wire              tok_valid;
  wire              tok_ready;
  wire [63:0]       tok_data;

  tq_ingress #(.LANES(LANES)) u_ingress (
    .clk         (clk),
    .reset       (reset_ingress),
    .port_reset  (port_reset_ingress),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_first   (res_first),
    .res_header  (res_header),
    .res_data    (res_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_desc     (in_desc),
    .qw_en       (qw_en),
    .qw_addr     (qw_addr),
    .qw_data     (qw_data),
    .qp_flat     (qp_flat),
    .lambda_flat (lambda_flat),
    .tok_valid   (tok_valid),
    .tok_ready   (tok_ready),
    .tok_data    (tok_data)
  );

  // Rate tables
  wire              tw_en;
  wire [13:0]       tw_addr;
  wire [9:0]        tw_data;
  wire [13:0]       trd_addr;
  wire [9:0]        trd_data;
  wire [239:0]      sig_flat;
  wire [959:0]      gt1_flat;
  wire [239:0]      gt2_flat;
  wire [599:0]      last_flat;

  tq_config u_config (
    .clk         (clk),
    .reset       (reset_config),
    .scan_en     (scan_en),
    .qw_en       (qw_en),
    .qw_addr     (qw_addr),
    .qw_data     (qw_data),
    .qp_flat     (qp_flat),
    .lambda_flat (lambda_flat),
    .tw_en       (tw_en),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data),
    .trd_addr    (trd_addr),
    .trd_data    (trd_data),
    .sig_flat    (sig_flat),
    .gt1_flat    (gt1_flat),
    .gt2_flat    (gt2_flat),
    .last_flat   (last_flat)
  );

  // CCP to row stage
  wire              ap_valid;
  wire              ap_ready;
  wire [W*18-1:0]   ap_data;
  wire              ap_first;
  wire              ap_last;
  wire [DESC_W-1:0] ap_desc;

  tq_ccp #(.LANES(LANES)) u_ccp (
    .clk       (clk),
    .reset     (reset_ccp),
    .port_reset(port_reset_ccp),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_desc   (in_desc),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .ap_valid  (ap_valid),
    .ap_ready  (ap_ready),
    .ap_data   (ap_data),
    .ap_first  (ap_first),
    .ap_last   (ap_last),
    .ap_desc   (ap_desc)
  );

  // Row stage to transpose
  wire              rs_valid;
  wire              rs_ready;
  wire [W*24-1:0]   rs_data;
  wire [3:0]        rs_pair;
  wire [4:0]        rs_col;
  wire              rs_first;
  wire              rs_last;
  wire [DESC_W-1:0] rs_desc;

  tq_xform_row #(.LANES(LANES)) u_row (
    .clk      (clk),
    .reset    (reset_row),
    .scan_en  (scan_en),
    .ap_valid (ap_valid),
    .ap_ready (ap_ready),
    .ap_data  (ap_data),
    .ap_first (ap_first),
    .ap_last  (ap_last),
    .ap_desc  (ap_desc),
    .rs_valid (rs_valid),
    .rs_ready (rs_ready),
    .rs_data  (rs_data),
    .rs_pair  (rs_pair),
    .rs_col   (rs_col),
    .rs_first (rs_first),
    .rs_last  (rs_last),
    .rs_desc  (rs_desc)
  );

  // Transpose to column stage
  wire              tc_valid;
  wire              tc_ready;
  wire [W*24-1:0]   tc_data;
  wire [3:0]        tc_cpair;
  wire [4:0]        tc_row;
  wire              tc_first;
  wire              tc_last;
  wire [DESC_W-1:0] tc_desc;

  tq_transpose #(.LANES(LANES)) u_transpose (
    .clk      (clk),
    .reset    (reset_transpose),
    .scan_en  (scan_en),
    .rs_valid (rs_valid),
    .rs_ready (rs_ready),
    .rs_data  (rs_data),
    .rs_pair  (rs_pair),
    .rs_col   (rs_col),
    .rs_first (rs_first),
    .rs_last  (rs_last),
    .rs_desc  (rs_desc),
    .tc_valid (tc_valid),
    .tc_ready (tc_ready),
    .tc_data  (tc_data),
    .tc_cpair (tc_cpair),
    .tc_row   (tc_row),
    .tc_first (tc_first),
    .tc_last  (tc_last),
    .tc_desc  (tc_desc)
  );

  // Column stage to coefficient tiles
  wire              ct_valid;
  wire              ct_ready;
  wire [W*32-1:0]   ct_data;
  wire [3:0]        ct_cpair;
  wire [4:0]        ct_row;
  wire              ct_first;
  wire              ct_last;
  wire [DESC_W-1:0] ct_desc;

  tq_xform_col #(.LANES(LANES)) u_col (
    .clk      (clk),
    .reset    (reset_col),
    .scan_en  (scan_en),
    .tc_valid (tc_valid),
    .tc_ready (tc_ready),
    .tc_data  (tc_data),
    .tc_cpair (tc_cpair),
    .tc_row   (tc_row),
    .tc_first (tc_first),
    .tc_last  (tc_last),
    .tc_desc  (tc_desc),
    .ct_valid (ct_valid),
    .ct_ready (ct_ready),
    .ct_data  (ct_data),
    .ct_cpair (ct_cpair),
    .ct_row   (ct_row),
    .ct_first (ct_first),
    .ct_last  (ct_last),
    .ct_desc  (ct_desc)
  );

  // Coefficient tiles to trellis
  wire                tr_valid;
  wire                tr_ready;
  wire [LANES*32-1:0] tr_coef;
  wire [LANES*5-1:0]  tr_x;
  wire [LANES*5-1:0]  tr_y;
  wire [9:0]          tr_pos;
  wire                tr_first;
  wire                tr_last;
  wire [DESC_W-1:0]   tr_desc;

  tq_coef_tiles #(.LANES(LANES)) u_tiles (
    .clk      (clk),
    .reset    (reset_tiles),
    .scan_en  (scan_en),
    .ct_valid (ct_valid),
    .ct_ready (ct_ready),
    .ct_data  (ct_data),
    .ct_cpair (ct_cpair),
    .ct_row   (ct_row),
    .ct_first (ct_first),
    .ct_last  (ct_last),
    .ct_desc  (ct_desc),
    .tr_valid (tr_valid),
    .tr_ready (tr_ready),
    .tr_coef  (tr_coef),
    .tr_x     (tr_x),
    .tr_y     (tr_y),
    .tr_pos   (tr_pos),
    .tr_first (tr_first),
    .tr_last  (tr_last),
    .tr_desc  (tr_desc)
  );

  // Trellis to egress
  wire                lv_valid;
  wire                lv_response;
  wire                lv_last;
  wire                lv_upper;
  wire [LANES*24-1:0] lv_data;
  wire [15:0]         lv_trailer;
  wire                lv_credit;

  tq_rdoq #(.LANES(LANES)) u_rdoq (
    .clk         (clk),
    .reset       (reset_rdoq),
    .scan_en     (scan_en),
    .tr_valid    (tr_valid),
    .tr_ready    (tr_ready),
    .tr_coef     (tr_coef),
    .tr_x        (tr_x),
    .tr_y        (tr_y),
    .tr_pos      (tr_pos),
    .tr_first    (tr_first),
    .tr_last     (tr_last),
    .tr_desc     (tr_desc),
    .tok_valid   (tok_valid),
    .tok_ready   (tok_ready),
    .tok_data    (tok_data),
    .tw_en       (tw_en),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data),
    .trd_addr    (trd_addr),
    .trd_data    (trd_data),
    .sig_flat    (sig_flat),
    .gt1_flat    (gt1_flat),
    .gt2_flat    (gt2_flat),
    .last_flat   (last_flat),
    .lv_valid    (lv_valid),
    .lv_response (lv_response),
    .lv_last     (lv_last),
    .lv_upper    (lv_upper),
    .lv_data     (lv_data),
    .lv_trailer  (lv_trailer),
    .lv_credit   (lv_credit)
  );

  tq_egress #(.LANES(LANES)) u_egress (
    .clk         (clk),
    .reset       (reset_egress),
    .port_reset  (port_reset_egress),
    .scan_en     (scan_en),
    .lv_valid    (lv_valid),
    .lv_response (lv_response),
    .lv_last     (lv_last),
    .lv_upper    (lv_upper),
    .lv_data     (lv_data),
    .lv_trailer  (lv_trailer),
    .lv_credit   (lv_credit),
    .lvl_valid   (lvl_valid),
    .lvl_ready   (lvl_ready),
    .lvl_kind    (lvl_kind),
    .lvl_data    (lvl_data),
    .lvl_trailer (lvl_trailer)
  );

endmodule
