// ============================================================================
// kpn_softmax_tb.sv : unit bench of the softmax and kernel apply
// ============================================================================
module kpn_softmax_tb #(
  parameter int COLUMNS = 5
);

  localparam int GROUPS        = kpn_pkg::groups(COLUMNS);
  localparam int ROW_DELAY     = kpn_pkg::win_row_delay(COLUMNS);
  localparam int KERNEL        = 5;

  // The output stage adds one register before the port, so 21 cycles here
  // keep the port within the limit of 22.
  localparam int LATENCY_LIMIT = 21;
  localparam int MAX_PAIRS     = 1024;
  localparam int TILE_PAIRS    = 64;
  localparam int RESET_CYCLES  = 8;
  localparam int DRAIN_CYCLES  = 60;
  localparam int TIMEOUT       = 100000;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                      clk = 1'b0;
  logic                      rst = 1'b1;
  logic                      stall = 1'b0;
  logic                      scan_en = 1'b0;
  logic [1:0]                lane_valid;
  logic [1:0][2:0]           lane_group;
  logic [1:0][COLUMNS*8-1:0] lane_logits;
  logic [1:0]                lane_last;
  logic [71:0]               win_row;
  logic                      win_row_valid;
  logic                      tap_valid;
  logic                      tap_first;
  logic                      tap_final;
  logic                      tap_last;
  logic [1:0][4:0][15:0]     tap_values;
  logic                      out_valid;
  logic [23:0]               out_data;
  logic                      out_last;

  always #0.5 clk = ~clk;

  kpn_softmax #(
    .COLUMNS (COLUMNS)
  ) u_softmax (
    .clk         (clk),
    .rst         (rst),
    .stall       (stall),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid),
    .lane_group  (lane_group),
    .lane_logits (lane_logits),
    .lane_last   (lane_last),
    .tap_valid   (tap_valid),
    .tap_first   (tap_first),
    .tap_final   (tap_final),
    .tap_last    (tap_last),
    .tap_values  (tap_values)
  );

  kpn_kernel_apply #(
    .COLUMNS (COLUMNS)
  ) u_apply (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .scan_en       (scan_en),
    .tap_valid     (tap_valid),
    .tap_first     (tap_first),
    .tap_final     (tap_final),
    .tap_last      (tap_last),
    .tap_values    (tap_values),
    .win_row       (win_row),
    .win_row_valid (win_row_valid),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last)
  );

  // ==========================================================================
  // Vectors and schedule
  // ==========================================================================
  logic [15:0]  count_memory    [1];
  logic [199:0] logit_memory    [2*MAX_PAIRS];
  logic [71:0]  window_memory   [KERNEL*MAX_PAIRS];
  logic [23:0]  expected_memory [MAX_PAIRS];

  localparam string VECTOR_FILES [4] = '{"count.hex", "logits.hex", "window.hex", "expected.hex"};

  string       cases;
  int          pairs;
  int          stall_percent;
  int unsigned seed;
  int unsigned random_state;
  int          start [MAX_PAIRS];
  bit          last_pair [MAX_PAIRS];

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [71:0] random_bits();
    return {8'(next_random()), next_random(), next_random()};
  endfunction

  // Pairs run back to back within a tile, tiles are separated by a random gap
  task automatic plan_schedule();
    int cycle;
    cycle = 2;
    for (int p = 0; p < pairs; p++) begin
      start[p]     = cycle;
      last_pair[p] = (p % TILE_PAIRS == TILE_PAIRS - 1) || (p == pairs - 1);
      cycle        = cycle + GROUPS;
      if (last_pair[p]) begin
        cycle = cycle + int'(next_random() % (3 * GROUPS));
      end
    end
  endtask

  // ==========================================================================
  // Stimulus for one non-stalled cycle index
  // ==========================================================================
  task automatic drive(input int cycle);
    for (int l = 0; l < 2; l++) begin
      lane_valid[l]  = 1'b0;
      lane_group[l]  = 3'(next_random());
      lane_last[l]   = 1'(next_random());
      lane_logits[l] = (COLUMNS*8)'(random_bits());
      for (int p = 0; p < pairs; p++) begin
        int group;
        group = cycle - start[p] - l;
        if (group >= 0 && group < GROUPS) begin
          lane_valid[l] = 1'b1;
          lane_group[l] = 3'(group);
          lane_last[l]  = last_pair[p];
          for (int k = 0; k < COLUMNS; k++) begin
            int j;
            j = group * COLUMNS + k;
            if (j < kpn_pkg::TAPS) begin
              lane_logits[l][8*k+:8] = logit_memory[2*p+l][8*j+:8];
            end
          end
        end
      end
    end

    win_row_valid = 1'b0;
    win_row       = random_bits();
    for (int p = 0; p < pairs; p++) begin
      int row;
      row = cycle - start[p] - ROW_DELAY;
      if (row >= 0 && row < KERNEL) begin
        win_row_valid = 1'b1;
        win_row       = window_memory[KERNEL*p+row];
      end
    end
  endtask

  function automatic bit random_stall();
    return stall_percent > 0 && int'(next_random() % 100) < stall_percent;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  int cycle;
  int stalled;
  int taken;
  int failures;
  int latency_seen;
  int last_take;

  task automatic fail(input string message);
    failures++;
    if (failures <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Output register, seen in the middle of each cycle
  task automatic check_output();
    int latency;
    if (!(out_valid && !stall)) begin
      return;
    end
    if (taken >= pairs) begin
      fail("output beyond the last pair");
      return;
    end
    if (out_data !== expected_memory[taken]) begin
      fail($sformatf("pair %0d out_data %06h, expected %06h", taken, out_data,
                     expected_memory[taken]));
    end
    if (out_last !== last_pair[taken]) begin
      fail($sformatf("pair %0d out_last %0b, expected %0b", taken, out_last, last_pair[taken]));
    end
    if (cycle - last_take < GROUPS) begin
      fail($sformatf("pair %0d only %0d cycles after the previous one", taken, cycle - last_take));
    end

    // Pixel x latency from the cycle lane 0 carries its last group
    latency = cycle - (start[taken] + GROUPS - 1);
    latency_limit : assert (latency <= LATENCY_LIMIT)
      else fail($sformatf("pair %0d latency %0d above %0d", taken, latency, LATENCY_LIMIT));
    if (latency_seen < 0) begin
      latency_seen = latency;
    end else if (latency != latency_seen) begin
      fail($sformatf("pair %0d latency %0d, earlier pairs %0d", taken, latency, latency_seen));
    end
    last_take = cycle;
    taken++;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/softmax_unit";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    random_state = seed * 2654435761 + 1;

    foreach (VECTOR_FILES[n]) begin
      int handle;
      handle = $fopen({cases, "/", VECTOR_FILES[n]}, "r");
      if (handle == 0) begin
        $display("ERROR missing %s/%s", cases, VECTOR_FILES[n]);
        $display("BENCH FAIL");
        $fatal(1);
      end
      $fclose(handle);
    end

    $readmemh({cases, "/count.hex"}, count_memory);
    pairs = int'(count_memory[0]);
    if (pairs < 1 || pairs > MAX_PAIRS) begin
      $display("ERROR bad pair count %0d in %s", pairs, cases);
      $display("BENCH FAIL");
      $fatal(1);
    end
    $readmemh({cases, "/logits.hex"}, logit_memory, 0, 2 * pairs - 1);
    $readmemh({cases, "/window.hex"}, window_memory, 0, KERNEL * pairs - 1);
    $readmemh({cases, "/expected.hex"}, expected_memory, 0, pairs - 1);
    plan_schedule();

    $display("kpn_softmax_tb: COLUMNS %0d, %0d pairs, seed %0d, stall %0d%%", COLUMNS, pairs,
             seed, stall_percent);

    failures     = 0;
    taken        = 0;
    stalled      = 0;
    latency_seen = -1;
    last_take    = -LATENCY_LIMIT;
    cycle        = -RESET_CYCLES;

    // Reset, taken even while stalled
    drive(-1000);
    for (int n = 0; n < RESET_CYCLES; n++) begin
      @(negedge clk);
      stall = random_stall();
      drive(-1000);
      if (n > 1 && out_valid !== 1'b0) begin
        fail("out_valid not low in reset");
      end
    end
    @(negedge clk);
    rst   = 1'b0;
    cycle = 0;

    while (taken < pairs && cycle < start[pairs-1] + TIMEOUT) begin
      stall = random_stall();
      drive(cycle);
      check_output();
      @(posedge clk);
      if (stall) begin
        stalled++;
      end else begin
        cycle++;
      end
      @(negedge clk);
    end

    // Nothing more may leave
    for (int n = 0; n < DRAIN_CYCLES; n++) begin
      stall = random_stall();
      drive(cycle);
      check_output();
      @(posedge clk);
      if (!stall) begin
        cycle++;
      end
      @(negedge clk);
    end

    if (taken != pairs) begin
      fail($sformatf("%0d of %0d pairs left the unit", taken, pairs));
    end

    $display("kpn_softmax_tb: %0d pairs checked, %0d stalled cycles, %0d failures", taken,
             stalled, failures);
    $display("FIGURE logit_latency %0d", latency_seen);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
