// ============================================================================
// kpn_new_bits_tb.sv : WM_DONE and WM_IRQ_EN at each RTL set
// ============================================================================
`timescale 1ns/1ps

module kpn_new_bits_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_WM_ADDR     = 12'h020;
  localparam logic [11:0] REG_WM_WDATA_LO = 12'h024;
  localparam logic [11:0] REG_WM_WDATA_HI = 12'h028;
  localparam logic [11:0] REG_WM_CMD      = 12'h02C;
  localparam logic [11:0] REG_WM_RDATA_LO = 12'h030;
  localparam logic [11:0] REG_WM_RDATA_HI = 12'h034;

  localparam int WM_CANCEL  = 1;
  localparam int WM_DONE    = 3;
  localparam int WM_BUSY    = 8;
  localparam int CORE_RESET = 9;

  // ==========================================================================
  // Clocks, resets and the register file
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        pclk      = 1'b0;
  logic        rst_n     = 1'b0;
  logic        presetn   = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic        core_reset;
  logic        apb_reset;
  logic        core_reset_pclk;
  logic        apb_reset_clk;

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  logic        frame_error = 1'b0;
  logic        tile_done   = 1'b0;
  logic        start_slip  = 1'b0;
  logic        cmd_valid;
  logic        cmd_write;
  logic [7:0]  cmd_addr;
  logic [63:0] cmd_wdata;
  logic        cmd_done;
  logic [63:0] cmd_rdata;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  kpn_reset_ctrl u_resets (.*);

  // The released register file has no start_slip port, which .* then leaves unconnected.
  kpn_apb_regs #(
    .COLUMNS (5)
  ) dut (.*);

  // ==========================================================================
  // Weight memory stand-in
  // ==========================================================================
  // Commands are taken as the core's weight port takes them, and hold keeps them waiting as an
  // output stall does.
  logic [63:0] memory [256];
  logic        hold     = 1'b0;
  logic        issued_q = 1'b0;
  logic [63:0] rdata_q  = '0;

  always @(posedge clk) begin
    if (core_reset) begin
      issued_q <= 1'b0;
    end else begin
      issued_q <= cmd_valid & ~issued_q & ~hold;
      if (cmd_valid & ~issued_q & ~hold) begin
        if (cmd_write) memory[cmd_addr] <= cmd_wdata;
        rdata_q <= memory[cmd_addr];
      end
    end
  end

  assign cmd_done  = issued_q;
  assign cmd_rdata = rdata_q;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.2f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit err);
    @(posedge pclk);
    #1.0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do @(posedge pclk); while (!pready);
    rdata = prdata;
    err   = pslverr;
    #1.0;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          err;
    apb_transfer(1'b1, addr, data, rdata, err);
    if (err) fail($sformatf("write %h to %h ended with pslverr", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_transfer(1'b0, addr, 32'h0, data, err);
    if (err) fail($sformatf("read of %h ended with pslverr", addr));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // WM_DONE and WM_CANCEL in one read
  task automatic status_check(input bit done, input bit cancel, input string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[WM_DONE] !== done || data[WM_CANCEL] !== cancel) begin
      fail($sformatf("%s: STATUS %h, expected WM_DONE %b and WM_CANCEL %b", what, data, done, cancel));
    end
  endtask

  task automatic irq_check(input bit expected, input string what);
    repeat (3) @(posedge pclk);
    if (irq !== expected) fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] data;
    for (int n = 0; n < 50; n++) begin
      reg_read(REG_STATUS, data);
      if (!data[WM_BUSY]) return;
    end
    fail($sformatf("%s: WM_BUSY stayed high", what));
  endtask

  task automatic command(input int addr, input logic [63:0] data, input logic [31:0] code);
    reg_write(REG_WM_ADDR, addr);
    reg_write(REG_WM_WDATA_LO, data[31:0]);
    reg_write(REG_WM_WDATA_HI, data[63:32]);
    reg_write(REG_WM_CMD, code);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  initial begin : main
    string       rtl_set;
    logic [31:0] id_value;
    logic [31:0] ctrl_mask;
    bit          new_bits;
    logic [31:0] data;

    if (!$value$plusargs("rtl=%s", rtl_set)) rtl_set = "";
    case (rtl_set)
      "released": begin
        id_value  = 32'h4B50_4E01;
        ctrl_mask = 32'h3;
        new_bits  = 1'b0;
      end
      "kpn_c5_eco1": begin
        id_value  = 32'h4B50_4E02;
        ctrl_mask = 32'h7;
        new_bits  = 1'b0;
      end
      "kpn_c5_mo1": begin
        id_value  = 32'h4B50_4E03;
        ctrl_mask = 32'hF;
        new_bits  = 1'b1;
      end
      default: begin
        $display("unknown RTL set '%s', give +rtl=released, kpn_c5_eco1 or kpn_c5_mo1", rtl_set);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    $display("RTL set %s: WM_DONE and WM_IRQ_EN %s", rtl_set, new_bits ? "present" : "absent");

    fork
      begin
        #200000.0;
        fail("watchdog: the checks did not finish within 200 us");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Reset values
    #20.0;
    presetn = 1'b1;
    rst_n   = 1'b1;
    repeat (4) @(posedge pclk);
    reg_check(REG_ID, id_value, "ID");
    reg_check(REG_CTRL, 32'h0, "CTRL after reset");
    reg_check(REG_STATUS, 32'h0, "STATUS after reset");

    // CTRL bit 3
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_check(REG_CTRL, ctrl_mask, "CTRL after a write of all ones");
    reg_write(REG_CTRL, 32'h8);
    reg_check(REG_CTRL, new_bits ? 32'h8 : 32'h0, "CTRL after a write of bit 3");
    irq_check(1'b0, "WM_IRQ_EN with STATUS clear");

    // Write and read commands completing
    command(5, 64'h0123_4567_89AB_CDEF, 32'd1);
    wait_idle("write command");
    status_check(new_bits, 1'b0, "write command completed");
    irq_check(new_bits, "write command completed with WM_IRQ_EN");
    reg_write(REG_STATUS, 32'h8);
    status_check(1'b0, 1'b0, "write of 1 to STATUS bit 3");
    irq_check(1'b0, "STATUS bit 3 cleared");
    command(5, 64'h0, 32'd2);
    wait_idle("read command");
    status_check(new_bits, 1'b0, "read command completed");
    reg_check(REG_WM_RDATA_LO, 32'h89AB_CDEF, "read-back word");
    reg_check(REG_WM_RDATA_HI, 32'h0123_4567, "read-back word");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    irq_check(new_bits, "STATUS bit 3 with every enable");
    reg_write(REG_CTRL, 32'h7);
    irq_check(1'b0, "STATUS bit 3 with every enable but bit 3");
    reg_write(REG_CTRL, 32'h8);
    reg_write(REG_STATUS, 32'h8);

    // Cancel by the core reset
    hold = 1'b1;
    command(6, 64'hFEDC_BA98_7654_3210, 32'd1);
    reg_read(REG_STATUS, data);
    if (!data[WM_BUSY]) fail("held command not pending");
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    hold  = 1'b0;
    for (int n = 0; n < 20; n++) begin
      reg_read(REG_STATUS, data);
      if (!data[CORE_RESET]) break;
    end
    status_check(new_bits, 1'b1, "command cancelled by the core reset");
    irq_check(new_bits, "cancel with WM_IRQ_EN");
    reg_write(REG_STATUS, 32'hA);
    status_check(1'b0, 1'b0, "WM_DONE and WM_CANCEL cleared");

    // Command dropped by presetn
    hold = 1'b1;
    command(7, 64'h1111_2222_3333_4444, 32'd1);
    presetn = 1'b0;
    #50.0;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    hold = 1'b0;
    repeat (20) @(posedge pclk);
    reg_check(REG_STATUS, 32'h0, "command dropped by presetn");
    reg_check(REG_CTRL, 32'h0, "CTRL after presetn");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
