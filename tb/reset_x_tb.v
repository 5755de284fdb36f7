// Reset X-propagation testbench

`timescale 1ns/1ps

module reset_x_tb;

  parameter LANES = 2;

  localparam RESET_CYCLES = 16;
  localparam LOW_FROM = 8;
  localparam READY_EDGE = 8;
  localparam CHECK_CYCLES = 400;

  // Run the clock, hold rst_n unknown until asserted
  reg clk = 1'b0;
  reg rst_n;

  always #0.5 clk = ~clk;

  // Drive data unknown, valids low and the receiver ready
  reg [15:0] scan_in = {16{1'bx}};
  reg        res_valid = 1'b0;
  reg        res_first = 1'bx;
  reg [15:0] res_header = {16{1'bx}};
  reg [67:0] res_data = {68{1'bx}};
  reg        rec_valid = 1'b0;
  reg [67:0] rec_data = {68{1'bx}};
  reg        lvl_ready = 1'b1;

  wire        res_ready;
  wire        rec_ready;
  wire        lvl_valid;
  wire [1:0]  lvl_kind;
  wire [95:0] lvl_data;
  wire [15:0] lvl_trailer;
  wire [15:0] scan_out;

  tq_top #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_first  (res_first),
    .res_header (res_header),
    .res_data   (res_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .lvl_valid  (lvl_valid),
    .lvl_ready  (lvl_ready),
    .lvl_kind   (lvl_kind),
    .lvl_data   (lvl_data),
    .lvl_trailer(lvl_trailer)
  );

  // Assert between edges, release after exactly the minimum length
  integer cycle = 0;

  initial begin
    $display("reset-x: LANES %0d, every flop and macro word starts at X", LANES);
    #0.2 rst_n = 1'b0;
    $display("reset-x: rst_n asserted at %0.1f ns", $realtime);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    $display("reset-x: rst_n released after %0d edges with rst_n low", RESET_CYCLES);
  end

  task fail(input [8*16-1:0] name, input [8*24-1:0] why, input [8*8-1:0] phase, input integer edge_count);
    begin
      $display("RESET-X FAIL %0s %0s at cycle %0d (%0s edge %0d)", name, why, cycle, phase, edge_count);
      $fatal(1, "reset-x: %0s", name);
    end
  endtask

  // Flag X and Z as unknown
  task expect_known(input [8*16-1:0] name, input [95:0] value, input [8*8-1:0] phase, input integer edge_count);
    begin
      if (^value === 1'bx) fail(name, "unknown", phase, edge_count);
    end
  endtask

  task expect_low(input [8*16-1:0] name, input value, input [8*8-1:0] phase, input integer edge_count);
    begin
      if (value === 1'b1) fail(name, "high in reset", phase, edge_count);
      if (value !== 1'b0) fail(name, "unknown in reset", phase, edge_count);
    end
  endtask

  task check_low(input [8*8-1:0] phase, input integer edge_count);
    begin
      expect_low("res_ready", res_ready, phase, edge_count);
      expect_low("rec_ready", rec_ready, phase, edge_count);
      expect_low("lvl_valid", lvl_valid, phase, edge_count);
    end
  endtask

  // Allow unknown levels and trailer only while lvl_valid is low
  task check_known(input [8*8-1:0] phase, input integer edge_count);
    begin
      expect_known("res_ready", res_ready, phase, edge_count);
      expect_known("rec_ready", rec_ready, phase, edge_count);
      expect_known("lvl_valid", lvl_valid, phase, edge_count);
      expect_known("lvl_kind", lvl_kind, phase, edge_count);
      expect_known("scan_out", scan_out, phase, edge_count);
      if (lvl_valid) begin
        if (^lvl_data === 1'bx) fail("lvl_data", "unknown on a beat", phase, edge_count);
        if (^lvl_trailer === 1'bx) fail("lvl_trailer", "unknown on a beat", phase, edge_count);
        fail("lvl_valid", "high with no packet sent", phase, edge_count);
      end
    end
  endtask

  // Sample the outputs at every rising edge
  integer reset_edge = 0;
  integer release_edge = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;

    // Check ready and valid low once the reset has reached the units
    if (rst_n === 1'b0) begin
      reset_edge = reset_edge + 1;
      if (reset_edge == LOW_FROM)
        $display("reset-x: cycle %0d, ready and valid checked low from here", cycle);
      if (reset_edge >= LOW_FROM)
        check_low("reset", reset_edge);
    end

    // Check every control output known after release
    if (rst_n === 1'b1) begin
      release_edge = release_edge + 1;
      if (release_edge < READY_EDGE)
        check_low("release", release_edge);
      check_known("release", release_edge);
      if (release_edge % 100 == 0)
        $display("reset-x: cycle %0d, %0d edges after release, control outputs known", cycle, release_edge);
      if (release_edge == CHECK_CYCLES) begin
        $display("reset-x: res_ready %b, rec_ready %b, lvl_valid %b, lvl_kind %b, scan_out %h",
                 res_ready, rec_ready, lvl_valid, lvl_kind, scan_out);
        $display("RESET-X PASS");
        $finish;
      end
    end
  end

endmodule

// Clock gate cell for simulation
// The platform ships a Verilog view only of the RVT twin, whose timing checks drive its delayed inputs, so
// the LVT cell is modelled from its Liberty function. A latch open while CLK is low holds ENA | SE.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open;

  always @(*)
    if (!CLK) open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
