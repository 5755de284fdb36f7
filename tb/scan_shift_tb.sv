// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int BURST = 64;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 10.0;

  // Ports
  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire res_ready;
  wire rec_ready;
  wire lvl_valid;
  wire [1:0] lvl_kind;
  wire [95:0] lvl_data;
  wire [15:0] lvl_trailer;

  // Shift mode, out of reset, with the data inputs held low
  tq_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .res_valid(1'b0),
    .res_ready(res_ready),
    .res_first(1'b0),
    .res_header(16'd0),
    .res_data(68'd0),
    .rec_valid(1'b0),
    .rec_ready(rec_ready),
    .rec_data(68'd0),
    .lvl_valid(lvl_valid),
    .lvl_ready(1'b0),
    .lvl_kind(lvl_kind),
    .lvl_data(lvl_data),
    .lvl_trailer(lvl_trailer)
  );

  int length [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  int cycles;
  int failures;
  int wrong;
  int compared;
  int found;
  string polarity;

  // Read the chain lengths
  task automatic read_lengths();
    int longest = 0;
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (value > longest) longest = value;
    end
    cycles = longest + BURST;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL %0d cycles needed, MAX_CYCLES is %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
  endtask

  // Shift into each chain a burst from a 16-bit LFSR with a seed of its own, then low
  // The burst matches itself at no other shift, so a chain that is a flop short or long fails, and so does one
  // that carries another chain's data. Behind the burst the flops hold still, which keeps the logic they drive
  // quiet and cut the simulation from 44 to 6 minutes.
  task automatic make_stimulus();
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 ^ (16'h1f35 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        sent[chain][cycle] = cycle < BURST ? state[0] : 1'b0;
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  // Shift, sampling scan_out and driving scan_in while the clock is low
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD_NS / 4) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      if ((cycle + 1) % 500 == 0) $display("Scan shift: %0d of %0d cycles", cycle + 1, cycles);
    end
  endtask

  // Count the bits of a chain's output that differ from its input delayed by a latency
  // Every SDFH flop has only QN, so a chain of odd length inverts.
  function automatic int mismatches(int chain, int latency, logic invert);
    int count = 0;
    for (int cycle = latency; cycle < cycles; cycle++)
      if (seen[chain][cycle] !== (sent[chain][cycle - latency] ^ invert)) count++;
    return count;
  endfunction

  // Find the latency and polarity at which the pattern does leave a chain, or -1
  function automatic int observed(int chain);
    int found = -1;
    for (int latency = 0; latency <= cycles - BURST && found < 0; latency++)
      for (int invert = 0; invert < 2 && found < 0; invert++)
        if (mismatches(chain, latency, invert[0]) == 0) found = 2 * latency + invert;
    return found;
  endfunction

  initial begin
    read_lengths();
    make_stimulus();
    $display("Scan shift: %0d cycles at %.0f ns into %0d chains", cycles, PERIOD_NS, CHAINS);
    shift();

    // Compare each chain after exactly its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = mismatches(chain, length[chain], length[chain] % 2);
      compared = cycles - length[chain];
      polarity = length[chain] % 2 ? "inverted" : "true";
      if (wrong == 0) begin
        $display("PASS chain %0d: %0d flops, the pattern comes out %s after %0d cycles, %0d bits compared", chain,
                 length[chain], polarity, length[chain], compared);
        continue;
      end
      failures++;
      found = observed(chain);
      if (found < 0) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, the pattern never comes out", chain,
                 length[chain], wrong, compared);
      end else begin
        polarity = found % 2 ? "inverted" : "true";
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, the pattern comes out %s after %0d cycles",
                 chain, length[chain], wrong, compared, polarity, found / 2);
      end
    end

    $display("Scan shift: %0d of %0d chains passed", CHAINS - failures, CHAINS);
    if (failures) $fatal(1);
    $finish;
  end

endmodule
