// ============================================================================
// kpn_apb_regs.sv : APB register file and its clock crossings
// ============================================================================
module kpn_apb_regs #(
  parameter int COLUMNS = 4
) (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        core_reset_pclk,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        apb_reset_clk,
  input  logic        frame_error,
  input  logic        tile_done,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [7:0]  cmd_addr,
  output logic [63:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [63:0] cmd_rdata
);

  // Register offsets
  localparam logic [11:0] ID_OFFSET          = 12'h000;
  localparam logic [11:0] HWCFG_OFFSET       = 12'h004;
  localparam logic [11:0] CTRL_OFFSET        = 12'h008;
  localparam logic [11:0] STATUS_OFFSET      = 12'h00C;
  localparam logic [11:0] TILE_COUNT_OFFSET  = 12'h010;
  localparam logic [11:0] WM_ADDR_OFFSET     = 12'h020;
  localparam logic [11:0] WM_WDATA_LO_OFFSET = 12'h024;
  localparam logic [11:0] WM_WDATA_HI_OFFSET = 12'h028;
  localparam logic [11:0] WM_CMD_OFFSET      = 12'h02C;
  localparam logic [11:0] WM_RDATA_LO_OFFSET = 12'h030;
  localparam logic [11:0] WM_RDATA_HI_OFFSET = 12'h034;

  localparam logic [31:0] BLOCK_ID    = 32'h4B50_4E01;
  localparam logic [4:0]  BEAT_PERIOD = 5'(kpn_pkg::groups(COLUMNS));
  localparam logic [31:0] HWCFG_VALUE = {19'd0, BEAT_PERIOD, 4'(kpn_pkg::ROWS), 4'(COLUMNS)};

  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ  = 2'd2;

  // Registers
  logic [1:0]  ctrl_q;
  logic        frame_err_q;
  logic        cancel_q;
  logic [7:0]  wm_addr_q;
  logic [31:0] wdata_lo_q;
  logic [31:0] wdata_hi_q;
  logic        irq_q;

  // Registered transfer decode
  logic        bad_q;
  logic        ctrl_write_q;
  logic        status_write_q;
  logic        addr_write_q;
  logic        wdata_lo_write_q;
  logic        wdata_hi_write_q;
  logic        cmd_write_q;
  logic        cmd_known_q;
  logic [31:0] prdata_q;
  logic        finished_q;
  logic        finished_error_q;

  logic        complete;
  logic        hit;
  logic        read_only;
  logic [31:0] read_value;
  logic        write_enable;
  logic        cmd_accept;
  logic        busy;
  logic        cancel;
  logic        frame_event;
  logic [15:0] tile_count;
  logic [63:0] read_word;
  logic        wdata_lo_clk;
  logic        wdata_hi_clk;
  logic        clear_clk;
  logic        clear_pclk;
  logic [15:0] core_tile_count_q;

  // ==========================================================================
  // Transfer decode
  // ==========================================================================

  assign pready   = ~apb_reset;
  assign complete = psel & penable & pready;

  always_comb begin
    hit        = 1'b1;
    read_only  = 1'b0;
    read_value = '0;
    case (paddr)
      ID_OFFSET: begin
        read_only  = 1'b1;
        read_value = BLOCK_ID;
      end
      HWCFG_OFFSET: begin
        read_only  = 1'b1;
        read_value = HWCFG_VALUE;
      end
      CTRL_OFFSET: begin
        read_value = {30'd0, ctrl_q};
      end
      STATUS_OFFSET: begin
        read_value = {22'd0, core_reset_pclk, busy, 6'd0, cancel_q, frame_err_q};
      end
      TILE_COUNT_OFFSET: begin
        read_only  = 1'b1;
        read_value = {16'd0, tile_count};
      end
      WM_ADDR_OFFSET: begin
        read_value = {24'd0, wm_addr_q};
      end
      WM_WDATA_LO_OFFSET: begin
        read_value = wdata_lo_q;
      end
      WM_WDATA_HI_OFFSET: begin
        read_value = wdata_hi_q;
      end
      WM_CMD_OFFSET: begin
        read_value = '0;
      end
      WM_RDATA_LO_OFFSET: begin
        read_only  = 1'b1;
        read_value = read_word[31:0];
      end
      WM_RDATA_HI_OFFSET: begin
        read_only  = 1'b1;
        read_value = read_word[63:32];
      end
      default: begin
        hit = 1'b0;
      end
    endcase
  end

  // The decode is registered in every cycle of a transfer before its last,
  // so prdata and pslverr come from flops and no port reaches another port.
  // Both then hold until the next transfer, for a master that samples them
  // just after the completing edge. A transfer held through the APB reset
  // keeps its decode, which the reset values then answer.
  always_ff @(posedge pclk) begin
    if (psel & ~complete) begin
      bad_q            <= ~hit | (pwrite & read_only);
      ctrl_write_q     <= pwrite & (paddr == CTRL_OFFSET);
      status_write_q   <= pwrite & (paddr == STATUS_OFFSET);
      addr_write_q     <= pwrite & (paddr == WM_ADDR_OFFSET);
      wdata_lo_write_q <= pwrite & (paddr == WM_WDATA_LO_OFFSET);
      wdata_hi_write_q <= pwrite & (paddr == WM_WDATA_HI_OFFSET);
      cmd_write_q      <= pwrite & (paddr == WM_CMD_OFFSET);
      cmd_known_q      <= (pwdata == {30'd0, CMD_WRITE}) | (pwdata == {30'd0, CMD_READ});
      prdata_q         <= (~pwrite & hit) ? read_value : '0;
    end else if (apb_reset) begin
      bad_q            <= 1'b0;
      ctrl_write_q     <= 1'b0;
      status_write_q   <= 1'b0;
      addr_write_q     <= 1'b0;
      wdata_lo_write_q <= 1'b0;
      wdata_hi_write_q <= 1'b0;
      cmd_write_q      <= 1'b0;
      cmd_known_q      <= 1'b0;
      prdata_q         <= '0;
    end
  end

  // Response of the completed transfer
  always_ff @(posedge pclk) begin
    if (psel & ~complete) begin
      finished_q       <= 1'b0;
      finished_error_q <= 1'b0;
    end else if (complete) begin
      finished_q       <= 1'b1;
      finished_error_q <= pslverr;
    end else if (apb_reset) begin
      finished_q       <= 1'b1;
      finished_error_q <= 1'b0;
    end
  end

  // Command errors use the live busy and core reset flags until completion
  assign pslverr = finished_q ? finished_error_q :
                   bad_q | (cmd_write_q & (~cmd_known_q | busy | core_reset_pclk));
  assign prdata  = prdata_q;

  assign write_enable = complete & ~pslverr;
  assign cmd_accept   = write_enable & cmd_write_q;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Control and address
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ctrl_q    <= '0;
      wm_addr_q <= '0;
    end else begin
      if (write_enable & ctrl_write_q) begin
        ctrl_q <= pwdata[1:0];
      end
      if (write_enable & addr_write_q) begin
        wm_addr_q <= pwdata[7:0];
      end
    end
  end

  // Write data
  kpn_clock_gate u_wdata_lo_gate (
    .clk         (pclk),
    .enable      ((write_enable & wdata_lo_write_q) | apb_reset),
    .test_enable (scan_en),
    .gated_clk   (wdata_lo_clk)
  );

  kpn_clock_gate u_wdata_hi_gate (
    .clk         (pclk),
    .enable      ((write_enable & wdata_hi_write_q) | apb_reset),
    .test_enable (scan_en),
    .gated_clk   (wdata_hi_clk)
  );

  always_ff @(posedge wdata_lo_clk) begin
    if (apb_reset) begin
      wdata_lo_q <= '0;
    end else begin
      wdata_lo_q <= pwdata;
    end
  end

  always_ff @(posedge wdata_hi_clk) begin
    if (apb_reset) begin
      wdata_hi_q <= '0;
    end else begin
      wdata_hi_q <= pwdata;
    end
  end

  // Sticky status, a set wins over a clear in the same cycle
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      frame_err_q <= 1'b0;
      cancel_q    <= 1'b0;
    end else begin
      frame_err_q <= frame_event | (frame_err_q & ~(write_enable & status_write_q & pwdata[0]));
      cancel_q    <= cancel | (cancel_q & ~(write_enable & status_write_q & pwdata[1]));
    end
  end

  // Interrupt
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |({cancel_q, frame_err_q} & ctrl_q);
    end
  end

  assign irq = irq_q;

  // ==========================================================================
  // Clock crossings
  // ==========================================================================

  // Each handshake is cleared from both sides by either reset
  assign clear_clk  = core_reset | apb_reset_clk;
  assign clear_pclk = apb_reset | core_reset_pclk;

  // Weight command
  kpn_cdc_command u_command (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .core_reset_pclk (core_reset_pclk),
    .scan_en         (scan_en),
    .accept          (cmd_accept),
    .accept_write    (pwdata[1:0] == CMD_WRITE),
    .accept_addr     (wm_addr_q),
    .accept_wdata    ({wdata_hi_q, wdata_lo_q}),
    .busy            (busy),
    .cancel          (cancel),
    .read_word       (read_word),
    .clk             (clk),
    .core_reset      (core_reset),
    .apb_reset_clk   (apb_reset_clk),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_done        (cmd_done),
    .cmd_rdata       (cmd_rdata)
  );

  // Frame error
  kpn_cdc_event u_frame_event (
    .clk        (clk),
    .clear_clk  (clear_clk),
    .event_in   (frame_error),
    .pclk       (pclk),
    .clear_pclk (clear_pclk),
    .event_out  (frame_event)
  );

  // Output tile counter
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_tile_count_q <= '0;
    end else if (tile_done) begin
      core_tile_count_q <= core_tile_count_q + 16'd1;
    end
  end

  kpn_cdc_count #(
    .WIDTH (16)
  ) u_tile_count (
    .clk        (clk),
    .clear_clk  (clear_clk),
    .scan_en    (scan_en),
    .count      (core_tile_count_q),
    .pclk       (pclk),
    .clear_pclk (clear_pclk),
    .count_pclk (tile_count)
  );

endmodule
