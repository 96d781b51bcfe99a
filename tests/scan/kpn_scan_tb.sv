// ============================================================================
// kpn_scan_tb.sv : shift test of every scan chain
// ============================================================================
`timescale 1ns/10ps

module kpn_scan_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int CHAINS     = 8;
  localparam int FLUSH      = 16;
  localparam int MARGIN     = 200;
  localparam int MAX_LENGTH = 16384;
  localparam int MAX_SHOWN  = 5;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              rst_n = 1'b1;
  logic              presetn = 1'b1;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              s_axis_tready;
  logic [23:0]       m_axis_tdata;
  logic              m_axis_tlast;
  logic              m_axis_tvalid;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic              irq;

  kpn_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (40'd0),
    .s_axis_tuser  (3'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both domains shift at 10 ns, in phase, since each chain holds one clock.
  always #5 begin
    clk  = ~clk;
    pclk = ~pclk;
  end

  // ==========================================================================
  // Chain data
  // ==========================================================================
  int length [CHAINS];
  bit invert [CHAINS];
  bit stream [CHAINS][];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int longest;
  int cycles;

  task automatic read_chains();
    int chains;
    int value;
    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan_chains plusarg missing or not %0d", CHAINS);
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", i), value)) begin
        $fatal(1, "plusarg scan_length_%0d missing", i);
      end
      if (value < 1 || value > MAX_LENGTH) begin
        $fatal(1, "chain %0d length %0d out of range", i, value);
      end
      length[i] = value;
      if (!$value$plusargs($sformatf("scan_invert_%0d=%%d", i), value) || value > 1 || value < 0) begin
        $fatal(1, "plusarg scan_invert_%0d missing or not 0 or 1", i);
      end
      invert[i] = value[0];
      if (length[i] > longest) longest = length[i];
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain starts with an all-0 and an all-1 flush and goes on with its
  // own random bits, so a crossed chain shows too.
  task automatic make_streams();
    cycles = longest + 2 * FLUSH + MARGIN;
    for (int i = 0; i < CHAINS; i++) begin
      stream[i] = new[cycles];
      for (int k = 0; k < cycles; k++) begin
        if (k < FLUSH)          stream[i][k] = 1'b0;
        else if (k < 2 * FLUSH) stream[i][k] = 1'b1;
        else                    stream[i][k] = 1'($urandom);
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Inputs change and outputs are read on the falling edge. After k rising
  // edges, scan_out[i] holds bit k - length[i] of its stream.
  task automatic check_outputs(int cycle);
    logic expected;
    for (int i = 0; i < CHAINS; i++) begin
      if (cycle < length[i]) continue;
      expected = stream[i][cycle - length[i]] ^ invert[i];
      if ($isunknown(scan_out[i])) begin
        unknowns[i]++;
        if (unknowns[i] <= MAX_SHOWN) $display("chain %0d: scan_out is X at cycle %0d", i, cycle);
      end else if (scan_out[i] !== expected) begin
        mismatches[i]++;
        if (mismatches[i] <= MAX_SHOWN) begin
          $display("chain %0d: scan_out %b, expected %b at cycle %0d", i, scan_out[i], expected, cycle);
        end
      end
    end
  endtask

  initial begin
    int failed;

    read_chains();
    make_streams();
    $display("shifting %0d cycles, longest chain %0d", cycles, longest);

    for (int i = 0; i < CHAINS; i++) scan_in[i] = stream[i][0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_outputs(cycle);
      if (cycle < cycles) begin
        for (int i = 0; i < CHAINS; i++) scan_in[i] = stream[i][cycle];
      end
    end

    // Results
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && unknowns[i] == 0) begin
        $display("chain %0d length %0d ok", i, length[i]);
      end else begin
        $display("chain %0d length %0d FAIL: %0d mismatches, %0d unknown", i, length[i],
                 mismatches[i], unknowns[i]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1, "%0d of %0d chains failed", failed, CHAINS);
  end

endmodule
