// ============================================================================
// kpn_reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module kpn_reset_x_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [39:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [23:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [7:0]  scan_out;
  int          errors = 0;
  bit          checking_clk = 1'b0;
  bit          checking_pclk = 1'b0;

  kpn_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Clocks
  always #0.5 clk = ~clk;
  always #5.13 pclk = ~pclk;

  // Control outputs
  always @(posedge clk) begin
    if (checking_clk && $isunknown({s_axis_tready, m_axis_tvalid, scan_out})) begin
      $display("X on a clk control output at %0t: tready=%b tvalid=%b", $time, s_axis_tready, m_axis_tvalid);
      errors++;
    end
  end

  always @(posedge pclk) begin
    if (checking_pclk && $isunknown({pready, pslverr, irq})) begin
      $display("X on an APB control output at %0t: pready=%b pslverr=%b irq=%b", $time, pready, pslverr, irq);
      errors++;
    end
  end

  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    psel <= 1'b1;
    paddr <= address;
    pwrite <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    if ($isunknown(prdata)) begin
      $display("X on prdata reading 0x%03x", address);
      errors++;
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // Checks start once each synchronizer has passed the reset
  initial begin
    repeat (4) @(posedge clk);
    checking_clk = 1'b1;
  end

  initial begin
    repeat (4) @(posedge pclk);
    checking_pclk = 1'b1;
  end

  // Both resets at their minimum length, output held back throughout
  initial begin
    repeat (4) @(posedge pclk);
    repeat (4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    repeat (200) @(posedge clk);
    apb_read(12'h000);
    apb_read(12'h00C);
    apb_read(12'h010);
    s_axis_tvalid <= 1'b1;
    repeat (100) @(posedge clk);
    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d unknown control values", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
