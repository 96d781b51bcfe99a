// ============================================================================
// kpn_core_tb.sv : self-checking unit bench of the compute core
// ============================================================================
module kpn_core_tb #(
  parameter int COLUMNS = 5
);

  localparam int GROUPS      = kpn_pkg::groups(COLUMNS);
  localparam int TILE_CYCLES = 1024 + 512 + 512 * GROUPS;
  localparam int WIN_DELAY   = kpn_pkg::win_row_delay(COLUMNS);
  localparam int TILES       = 3;
  localparam int RUNS        = 4;
  localparam int PAIRS       = 512;
  localparam int IB_WORDS    = kpn_pkg::IB_WORDS;
  localparam int LATE_GAP    = 300;
  localparam int TIME_LIMIT  = 30000;

  localparam int FREE      = 0;
  localparam int FILLING   = 1;
  localparam int FULL      = 2;
  localparam int COMPUTING = 3;

  // --------------------------------------------------------------------------
  // Clock, reset and stall
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = !clk;

  int          stall_percent = 0;
  int unsigned random_state  = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [63:0]  weights_mem [256];
  logic [7:0]   count_mem   [1];
  logic [3:0]   gains_mem   [TILES];
  logic [127:0] tiles_mem   [TILES * IB_WORDS];
  logic [199:0] logits_mem  [TILES * 1024];
  logic [71:0]  windows_mem [TILES * PAIRS * 5];

  // --------------------------------------------------------------------------
  // Design and memories
  // --------------------------------------------------------------------------

  logic                         tile_valid = 1'b0;
  logic                         tile_buf = 1'b0;
  logic [2:0]                   tile_gain = '0;
  logic                         gain_strobe = 1'b0;
  logic [2:0]                   gain_value = '0;
  logic                         tile_take;
  logic                         buf_release;
  logic                         release_buf;
  logic [1:0]                   core_ib_ce;
  logic [1:0][7:0]              core_ib_addr;
  logic [1:0][127:0]            ib_rdata;
  logic                         fm0_ce;
  logic                         fm0_we;
  logic [7:0]                   fm0_addr;
  logic [255:0]                 fm0_wdata;
  logic [255:0]                 fm0_rdata;
  logic                         fm1_ce;
  logic                         fm1_we;
  logic [7:0]                   fm1_addr;
  logic [255:0]                 fm1_wdata;
  logic [255:0]                 fm1_rdata;
  logic                         wl_req;
  logic [7:0]                   wl_addr;
  logic [63:0]                  wl_data;
  logic [1:0]                   lane_valid;
  logic [1:0][2:0]              lane_group;
  logic [1:0][COLUMNS*8-1:0]    lane_logits;
  logic [1:0]                   lane_last;
  logic [71:0]                  win_row;
  logic                         win_row_valid;

  logic [1:0]                   core_owns = '0;
  logic                         fill_ce = 1'b0;
  logic                         fill_buffer = 1'b0;
  logic [7:0]                   fill_addr = '0;
  logic [127:0]                 fill_wdata = '0;
  logic                         preload = 1'b1;
  logic                         preload_ce = 1'b0;
  logic [7:0]                   preload_addr = '0;
  logic [63:0]                  preload_wdata = '0;

  kpn_core #(
    .COLUMNS (COLUMNS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .scan_en       (scan_en),
    .tile_valid    (tile_valid),
    .tile_buf      (tile_buf),
    .tile_gain     (tile_gain),
    .gain_strobe   (gain_strobe),
    .gain_value    (gain_value),
    .tile_take     (tile_take),
    .buf_release   (buf_release),
    .release_buf   (release_buf),
    .core_ib_ce    (core_ib_ce),
    .core_ib_addr  (core_ib_addr),
    .ib_rdata      (ib_rdata),
    .fm0_ce        (fm0_ce),
    .fm0_we        (fm0_we),
    .fm0_addr      (fm0_addr),
    .fm0_wdata     (fm0_wdata),
    .fm0_rdata     (fm0_rdata),
    .fm1_ce        (fm1_ce),
    .fm1_we        (fm1_we),
    .fm1_addr      (fm1_addr),
    .fm1_wdata     (fm1_wdata),
    .fm1_rdata     (fm1_rdata),
    .wl_req        (wl_req),
    .wl_addr       (wl_addr),
    .wl_data       (wl_data),
    .lane_valid    (lane_valid),
    .lane_group    (lane_group),
    .lane_logits   (lane_logits),
    .lane_last     (lane_last),
    .win_row       (win_row),
    .win_row_valid (win_row_valid)
  );

  for (genvar b = 0; b < 2; b++) begin : g_ib
    kpn_sram #(
      .WIDTH (128)
    ) u_ib (
      .clk     (clk),
      .rst     (rst),
      .stall   (stall),
      .scan_en (scan_en),
      .ce      (core_owns[b] ? core_ib_ce[b] : (fill_ce && fill_buffer == 1'(b))),
      .we      (!core_owns[b]),
      .addr    (core_owns[b] ? core_ib_addr[b] : fill_addr),
      .wdata   (fill_wdata),
      .rdata   (ib_rdata[b])
    );
  end

  kpn_sram #(
    .WIDTH (256)
  ) u_fm0 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .scan_en (scan_en),
    .ce      (fm0_ce),
    .we      (fm0_we),
    .addr    (fm0_addr),
    .wdata   (fm0_wdata),
    .rdata   (fm0_rdata)
  );

  kpn_sram #(
    .WIDTH (256)
  ) u_fm1 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .scan_en (scan_en),
    .ce      (fm1_ce),
    .we      (fm1_we),
    .addr    (fm1_addr),
    .wdata   (fm1_wdata),
    .rdata   (fm1_rdata)
  );

  kpn_sram #(
    .WIDTH (64)
  ) u_wm (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .scan_en (scan_en),
    .ce      (preload ? preload_ce : wl_req),
    .we      (preload),
    .addr    (preload ? preload_addr : wl_addr),
    .wdata   (preload_wdata),
    .rdata   (wl_data)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  int errors = 0;
  int now = 0;
  int cycles = 0;

  int buffer_state [2];
  int next_run = 0;
  int fill_run = 0;
  int fill_target = 0;
  int fill_count = 0;
  int filling = 0;
  int next_fill_buffer = 0;
  int strobe_plan [$];
  int take_count = 0;
  int take_time [RUNS];
  int run_buffer [RUNS];
  int buffer_run [2];
  int release_count = 0;

  int lane_run [2];
  int lane_pair [2];
  int lane_step [2];
  int lane_time [2][GROUPS];
  int lane_checked = 0;
  int pair_start [RUNS][PAIRS];
  int pair_end [RUNS][PAIRS];

  int win_run = 0;
  int win_pair = 0;
  int win_step = 0;
  int win_checked = 0;
  int last_win_time [RUNS];

  function automatic int run_tile(input int run);
    return run % TILES;
  endfunction

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", now, message);
    end
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Loader model and checks
  // --------------------------------------------------------------------------

  task automatic check_lane(input int lane);
    int run;
    int pair;
    int step;
    int tile;
    int pixel;
    int logit;
    logic [7:0] got;
    logic [7:0] want;

    run  = lane_run[lane];
    pair = lane_pair[lane];
    step = lane_step[lane];
    if (run >= RUNS) begin
      fail($sformatf("lane %0d valid after the last run", lane));
      return;
    end
    tile  = run_tile(run);
    pixel = 2 * pair + lane;

    if (lane_group[lane] != 3'(step)) begin
      fail($sformatf("lane %0d run %0d pair %0d group %0d, expected %0d", lane, run, pair,
                     lane_group[lane], step));
    end
    if (lane_last[lane] != (pair == PAIRS - 1)) begin
      fail($sformatf("lane %0d run %0d pair %0d last flag %0d", lane, run, pair, lane_last[lane]));
    end

    for (int k = 0; k < COLUMNS; k++) begin
      logit = step * COLUMNS + k;
      if (logit < kpn_pkg::TAPS) begin
        got  = lane_logits[lane][8*k +: 8];
        want = logits_mem[tile*1024 + pixel][8*logit +: 8];
        if (got !== want) begin
          fail($sformatf("run %0d pixel %0d logit %0d: got %0d, expected %0d", run, pixel, logit,
                         $signed(got), $signed(want)));
        end
        lane_checked++;
      end
    end

    // Lane timing
    if (lane == 0) begin
      if (step == 0) begin
        pair_start[run][pair] = now;
        if (pair > 0 && now != lane_time[0][GROUPS-1] + 1) begin
          fail($sformatf("run %0d pair %0d not back to back with the previous pair", run, pair));
        end
      end else if (now != lane_time[0][step-1] + 1) begin
        fail($sformatf("run %0d pair %0d group %0d not consecutive", run, pair, step));
      end
      if (step == GROUPS - 1) begin
        pair_end[run][pair] = now;
      end
    end else if (now != lane_time[0][step] + 1) begin
      fail($sformatf("run %0d pair %0d group %0d: lane 1 at %0d, lane 0 at %0d", run, pair, step,
                     now, lane_time[0][step]));
    end
    lane_time[lane][step] = now;

    if (step == GROUPS - 1) begin
      lane_step[lane] = 0;
      if (pair == PAIRS - 1) begin
        lane_pair[lane] = 0;
        lane_run[lane]  = run + 1;
      end else begin
        lane_pair[lane] = pair + 1;
      end
    end else begin
      lane_step[lane] = step + 1;
    end
  endtask

  task automatic check_window();
    int tile;
    int due;
    logic [71:0] want;

    if (win_run >= RUNS) begin
      fail("window row after the last run");
      return;
    end
    tile = run_tile(win_run);
    due  = pair_start[win_run][win_pair] + WIN_DELAY + win_step;
    want = windows_mem[(tile*PAIRS + win_pair)*5 + win_step];
    if (pair_start[win_run][win_pair] < 0) begin
      fail($sformatf("window row for run %0d pair %0d before its logits", win_run, win_pair));
    end else if (now != due) begin
      fail($sformatf("run %0d pair %0d window row %0d at %0d, due %0d", win_run, win_pair, win_step,
                     now, due));
    end
    if (win_row !== want) begin
      fail($sformatf("run %0d pair %0d window row %0d: got %h, expected %h", win_run, win_pair,
                     win_step, win_row, want));
    end
    win_checked++;

    if (win_step == 4) begin
      win_step = 0;
      if (win_pair == PAIRS - 1) begin
        last_win_time[win_run] = now;
        win_pair = 0;
        win_run++;
      end else begin
        win_pair++;
      end
    end else begin
      win_step++;
    end
  endtask

  // Inputs of the coming cycle follow from the loader state
  task automatic drive_inputs();
    int tile;

    core_owns[0] = buffer_state[0] == FULL || buffer_state[0] == COMPUTING;
    core_owns[1] = buffer_state[1] == FULL || buffer_state[1] == COMPUTING;
    tile_valid   = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (buffer_state[b] == FULL) begin
        tile_valid = 1'b1;
        tile_buf   = 1'(b);
        tile_gain  = 3'(gains_mem[run_tile(buffer_run[b])]);
      end
    end
    fill_ce = filling != 0;
    if (filling != 0) begin
      tile        = run_tile(fill_run);
      fill_buffer = 1'(fill_target);
      fill_addr   = 8'(fill_count);
      fill_wdata  = tiles_mem[tile*IB_WORDS + fill_count];
    end

    // The loader strobes only in cycles that are not stalled
    gain_strobe = strobe_plan.size() > 0 && !stall;
    gain_value  = strobe_plan.size() > 0 ? 3'(strobe_plan[0]) : 3'd0;
  endtask

  // Loader reaction to an unstalled cycle
  task automatic step_loader();
    int tile;
    int late_ready;

    if (gain_strobe) begin
      void'(strobe_plan.pop_front());
    end

    if (fill_ce) begin
      fill_count++;
      if (fill_count == IB_WORDS) begin
        filling                   = 0;
        buffer_state[fill_target] = FULL;
      end
    end

    if (tile_take) begin
      if (!tile_valid) begin
        fail("tile_take without a waiting tile");
      end else if (take_count < RUNS) begin
        buffer_state[tile_buf] = COMPUTING;
        take_time[take_count]  = now;
        run_buffer[take_count] = int'(tile_buf);
        take_count++;
      end else begin
        fail("more tiles taken than presented");
      end
    end

    if (buf_release) begin
      if (release_count >= take_count || run_buffer[release_count] != int'(release_buf)) begin
        fail($sformatf("buffer %0d released out of order", release_buf));
      end else if (release_count >= win_run) begin
        fail($sformatf("buffer %0d released before its last window row", release_buf));
      end else if (now > last_win_time[release_count] + 2) begin
        fail($sformatf("buffer %0d released %0d cycles after the last window row", release_buf,
                       now - last_win_time[release_count]));
      end
      buffer_state[release_buf] = FREE;
      release_count++;
    end

    // Next fill, the last run only once the array has gone idle
    late_ready = (next_run < RUNS - 1)
              || (take_count >= RUNS - 1 && now > take_time[RUNS-2] + TILE_CYCLES + LATE_GAP);
    if (filling == 0 && next_run < RUNS && buffer_state[next_fill_buffer] == FREE
        && buffer_state[1-next_fill_buffer] != FULL && late_ready != 0) begin
      filling                        = 1;
      fill_run                       = next_run;
      fill_count                     = 0;
      fill_target                    = next_fill_buffer;
      buffer_state[next_fill_buffer] = FILLING;
      buffer_run[next_fill_buffer]   = next_run;
      next_fill_buffer               = 1 - next_fill_buffer;
      next_run++;
      tile = run_tile(fill_run);
      // Run 1 first sees the strobe of a dropped tile with another gain
      if (fill_run == 1) begin
        strobe_plan.push_back(int'(gains_mem[tile]) ^ 5);
      end
      strobe_plan.push_back(int'(gains_mem[tile]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Main loop
  // --------------------------------------------------------------------------

  // The bench drives and samples on the falling edge, clear of the design's edge
  initial begin
    string folder;
    int    seed;
    int    latency;

    folder = "tests/cases/core_unit";
    void'($value$plusargs("cases=%s", folder));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;

    $readmemh({folder, "/weights.hex"}, weights_mem);
    $readmemh({folder, "/count.hex"}, count_mem);
    $readmemh({folder, "/gains.hex"}, gains_mem);
    $readmemh({folder, "/tiles.hex"}, tiles_mem);
    $readmemh({folder, "/logits.hex"}, logits_mem);
    $readmemh({folder, "/windows.hex"}, windows_mem);
    if (int'(count_mem[0]) != TILES) begin
      $display("ERROR: vector set holds %0d tiles, bench expects %0d", count_mem[0], TILES);
      $display("BENCH FAIL");
      $finish;
    end
    $display("COLUMNS %0d, stall %0d%%, seed %0d", COLUMNS, stall_percent, seed);

    for (int r = 0; r < RUNS; r++) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_start[r][p] = -1;
      end
    end
    buffer_state[0] = FREE;
    buffer_state[1] = FREE;
    for (int l = 0; l < 2; l++) begin
      lane_run[l]  = 0;
      lane_pair[l] = 0;
      lane_step[l] = 0;
    end

    // Reset, then the weight memory through its port
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int w = 0; w < 256; w++) begin
      @(negedge clk);
      preload_ce    = 1'b1;
      preload_addr  = 8'(w);
      preload_wdata = weights_mem[w];
    end
    @(negedge clk);
    preload_ce = 1'b0;
    @(negedge clk);
    preload = 1'b0;

    // Every timing below counts unstalled cycles
    while (now < TIME_LIMIT && cycles < 20 * TIME_LIMIT) begin
      @(negedge clk);
      cycles++;
      stall = stall_percent > 0 && int'(next_random() % 100) < stall_percent;
      drive_inputs();
      if (!stall) begin
        if (lane_valid[0]) begin
          check_lane(0);
        end
        if (lane_valid[1]) begin
          check_lane(1);
        end
        if (win_row_valid) begin
          check_window();
        end
        step_loader();
        now++;
      end
      if (win_run >= RUNS && lane_run[1] >= RUNS && release_count >= RUNS) begin
        break;
      end
    end

    // Summary
    if (win_run < RUNS || lane_run[1] < RUNS || release_count < RUNS) begin
      fail($sformatf("time limit: %0d runs of logits, %0d of window rows, %0d releases",
                     lane_run[1], win_run, release_count));
    end
    for (int r = 0; r < RUNS && r < take_count; r++) begin
      latency = pair_start[r][0] - take_time[r];
      $display("run %0d tile %0d gain %0d buffer %0d: take at %0d, first logit %0d cycles later",
               r, run_tile(r), gains_mem[run_tile(r)], run_buffer[r], take_time[r], latency);
      if (r > 0 && latency != pair_start[0][0] - take_time[0]) begin
        fail($sformatf("run %0d take-to-logit latency %0d differs from run 0", r, latency));
      end
      if (r > 0 && r < RUNS - 1) begin
        if (take_time[r] - take_time[r-1] != TILE_CYCLES) begin
          fail($sformatf("run %0d taken %0d cycles after run %0d, expected %0d", r,
                         take_time[r] - take_time[r-1], r - 1, TILE_CYCLES));
        end
        // Phase A of this tile follows the last phase-C input of the one before
        if (pair_start[r][0] - pair_start[r-1][PAIRS-1] != 1536 + GROUPS) begin
          fail($sformatf("run %0d lost %0d cycles after run %0d", r,
                         pair_start[r][0] - pair_start[r-1][PAIRS-1] - 1536 - GROUPS, r - 1));
        end
      end
    end
    if (take_count >= RUNS && take_time[RUNS-1] - take_time[RUNS-2] <= TILE_CYCLES) begin
      fail("late run did not start from an idle array");
    end
    $display("tile cycles %0d", take_count > 1 ? take_time[1] - take_time[0] : 0);
    $display("checked %0d logits, %0d window rows, %0d tiles in %0d unstalled of %0d cycles",
             lane_checked, win_checked, take_count, now, cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
