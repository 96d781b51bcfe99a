// ============================================================================
// kpn_top.sv : top level of the kernel-prediction denoiser
// ============================================================================
// A grade sets its array width by the define KPN_COLUMNS, 4 when not given.
`ifndef KPN_COLUMNS
`define KPN_COLUMNS 4
`endif

module kpn_top #(
  parameter int COLUMNS = `KPN_COLUMNS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic rst;
  logic apb_reset;
  logic core_reset_pclk;
  logic apb_reset_clk;

  // Stall
  logic stall;

  // Input buffers
  logic [1:0]          loader_ib_ce;
  logic [1:0]          loader_ib_we;
  logic [1:0][7:0]     loader_ib_addr;
  logic [127:0]        loader_ib_wdata;
  logic [1:0]          ib_core_owns;
  logic [1:0]          core_ib_ce;
  logic [1:0][7:0]     core_ib_addr;
  logic [1:0]          ib_ce;
  logic [1:0]          ib_we;
  logic [1:0][7:0]     ib_addr;
  logic [1:0][127:0]   ib_rdata;

  // Tile hand-over
  logic                tile_valid;
  logic                tile_buf;
  logic [2:0]          tile_gain;
  logic                gain_strobe;
  logic [2:0]          gain_value;
  logic                tile_take;
  logic                buf_release;
  logic                release_buf;
  logic                frame_error;

  // Feature maps
  logic                fm0_ce;
  logic                fm0_we;
  logic [7:0]          fm0_addr;
  logic [255:0]        fm0_wdata;
  logic [255:0]        fm0_rdata;
  logic                fm1_ce;
  logic                fm1_we;
  logic [7:0]          fm1_addr;
  logic [255:0]        fm1_wdata;
  logic [255:0]        fm1_rdata;

  // Weight memory
  logic                wl_req;
  logic [7:0]          wl_addr;
  logic [63:0]         wl_data;
  logic                cmd_valid;
  logic                cmd_write;
  logic [7:0]          cmd_addr;
  logic [63:0]         cmd_wdata;
  logic                cmd_done;
  logic [63:0]         cmd_rdata;
  logic                wm_ce;
  logic                wm_we;
  logic [7:0]          wm_addr;
  logic [63:0]         wm_wdata;
  logic [63:0]         wm_rdata;

  // Logits and window rows
  logic [1:0]              lane_valid;
  logic [1:0][2:0]         lane_group;
  logic [1:0][COLUMNS*8-1:0] lane_logits;
  logic [1:0]              lane_last;
  logic [71:0]             win_row;
  logic                    win_row_valid;

  // Taps, one kernel row of five per lane
  logic                tap_valid;
  logic                tap_first;
  logic                tap_final;
  logic                tap_last;
  logic [1:0][4:0][15:0] tap_values;

  // Output pairs
  logic                out_valid;
  logic [23:0]         out_data;
  logic                out_last;
  logic                tile_done;

  // ==========================================================================
  // Reset control
  // ==========================================================================

  kpn_reset_ctrl u_rst (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .scan_mode       (scan_mode),
    .core_reset      (rst),
    .apb_reset       (apb_reset),
    .core_reset_pclk (core_reset_pclk),
    .apb_reset_clk   (apb_reset_clk)
  );

  // ==========================================================================
  // Input side
  // ==========================================================================

  kpn_tile_loader u_loader (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .ib_ce         (loader_ib_ce),
    .ib_we         (loader_ib_we),
    .ib_addr       (loader_ib_addr),
    .ib_wdata      (loader_ib_wdata),
    .ib_core_owns  (ib_core_owns),
    .tile_valid    (tile_valid),
    .tile_buf      (tile_buf),
    .tile_gain     (tile_gain),
    .gain_strobe   (gain_strobe),
    .gain_value    (gain_value),
    .tile_take     (tile_take),
    .buf_release   (buf_release),
    .release_buf   (release_buf),
    .frame_error   (frame_error)
  );

  // Input buffer ports, owned by the core while full or computing
  for (genvar i = 0; i < 2; i++) begin : g_ib_mux
    assign ib_ce[i]   = ib_core_owns[i] ? core_ib_ce[i]   : loader_ib_ce[i];
    assign ib_we[i]   = ib_core_owns[i] ? 1'b0            : loader_ib_we[i];
    assign ib_addr[i] = ib_core_owns[i] ? core_ib_addr[i] : loader_ib_addr[i];
  end

  kpn_sram #(
    .WIDTH (128)
  ) u_ib0 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .scan_en (scan_en),
    .ce      (ib_ce[0]),
    .we      (ib_we[0]),
    .addr    (ib_addr[0]),
    .wdata   (loader_ib_wdata),
    .rdata   (ib_rdata[0])
  );

  kpn_sram #(
    .WIDTH (128)
  ) u_ib1 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .scan_en (scan_en),
    .ce      (ib_ce[1]),
    .we      (ib_we[1]),
    .addr    (ib_addr[1]),
    .wdata   (loader_ib_wdata),
    .rdata   (ib_rdata[1])
  );

  // ==========================================================================
  // Compute
  // ==========================================================================

  kpn_core #(
    .COLUMNS (COLUMNS)
  ) u_core (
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
  // Output side
  // ==========================================================================

  kpn_output_stage u_output (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .stall         (stall),
    .tile_done     (tile_done)
  );

  // ==========================================================================
  // Weight memory and registers
  // ==========================================================================

  kpn_wm_port u_wm_port (
    .clk       (clk),
    .rst       (rst),
    .stall     (stall),
    .wl_req    (wl_req),
    .wl_addr   (wl_addr),
    .wl_data   (wl_data),
    .cmd_valid (cmd_valid),
    .cmd_write (cmd_write),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .cmd_done  (cmd_done),
    .cmd_rdata (cmd_rdata),
    .wm_ce     (wm_ce),
    .wm_we     (wm_we),
    .wm_addr   (wm_addr),
    .wm_wdata  (wm_wdata),
    .wm_rdata  (wm_rdata)
  );

  kpn_sram #(
    .WIDTH (64)
  ) u_wm (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .scan_en (scan_en),
    .ce      (wm_ce),
    .we      (wm_we),
    .addr    (wm_addr),
    .wdata   (wm_wdata),
    .rdata   (wm_rdata)
  );

  kpn_apb_regs #(
    .COLUMNS (COLUMNS)
  ) u_apb (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .core_reset_pclk (core_reset_pclk),
    .scan_en         (scan_en),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq             (irq),
    .clk             (clk),
    .core_reset      (rst),
    .apb_reset_clk   (apb_reset_clk),
    .frame_error     (frame_error),
    .tile_done       (tile_done),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_done        (cmd_done),
    .cmd_rdata       (cmd_rdata)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
