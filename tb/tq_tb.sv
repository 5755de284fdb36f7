// Cardona-TQ top-level testbench

`timescale 1ns/1ps

module tq_tb;

  localparam int RES_DEPTH = 32768;
  localparam int REC_DEPTH = 16384;
  localparam int LVL_DEPTH = 32768;
  localparam int BLK_DEPTH = 2048;
  localparam int LUMA_DEPTH = 1024;
  localparam int SEGMENT_COUNT = 16;
  localparam int RELEASE_DELAY = 32;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_SETTLE = 8;
  localparam int PORT_LOW_EDGE = 5;
  localparam int FIRST_ACCESS = 8;
  localparam int READY_EDGE = 8;
  localparam int IDLE_LIMIT = 10000;
  localparam int CYCLE_LIMIT = 300000;
  localparam int TAIL_CYCLES = 200;
  localparam int HELD_BEATS = 7;
  localparam int LUMA_AHEAD = 2;
  localparam int HELD_QUIET = 3000;

  // Clock and reset
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic res_valid = 1'b0;
  logic res_first = 1'b0;
  logic [15:0] res_header = '0;
  logic [67:0] res_data = '0;
  logic rec_valid = 1'b0;
  logic [67:0] rec_data = '0;
  logic lvl_ready = 1'b0;
  wire res_ready;
  wire rec_ready;
  wire lvl_valid;
  wire [1:0] lvl_kind;
  wire [95:0] lvl_data;
  wire [15:0] lvl_trailer;
  wire [15:0] scan_out;

  tq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_first(res_first),
    .res_header(res_header),
    .res_data(res_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .lvl_valid(lvl_valid),
    .lvl_ready(lvl_ready),
    .lvl_kind(lvl_kind),
    .lvl_data(lvl_data),
    .lvl_trailer(lvl_trailer)
  );

  // Case files
  logic [87:0] res_memory [RES_DEPTH];
  logic [67:0] rec_memory [REC_DEPTH];
  logic [115:0] lvl_memory [LVL_DEPTH];
  logic [79:0] blk_memory [BLK_DEPTH];

  int res_count = 0;
  int rec_count = 0;
  int lvl_count = 0;
  int blk_count = 0;

  // Derived from the block file
  int drain_level [RES_DEPTH];
  bit quiet_residual [RES_DEPTH];
  int accept_cycle [RES_DEPTH];
  int last_cycle [BLK_DEPTH];
  int luma_beats [LUMA_DEPTH];
  int release_cycle [LUMA_DEPTH];
  int luma_count = 0;
  int segment_first [SEGMENT_COUNT];
  int segment_last [SEGMENT_COUNT];
  int segment_blocks [SEGMENT_COUNT][4];

  // Run settings
  string test_name;
  string streams [3];
  int stream_total = 0;
  int stream_index = 0;
  int seed = 1;
  int lanes = 2;
  int residual_gap_percent = 0;
  int rec_gap_percent = 0;
  int stall_percent = 0;
  int reset_total = 0;
  bit need_pending_ry = 1'b0;
  bit hold_one_ry = 1'b0;
  int held_block = -1;
  int rec_wait_limit = 0;

  // Stream state
  int res_position = 0;
  int rec_position = 0;
  int rec_limit = 0;
  int luma_released = 0;
  int luma_seen = 0;
  int lvl_position = 0;
  int blocks_seen = 0;
  int progress_step = 0;

  // Run state
  int cycle = 0;
  int idle_cycles = 0;
  int reset_age = 0;
  int since_release = 0;
  int res_ready_edge = 0;
  int rec_ready_edge = 0;
  bit released = 1'b0;
  bit finishing = 1'b0;
  int tail = 0;
  int resets_done = 0;
  bit previous_stall = 1'b0;
  int rec_wait = 0;
  int rec_wait_longest = 0;
  logic [113:0] previous_beat = '0;
  int unsigned random_state = 0;
  bit failed = 1'b0;

  // Block file fields
  function automatic int block_component(int index);
    return int'(blk_memory[index + 1][3:0]);
  endfunction

  function automatic int block_size(int index);
    return 4 << blk_memory[index + 1][7:4];
  endfunction

  function automatic bit block_steady(int index);
    return blk_memory[index + 1][8];
  endfunction

  function automatic bit block_drain(int index);
    return blk_memory[index + 1][9];
  endfunction

  function automatic bit block_probe(int index);
    return blk_memory[index + 1][10];
  endfunction

  function automatic int block_segment(int index);
    return int'(blk_memory[index + 1][15:12]);
  endfunction

  function automatic int block_first(int index);
    return int'(blk_memory[index + 1][39:20]);
  endfunction

  function automatic int block_last(int index);
    return int'(blk_memory[index + 1][59:40]);
  endfunction

  function automatic int block_output(int index);
    return int'(blk_memory[index + 1][79:60]);
  endfunction

  // Random numbers, own generator so that a seed gives the same run on every simulator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s (cycle %0d, test %s)", reason, cycle, test_name);
    $finish;
  endtask

  // Read one case
  task automatic read_case(string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < RES_DEPTH; i++) res_memory[i] = '1;
    for (int i = 0; i < REC_DEPTH; i++) rec_memory[i] = '1;
    for (int i = 0; i < LVL_DEPTH; i++) lvl_memory[i] = '1;
    for (int i = 0; i < BLK_DEPTH; i++) blk_memory[i] = '1;
    $readmemh({base, ".res.hex"}, res_memory);
    $readmemh({base, ".rec.hex"}, rec_memory);
    $readmemh({base, ".lvl.hex"}, lvl_memory);
    $readmemh({base, ".blk.hex"}, blk_memory);
    res_count = int'(res_memory[0]);
    rec_count = int'(rec_memory[0]);
    lvl_count = int'(lvl_memory[0]);
    blk_count = int'(blk_memory[0]);
    if (res_memory[0] == '1 || lvl_memory[0] == '1 || blk_memory[0] == '1 || rec_memory[0] == '1)
      fail({"cannot read case ", name});
    if (res_count < 1 || res_count >= RES_DEPTH - 1 || rec_count >= REC_DEPTH - 1 || lvl_count >= LVL_DEPTH - 1
        || blk_count >= BLK_DEPTH - 1)
      fail({"case counts out of range in ", name});
    if (res_memory[res_count] == '1 || res_memory[res_count + 1] != '1 || res_memory[res_count][87:85] != 0)
      fail({"residual file length differs from its count in ", name});
    if ((lvl_count > 0 && lvl_memory[lvl_count] == '1) || lvl_memory[lvl_count + 1] != '1)
      fail({"level file length differs from its count in ", name});
    if ((blk_count > 0 && blk_memory[blk_count] == '1) || blk_memory[blk_count + 1] != '1)
      fail({"block file length differs from its count in ", name});
    if (rec_memory[rec_count + 1] != '1)
      fail({"rY file length differs from its count in ", name});
  endtask

  // Derive the per-beat tables of one case
  task automatic index_case(string name);
    int total;
    int segment;
    for (int i = 0; i < res_count; i++) begin
      drain_level[i] = -1;
      quiet_residual[i] = 1'b0;
      accept_cycle[i] = -1;
    end
    for (int s = 0; s < SEGMENT_COUNT; s++) begin
      segment_first[s] = -1;
      segment_last[s] = -1;
      for (int z = 0; z < 4; z++) segment_blocks[s][z] = 0;
    end
    luma_count = 0;
    total = 0;
    for (int b = 0; b < blk_count; b++) begin
      last_cycle[b] = -1;
      if (block_last(b) >= res_count || block_first(b) > block_last(b) || block_output(b) >= lvl_count)
        fail($sformatf("block %0d of %s points outside its files", b, name));
      if (block_drain(b)) drain_level[block_first(b)] = block_output(b);
      if (block_component(b) == 0) begin
        luma_beats[luma_count] = block_size(b) * block_size(b) / 4;
        total += luma_beats[luma_count];
        luma_count++;
      end
      segment = block_segment(b);
      if (segment != 0) begin
        if (segment_first[segment] < 0) segment_first[segment] = block_first(b);
        segment_last[segment] = block_last(b);
        segment_blocks[segment][blk_memory[b + 1][5:4]]++;
      end
    end
    if (total != rec_count) fail($sformatf("%s has %0d rY beats for %0d luma beats", name, rec_count, total));
    for (int s = 1; s < SEGMENT_COUNT; s++) begin
      if (segment_first[s] < 0) continue;
      for (int i = segment_first[s]; i <= segment_last[s]; i++) quiet_residual[i] = 1'b1;
    end
  endtask

  // Restart every neighbour on a new stream
  task automatic start_stream();
    string name;
    name = streams[stream_index];
    read_case(name);
    index_case(name);
    res_position = 0;
    rec_position = 0;
    lvl_position = 0;
    blocks_seen = 0;
    luma_seen = 0;
    luma_released = 0;
    rec_limit = 0;
    progress_step = 1;
    for (int j = 0; j < LUMA_DEPTH; j++) release_cycle[j] = 32'h7fffffff;

    // Offer rY block 0 at once, so that reset release meets an access on both inputs
    if (luma_count > 0 && !hold_one_ry) release_cycle[0] = 0;
    $display("stream %0d: %s, %0d residual beats, %0d rY beats, %0d output beats, %0d blocks", stream_index, name,
             res_count, rec_count, lvl_count, blk_count);
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0) random_state = 1;
    stream_total = 1;
    streams[0] = test_name;
    residual_gap_percent = 20;
    rec_gap_percent = 20;
    stall_percent = 30;
    reset_total = 0;
    need_pending_ry = 1'b0;
    case (test_name)
      "workload": begin
        residual_gap_percent = 0;
        rec_gap_percent = 0;
        stall_percent = 0;
        rec_wait_limit = LUMA_AHEAD * 1024 / lanes;
      end
      "sizes", "config", "dense", "malformed": ;
      "ahead": begin
        residual_gap_percent = 0;
        rec_gap_percent = 0;
        stall_percent = 0;
        hold_one_ry = 1'b1;
        rec_wait_limit = LUMA_AHEAD * 1024 / lanes;
      end
      "ahead_between": begin
        residual_gap_percent = 0;
        rec_gap_percent = 0;
        stall_percent = 0;
        hold_one_ry = 1'b1;
      end
      "ahead_limit": begin
        residual_gap_percent = 0;
        rec_gap_percent = 0;
        stall_percent = 0;
        held_block = LUMA_AHEAD;
      end
      "rules": ;
      "reset_mid": begin
        streams[0] = "reset_first";
        streams[1] = "reset_second";
        stream_total = 2;
        reset_total = 1;
        need_pending_ry = 1'b1;
        residual_gap_percent = 10;
        rec_gap_percent = 10;
        stall_percent = 10;
      end
      "reset_min": begin
        streams[0] = "reset_first";
        streams[1] = "reset_second";
        streams[2] = "reset_second";
        stream_total = 3;
        reset_total = 2;
        residual_gap_percent = 10;
        rec_gap_percent = 10;
        stall_percent = 20;
      end
      default: fail("unknown test");
    endcase
    $display("test %s, seed %0d, %0d lanes, period %0.3f ns", test_name, seed, lanes, period_ns);
    stream_index = 0;
    start_stream();
  end

  // Reset sequence
  int reset_target = 0;
  bit reset_due = 1'b0;

  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES + 4) @(posedge clk);
    rst_n <= 1'b1;
    for (int r = 0; r < reset_total; r++) begin
      @(posedge clk);
      reset_target = cycle + res_count / 4 + int'(next_random() % (res_count / 2));
      reset_due = 1'b0;
      while (!reset_due) begin
        @(posedge clk);
        #(period_ns * 0.1);
        reset_due = cycle >= reset_target && (!need_pending_ry || rec_position < rec_limit)
                    && res_ready && rec_ready && lvl_valid && !lvl_ready;
        if (cycle >= reset_target + 5000) fail("no cycle with every port open for the mid-traffic reset");
      end

      // Assert between clock edges, as the reset pin is asynchronous
      #(period_ns * real'(next_random() % 80) / 100.0);
      rst_n = 1'b0;
      $display("reset %0d asserted at cycle %0d with %0d rY beats pending, %0d output beats matched", r + 1,
               cycle, rec_limit - rec_position, lvl_position);
      repeat (RESET_CYCLES) @(posedge clk);
      rst_n <= 1'b1;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) fail("watchdog: cycle limit");
    if (idle_cycles > IDLE_LIMIT) fail($sformatf("watchdog: no transfer for %0d cycles", IDLE_LIMIT));
  end

  // Receive and check one output beat
  task automatic receive_beat();
    logic [113:0] expected;
    logic [113:0] actual;
    actual = {lvl_kind, lvl_trailer, lvl_data};
    if (lvl_position >= lvl_count) fail($sformatf("unexpected output beat %h", actual));
    expected = lvl_memory[lvl_position + 1][113:0];
    if (actual !== expected) begin
      $display("beat %0d of block %0d: expected kind %0d trailer %h data %h", lvl_position, blocks_seen,
               expected[113:112], expected[111:96], expected[95:0]);
      $display("beat %0d of block %0d: received kind %0d trailer %h data %h", lvl_position, blocks_seen,
               lvl_kind, lvl_trailer, lvl_data);
      fail($sformatf("output beat %0d differs from %s", lvl_position, streams[stream_index]));
    end
    lvl_position++;
    if (lvl_kind == 2'd1) finish_block();
    if (lvl_position * 10 >= lvl_count * progress_step) begin
      $display("progress: cycle %0d, %s, %0d of %0d output beats, %0d of %0d blocks", cycle,
               streams[stream_index], lvl_position, lvl_count, blocks_seen, blk_count);
      progress_step++;
    end
  endtask

  // Schedule rY of a finished luma block
  task automatic finish_block();
    if (blocks_seen >= blk_count) fail("more blocks than the block file holds");
    last_cycle[blocks_seen] = cycle;
    if (block_component(blocks_seen) == 0) begin
      if (hold_one_ry) release_cycle[luma_seen] = cycle;
      else if (luma_seen > 0) release_cycle[luma_seen] = cycle + RELEASE_DELAY;
      luma_seen++;
    end
    if (block_probe(blocks_seen))
      $display("latency of block %0d (cIdx %0d, %0dx%0d): %0d cycles from its last residual to its last level",
               blocks_seen, block_component(blocks_seen), block_size(blocks_seen), block_size(blocks_seen),
               last_cycle[blocks_seen] - accept_cycle[block_last(blocks_seen)]);
    blocks_seen++;
  endtask

  // Level port stall, residual and rY gaps
  function automatic bit quiet_now();
    if (res_position < res_count && quiet_residual[res_position]) return 1'b1;
    return blocks_seen < blk_count && block_segment(blocks_seen) != 0;
  endfunction

  // Main clocked process
  always @(posedge clk) begin
    cycle++;
    idle_cycles++;
    if (!rst_n) begin
      hold_reset();
    end else begin
      run_cycle();
    end
  end

  task automatic hold_reset();
    reset_age++;
    since_release = 0;
    res_ready_edge = 0;
    rec_ready_edge = 0;
    if (reset_age == 1 && released) begin
      resets_done++;
      stream_index++;
      if (stream_index >= stream_total) fail("more resets than streams");
      start_stream();
    end

    // Check the ports from the first edge at which the units are in reset
    // The power-on reset is judged only once it has settled, as the flops start from any value.
    if (released ? reset_age >= PORT_LOW_EDGE : reset_age > RESET_SETTLE) begin
      if (res_ready) fail($sformatf("res_ready high at edge %0d of reset", reset_age));
      if (rec_ready) fail($sformatf("rec_ready high at edge %0d of reset", reset_age));
      if (lvl_valid) fail($sformatf("lvl_valid high at edge %0d of reset", reset_age));
    end

    // Keep offering beats while a later reset reaches the units, so that a port left open takes one
    // The output beat offered when the reset was asserted is held until the units are in reset, then taken.
    rec_wait = 0;
    if (reset_age <= RESET_SETTLE) begin
      res_valid <= released;
      rec_valid <= released;
      lvl_ready <= released && reset_age >= PORT_LOW_EDGE - 1;
      previous_stall = 1'b0;
      return;
    end

    // Offer the first beats of the new stream, to be taken in the first cycles after release
    release_ry();
    if (res_count > 0) begin
      res_valid <= 1'b1;
      res_first <= res_memory[1][84];
      res_header <= res_memory[1][83:68];
      res_data <= res_memory[1][67:0];
    end
    if (rec_limit > 0) begin
      rec_valid <= 1'b1;
      rec_data <= rec_memory[1];
    end else begin
      rec_valid <= 1'b0;
    end
    lvl_ready <= 1'b1;
    idle_cycles = 0;
  endtask

  // Edges count from the first rising edge of clk that samples rst_n high
  task automatic check_ready_edges();
    $display("reset release: res_ready first high at edge %0d, rec_ready at edge %0d", res_ready_edge,
             rec_ready_edge);
    if (res_ready_edge != READY_EDGE) fail($sformatf("res_ready first high at edge %0d after release, not %0d",
                                                     res_ready_edge, READY_EDGE));
    if (rec_ready_edge != READY_EDGE) fail($sformatf("rec_ready first high at edge %0d after release, not %0d",
                                                     rec_ready_edge, READY_EDGE));
  endtask

  task automatic release_ry();
    while (luma_released < luma_count && release_cycle[luma_released] <= cycle) begin
      rec_limit += luma_beats[luma_released];
      luma_released++;
    end
  endtask

  task automatic run_cycle();
    if (reset_age > 0) begin
      reset_age = 0;
      released = 1'b1;
      $display("reset released at cycle %0d", cycle);
    end
    since_release++;

    // Note the first edge after release with each ready high
    if (res_ready_edge == 0 && res_ready) res_ready_edge = since_release;
    if (rec_ready_edge == 0 && rec_ready) rec_ready_edge = since_release;
    if (since_release == FIRST_ACCESS) check_ready_edges();

    // Check the first access after reset
    if (since_release > FIRST_ACCESS && res_position == 0)
      fail("no residual beat accepted within 8 cycles of reset release");
    if (since_release > FIRST_ACCESS && rec_count > 0 && rec_position == 0 && !hold_one_ry)
      fail("no rY beat accepted within 8 cycles of reset release");

    // Check that a stalled output beat holds
    if (previous_stall) begin
      if (!lvl_valid) fail("lvl_valid fell before the beat was accepted");
      if ({lvl_kind, lvl_trailer, lvl_data} !== previous_beat) fail("output beat changed before it was accepted");
    end
    previous_stall = lvl_valid && !lvl_ready;
    previous_beat = {lvl_kind, lvl_trailer, lvl_data};

    // Transfers at this edge
    if (res_valid && res_ready) begin
      accept_cycle[res_position] = cycle;
      res_position++;
      idle_cycles = 0;
      if (held_block >= 0 && res_position > block_first(held_block) + HELD_BEATS)
        fail($sformatf("beat %0d of block %0d taken, more luma blocks ahead of the oldest Cr block than allowed",
                       res_position - block_first(held_block), held_block));
    end
    if (rec_valid && !rec_ready) begin
      rec_wait++;
      if (rec_wait > rec_wait_longest) rec_wait_longest = rec_wait;
      if (rec_wait_limit > 0 && rec_wait > rec_wait_limit)
        fail($sformatf("rec_ready low for more than %0d cycles with an rY beat offered", rec_wait_limit));
    end else begin
      rec_wait = 0;
    end
    if (rec_valid && rec_ready) begin
      rec_position++;
      idle_cycles = 0;
    end
    if (lvl_valid && lvl_ready) begin
      receive_beat();
      idle_cycles = 0;
    end

    release_ry();

    drive_residual();
    drive_rec();
    lvl_ready <= (quiet_now() || !chance(stall_percent)) && !ry_held();
    check_held();
    check_done();
  endtask

  // A reconstruction block that holds one rY block takes no level of the next luma block while it holds one
  function automatic bit ry_held();
    if (!hold_one_ry || rec_position >= rec_limit) return 1'b0;
    return blocks_seen < blk_count && block_component(blocks_seen) == 0;
  endfunction

  // A stream that sends a luma block beyond the limit stops at res_ready inside that block
  task automatic check_held();
    if (held_block < 0 || idle_cycles < HELD_QUIET) return;
    if (blocks_seen != held_block || lvl_position != block_output(held_block))
      fail($sformatf("stopped with %0d blocks and %0d output beats, expected the %0d blocks before block %0d",
                     blocks_seen, lvl_position, held_block, held_block));
    if (res_position <= block_first(held_block))
      fail($sformatf("block %0d was not offered", held_block));
    $display("block %0d held at res_ready after %0d of its beats, %0d output beats received", held_block,
             res_position - block_first(held_block), lvl_position);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic drive_residual();
    logic [87:0] beat;
    if (res_valid && !res_ready) return;
    if (res_position >= res_count) begin
      res_valid <= 1'b0;
      return;
    end
    if (drain_level[res_position] >= 0 && lvl_position < drain_level[res_position]) begin
      res_valid <= 1'b0;
      return;
    end
    if (!res_valid && !quiet_now() && chance(residual_gap_percent)) return;
    beat = res_memory[res_position + 1];
    res_valid <= 1'b1;
    res_first <= beat[84];
    res_header <= beat[83:68];
    res_data <= beat[67:0];
  endtask

  task automatic drive_rec();
    if (rec_valid && !rec_ready) return;
    if (rec_position >= rec_limit) begin
      rec_valid <= 1'b0;
      return;
    end
    if (!rec_valid && !quiet_now() && chance(rec_gap_percent)) return;
    rec_valid <= 1'b1;
    rec_data <= rec_memory[rec_position + 1];
  endtask

  // End of run
  task automatic check_done();
    if (stream_index < stream_total - 1 || lvl_position < lvl_count || res_position < res_count) return;
    if (!finishing) begin
      finishing = 1'b1;
      tail = 0;
      $display("all %0d output beats received at cycle %0d", lvl_count, cycle);
    end
    tail++;
    idle_cycles = 0;
    if (tail < TAIL_CYCLES) return;
    if (blocks_seen != blk_count) fail($sformatf("%0d blocks seen, %0d expected", blocks_seen, blk_count));
    if (resets_done != reset_total) fail($sformatf("%0d resets done, %0d planned", resets_done, reset_total));
    report_rates();
    report_figures();
    $display("longest wait at rec_ready with an rY beat offered: %0d cycles", rec_wait_longest);
    $display("BENCH PASS");
    $finish;
  endtask

  // Rate of each quiet segment
  task automatic report_rates();
    int beats;
    int cycles;
    for (int s = 1; s < SEGMENT_COUNT; s++) begin
      if (segment_first[s] < 0) continue;
      beats = segment_last[s] - segment_first[s] + 1;
      cycles = accept_cycle[segment_last[s]] - accept_cycle[segment_first[s]] + 1;
      $display("rate of %s segment %0d (4x4 %0d, 8x8 %0d, 16x16 %0d, 32x32 %0d blocks): %0d residual beats in %0d cycles, %0.3f beats per cycle",
               streams[stream_index], s, segment_blocks[s][0], segment_blocks[s][1], segment_blocks[s][2],
               segment_blocks[s][3], beats, cycles, real'(beats) / real'(cycles));
    end
  endtask

  // Workload figures
  //   block_cycles: cycles between the last accepted residual beat of the block before the first steady block and
  //     that of the last steady block, divided by the number of steady blocks
  //   luma_latency_cycles, chroma_latency_cycles: the largest, over steady blocks of that kind, of the cycle of the
  //     block's kind-1 beat minus the cycle of its last accepted residual beat
  // Steady blocks are marked by the generator: every block after the first two transform units, up to the Cr block
  // of the second last unit.
  task automatic report_figures();
    int first_steady;
    int last_steady;
    int steady_count;
    int latency;
    int luma_latency;
    int chroma_latency;
    first_steady = -1;
    last_steady = -1;
    steady_count = 0;
    luma_latency = 0;
    chroma_latency = 0;
    for (int b = 0; b < blk_count; b++) begin
      if (!block_steady(b)) continue;
      if (first_steady < 0) first_steady = b;
      last_steady = b;
      steady_count++;
      latency = last_cycle[b] - accept_cycle[block_last(b)];
      if (block_component(b) == 0 && latency > luma_latency) luma_latency = latency;
      if (block_component(b) != 0 && latency > chroma_latency) chroma_latency = latency;
    end
    if (test_name != "workload") return;
    if (first_steady < 1) fail("workload has no steady blocks");
    $display("FIGURE block_cycles %0.2f", real'(accept_cycle[block_last(last_steady)]
             - accept_cycle[block_last(first_steady - 1)]) / real'(steady_count));
    $display("FIGURE luma_latency_cycles %0d", luma_latency);
    $display("FIGURE chroma_latency_cycles %0d", chroma_latency);
  endtask

endmodule
