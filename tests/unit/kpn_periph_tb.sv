// ============================================================================
// kpn_periph_tb.sv : unit bench of the periphery around a core stand-in
// ============================================================================
`timescale 1ps/1ps

// ============================================================================
// Core stand-in
// ============================================================================
// Reads each output pair's two centre pixels from the input buffer and sends
// them as the pair's result, so the bench can predict every output beat.
// Pairs leave at least PAIR_SPACING unstalled cycles apart, as from the real
// core at any accepted COLUMNS, and pair_gap adds a random number on top.
module kpn_periph_core_model (
  input  logic              clk,
  input  logic              rst,
  input  logic              stall,
  input  logic              tile_valid,
  input  logic              tile_buf,
  output logic              tile_take,
  output logic              buf_release,
  output logic              release_buf,
  output logic [1:0]        core_ib_ce,
  output logic [1:0][7:0]   core_ib_addr,
  input  logic [1:0][127:0] ib_rdata,
  output logic              wl_req,
  output logic [7:0]        wl_addr,
  output logic              out_valid,
  output logic [23:0]       out_data,
  output logic              out_last,
  input  int                pair_gap,
  input  int                load_percent
);

  localparam int PAIR_SPACING = 5;

  logic       active;
  logic       buffer;
  int         next_pair;
  int         gap_count;
  logic       read1_valid;
  int         read1_pair;
  logic       read2_valid;
  int         read2_pair;

  function automatic logic [7:0] pair_word(input int pair);
    int row;
    int column;
    row    = pair / 16 + 2;
    column = 2 * (pair % 16) + 2;
    return 8'(row * 6 + column / 6);
  endfunction

  function automatic logic [23:0] pair_pixels(input logic [127:0] word, input int pair);
    int index;
    index = (2 * (pair % 16) + 2) % 6;
    return {word[20 * (index + 1) +: 12], word[20 * index +: 12]};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      active       <= 1'b0;
      buffer       <= 1'b0;
      next_pair    <= 0;
      gap_count    <= 0;
      tile_take    <= 1'b0;
      buf_release  <= 1'b0;
      release_buf  <= 1'b0;
      core_ib_ce   <= '0;
      core_ib_addr <= '0;
      read1_valid  <= 1'b0;
      read2_valid  <= 1'b0;
      wl_req       <= 1'b0;
      wl_addr      <= '0;
      out_valid    <= 1'b0;
      out_data     <= '0;
      out_last     <= 1'b0;
    end else if (!stall) begin
      tile_take   <= 1'b0;
      buf_release <= 1'b0;
      core_ib_ce  <= '0;
      read1_valid <= 1'b0;

      // Take a waiting tile. The gap after the previous tile's last pair
      // still runs, so the spacing holds across tiles.
      if (!active && tile_valid && !tile_take) begin
        active    <= 1'b1;
        buffer    <= tile_buf;
        next_pair <= 0;
        tile_take <= 1'b1;
      end

      // Issue one read per pair
      if (active && !tile_take && next_pair < 512 && gap_count == 0) begin
        core_ib_ce[buffer]   <= 1'b1;
        core_ib_addr[buffer] <= pair_word(next_pair);
        read1_valid          <= 1'b1;
        read1_pair           <= next_pair;
        next_pair            <= next_pair + 1;
        gap_count            <= PAIR_SPACING - 1 + ((pair_gap > 0) ? $urandom_range(0, pair_gap) : 0);
      end else if (gap_count > 0) begin
        gap_count <= gap_count - 1;
      end

      // Read data arrives one cycle after the access
      read2_valid <= read1_valid;
      read2_pair  <= read1_pair;
      out_valid   <= read2_valid;
      if (read2_valid) begin
        out_data <= pair_pixels(ib_rdata[buffer], read2_pair);
        out_last <= read2_pair == 511;
        if (read2_pair == 511) begin
          active      <= 1'b0;
          buf_release <= 1'b1;
          release_buf <= buffer;
        end
      end

      // Weight loads at random
      wl_req  <= $urandom_range(0, 99) < load_percent;
      wl_addr <= 8'($urandom);
    end
  end

endmodule

// ============================================================================
// Bench
// ============================================================================
module kpn_periph_tb;

  localparam int PCLK_HALF = 5000;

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

  // Ports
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
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  // Internal wiring as in the top
  logic                rst;
  logic                apb_reset;
  logic                core_reset_pclk;
  logic                apb_reset_clk;
  logic                stall;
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
  logic                tile_valid;
  logic                tile_buf;
  logic [2:0]          tile_gain;
  logic                gain_strobe;
  logic [2:0]          gain_value;
  logic                tile_take;
  logic                buf_release;
  logic                release_buf;
  logic                frame_error;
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
  logic                out_valid;
  logic [23:0]         out_data;
  logic                out_last;
  logic                tile_done;

  int pair_gap     = 0;
  int load_percent = 0;

  // Clocks, pclk offset so that no edges meet
  // The clk half period is 500 ps unless +clk_half gives another multiple
  // of 500 ps, such as 5000 for both clocks at 10 ns as in shift mode.
  int clk_half = 500;

  initial begin
    void'($value$plusargs("clk_half=%d", clk_half));
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #1700;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // ==========================================================================
  // Units under test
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

  for (genvar i = 0; i < 2; i++) begin : g_ib_mux
    assign ib_ce[i]   = ib_core_owns[i] ? core_ib_ce[i]   : loader_ib_ce[i];
    assign ib_we[i]   = ib_core_owns[i] ? 1'b0            : loader_ib_we[i];
    assign ib_addr[i] = ib_core_owns[i] ? core_ib_addr[i] : loader_ib_addr[i];
  end

  kpn_sram #(.WIDTH(128)) u_ib0 (
    .clk (clk), .rst (rst), .stall (stall), .scan_en (scan_en),
    .ce (ib_ce[0]), .we (ib_we[0]), .addr (ib_addr[0]), .wdata (loader_ib_wdata), .rdata (ib_rdata[0])
  );

  kpn_sram #(.WIDTH(128)) u_ib1 (
    .clk (clk), .rst (rst), .stall (stall), .scan_en (scan_en),
    .ce (ib_ce[1]), .we (ib_we[1]), .addr (ib_addr[1]), .wdata (loader_ib_wdata), .rdata (ib_rdata[1])
  );

  kpn_periph_core_model u_core (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall),
    .tile_valid   (tile_valid),
    .tile_buf     (tile_buf),
    .tile_take    (tile_take),
    .buf_release  (buf_release),
    .release_buf  (release_buf),
    .core_ib_ce   (core_ib_ce),
    .core_ib_addr (core_ib_addr),
    .ib_rdata     (ib_rdata),
    .wl_req       (wl_req),
    .wl_addr      (wl_addr),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last     (out_last),
    .pair_gap     (pair_gap),
    .load_percent (load_percent)
  );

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

  kpn_sram #(.WIDTH(64)) u_wm (
    .clk (clk), .rst (rst), .stall (stall), .scan_en (scan_en),
    .ce (wm_ce), .we (wm_we), .addr (wm_addr), .wdata (wm_wdata), .rdata (wm_rdata)
  );

  kpn_apb_regs #(.COLUMNS(5)) u_apb (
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

  // ==========================================================================
  // Result keeping
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic logic [63:0] wm_word(input logic [7:0] address);
    return u_wm.g_w64.u_macro.u_model.mem[address];
  endfunction

  // ==========================================================================
  // Input stream driver
  // ==========================================================================

  typedef struct packed {
    logic        last;
    logic [2:0]  user;
    logic [39:0] data;
  } beat_t;

  beat_t       in_queue[$];
  logic [23:0] expected_queue[$];
  logic [2:0]  gain_queue[$];
  int          in_gap_percent = 0;
  bit          in_accept = 1'b0;
  bit          in_junk = 1'b0;
  bit          junk_mode = 1'b0;
  logic [19:0] tile_pixels [1296];

  always @(negedge clk) begin
    if (in_accept && !in_junk && in_queue.size() > 0) begin
      void'(in_queue.pop_front());
    end
    if (s_axis_tvalid && !in_accept && !junk_mode && !in_junk) begin
      // Hold an offered beat until it is taken
    end else if (junk_mode) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {$urandom, $urandom};
      s_axis_tlast  = 1'($urandom);
      s_axis_tuser  = 3'($urandom);
      in_junk       = 1'b1;
    end else if (in_queue.size() > 0 && $urandom_range(0, 99) >= in_gap_percent) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = in_queue[0];
      in_junk       = 1'b0;
    end else begin
      s_axis_tvalid = 1'b0;
      in_junk       = 1'b0;
    end
    in_accept = s_axis_tvalid & s_axis_tready;
  end

  function automatic void make_pixels();
    for (int i = 0; i < 1296; i++) begin
      tile_pixels[i] = 20'($urandom);
    end
  endfunction

  // Beats of one tile; last_beat is the beat with tlast, or -1 for none
  function automatic void queue_beats(input logic [2:0] gain, input int beats, input int last_beat);
    beat_t beat;
    for (int b = 0; b < beats; b++) begin
      beat.user = gain;
      beat.last = b == last_beat;
      beat.data = {tile_pixels[(2 * b + 1) % 1296], tile_pixels[(2 * b) % 1296]};
      in_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_good_tile(input logic [2:0] gain);
    int y;
    int x;
    make_pixels();
    queue_beats(gain, 648, 647);
    for (int pair = 0; pair < 512; pair++) begin
      y = pair / 16 + 2;
      x = 2 * (pair % 16) + 2;
      expected_queue.push_back({tile_pixels[36 * y + x + 1][11:0], tile_pixels[36 * y + x][11:0]});
    end
    gain_queue.push_back(gain);
  endfunction

  function automatic void queue_early_tile(input int last_beat);
    make_pixels();
    queue_beats(3'($urandom), last_beat + 1, last_beat);
  endfunction

  function automatic void queue_missing_tile(input int extra);
    make_pixels();
    queue_beats(3'($urandom), 648 + extra, 647 + extra);
  endfunction

  // ==========================================================================
  // Output stream sink
  // ==========================================================================

  int          out_mode = 0;
  bit          out_accept = 1'b0;
  bit          out_check = 1'b1;
  bit          previous_valid = 1'b0;
  logic [24:0] out_beat;
  int          out_beats = 0;
  int          out_tiles = 0;
  int          out_position = 0;

  always @(negedge clk) begin
    if (out_accept) begin
      out_beats++;
      if (out_check) begin
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected output beat %h", out_beat));
        end else begin
          check(out_beat[23:0] === expected_queue[0],
                $sformatf("output beat %0d is %h, expected %h", out_position, out_beat[23:0], expected_queue[0]));
          check(out_beat[24] === (out_position == 511),
                $sformatf("output beat %0d has tlast %b", out_position, out_beat[24]));
          void'(expected_queue.pop_front());
        end
        out_position = (out_position == 511) ? 0 : out_position + 1;
      end
      if (out_beat[24]) begin
        out_tiles++;
      end
    end
    case (out_mode)
      0:       m_axis_tready = 1'b1;
      1:       m_axis_tready = 1'($urandom);
      2:       m_axis_tready = m_axis_tvalid && $urandom_range(0, 3) != 0;
      3:       m_axis_tready = previous_valid && m_axis_tvalid;
      default: m_axis_tready = 1'b0;
    endcase
    previous_valid = m_axis_tvalid;
    out_accept     = m_axis_tvalid & m_axis_tready;
    out_beat       = {m_axis_tlast, m_axis_tdata};
  end

  // ==========================================================================
  // Port and unit monitors
  // ==========================================================================

  int  clk_fall_edges = 0;
  int  clk_rise_edges = 100;
  int  pclk_fall_edges = 0;
  int  pclk_rise_edges = 100;
  bit  apb_handshake = 1'b0;
  bit  load_pending = 1'b0;
  logic [63:0] load_expected;
  bit  allowed [logic [71:0]];
  logic [7:0]  shadow_addr = '0;
  logic [63:0] shadow_wdata = '0;

  always @(negedge rst_n) clk_fall_edges = 0;
  always @(posedge rst_n) clk_rise_edges = 0;
  always @(negedge presetn) pclk_fall_edges = 0;
  always @(posedge presetn) pclk_rise_edges = 0;

  // No handshake from the third edge after a fall through the second after a rise
  always @(posedge clk) begin
    if (!rst_n) begin
      clk_fall_edges++;
    end else begin
      clk_rise_edges++;
    end
    if ((!rst_n && clk_fall_edges >= 3) || (rst_n && clk_rise_edges <= 2)) begin
      check(!in_accept, "s_axis handshake during core reset");
      check(!out_accept, "m_axis handshake during core reset");
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_fall_edges++;
    end else begin
      pclk_rise_edges++;
    end
    if ((!presetn && pclk_fall_edges >= 3) || (presetn && pclk_rise_edges <= 2)) begin
      check(!apb_handshake, "APB handshake during APB reset");
    end
  end

  always @(negedge pclk) begin
    #100;
    apb_handshake = psel & penable & pready;
    check(pready == !apb_reset, "pready low outside the APB reset");

    // Accepted weight commands, with the register values they copy
    if (apb_reset) begin
      shadow_addr  = '0;
      shadow_wdata = '0;
    end else if (apb_handshake && pwrite && !pslverr) begin
      if (paddr == WM_CMD_OFFSET && pwdata == 32'd1) begin
        allowed[{shadow_addr, shadow_wdata}] = 1'b1;
      end
      if (paddr == WM_ADDR_OFFSET) begin
        shadow_addr = pwdata[7:0];
      end
      if (paddr == WM_WDATA_LO_OFFSET) begin
        shadow_wdata[31:0] = pwdata;
      end
      if (paddr == WM_WDATA_HI_OFFSET) begin
        shadow_wdata[63:32] = pwdata;
      end
    end
  end

  always @(negedge clk) begin
    #100;

    // Stall and reset gating of the stream ports
    if (s_axis_tready) begin
      check(!stall && !rst, "s_axis_tready high while stalled or in reset");
    end
    if (rst) begin
      check(!m_axis_tvalid, "m_axis_tvalid high in reset");
    end

    // Weight load data from the previous access
    if (load_pending) begin
      check(wl_data === load_expected, $sformatf("weight load data %h, expected %h", wl_data, load_expected));
      load_pending = 1'b0;
    end

    // Weight loads are never delayed
    if (wl_req && !stall && !rst) begin
      check(wm_ce && !wm_we && wm_addr == wl_addr, "weight load delayed or altered");
      load_expected = wm_word(wl_addr);
      load_pending  = 1'b1;
    end

    // The memory is written only with accepted commands
    if (wm_ce && wm_we && !stall && !rst) begin
      check(!wl_req, "command issued beside a weight load");
      check(allowed.exists({wm_addr, wm_wdata}),
            $sformatf("memory write %h <= %h was never accepted", wm_addr, wm_wdata));
    end

    // Gain of each taken tile
    if (tile_take && !stall && !rst) begin
      if (gain_queue.size() == 0) begin
        fail("tile taken with no tile expected");
      end else begin
        check(tile_gain == gain_queue[0], $sformatf("tile gain %0d, expected %0d", tile_gain, gain_queue[0]));
        void'(gain_queue.pop_front());
      end
    end
  end

  // ==========================================================================
  // APB access
  // ==========================================================================

  int apb_wait_cycles;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable         = 1'b1;
    apb_wait_cycles = 0;
    while (!pready) begin
      @(negedge pclk);
      apb_wait_cycles++;
    end
    read_data = prdata;
    error     = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit expected_error,
                             input string what);
    logic [31:0] data;
    bit          error;
    apb_read(address, data, error);
    check(data === expected && error === expected_error,
          $sformatf("%s: read %h err %b, expected %h err %b", what, data, error, expected, expected_error));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit expected_error,
                              input string what);
    bit error;
    apb_write(address, data, error);
    check(error === expected_error, $sformatf("%s: write err %b, expected %b", what, error, expected_error));
  endtask

  task automatic wm_setup(input logic [7:0] address, input logic [63:0] data);
    expect_write(WM_ADDR_OFFSET, {24'd0, address}, 1'b0, "WM_ADDR");
    expect_write(WM_WDATA_LO_OFFSET, data[31:0], 1'b0, "WM_WDATA_LO");
    expect_write(WM_WDATA_HI_OFFSET, data[63:32], 1'b0, "WM_WDATA_HI");
  endtask

  task automatic wm_wait_idle(input string what);
    logic [31:0] status;
    bit          error;
    for (int i = 0; i < 200; i++) begin
      apb_read(STATUS_OFFSET, status, error);
      if (!status[8]) begin
        return;
      end
    end
    fail($sformatf("%s: WM_BUSY stuck", what));
  endtask

  task automatic wm_write(input logic [7:0] address, input logic [63:0] data, input string what);
    wm_setup(address, data);
    expect_write(WM_CMD_OFFSET, 32'd1, 1'b0, what);
    wm_wait_idle(what);
    check(wm_word(address) === data, $sformatf("%s: word %h is %h, expected %h", what, address, wm_word(address), data));
  endtask

  task automatic wm_read(input logic [7:0] address, output logic [63:0] data, input string what);
    bit error;
    expect_write(WM_ADDR_OFFSET, {24'd0, address}, 1'b0, what);
    expect_write(WM_CMD_OFFSET, 32'd2, 1'b0, what);
    wm_wait_idle(what);
    apb_read(WM_RDATA_LO_OFFSET, data[31:0], error);
    apb_read(WM_RDATA_HI_OFFSET, data[63:32], error);
  endtask

  task automatic wm_check_read(input logic [7:0] address, input string what);
    logic [63:0] data;
    wm_read(address, data, what);
    check(data === wm_word(address), $sformatf("%s: read back %h, memory holds %h", what, data, wm_word(address)));
  endtask

  task automatic status_clear();
    bit error;
    apb_write(STATUS_OFFSET, 32'h3, error);
  endtask

  // ==========================================================================
  // Stream helpers
  // ==========================================================================

  task automatic wait_stream_idle(input string what);
    for (int i = 0; i < 400000; i++) begin
      @(negedge clk);
      if (in_queue.size() == 0 && expected_queue.size() == 0 && !m_axis_tvalid && !s_axis_tvalid) begin
        repeat (20) @(negedge clk);
        return;
      end
    end
    fail($sformatf("%s: stream did not drain (%0d in, %0d out left)", what, in_queue.size(), expected_queue.size()));
  endtask

  task automatic expect_frame_error(input bit expected, input string what);
    logic [31:0] status;
    bit          error;
    repeat (4) @(negedge pclk);
    apb_read(STATUS_OFFSET, status, error);
    check(status[0] === expected, $sformatf("%s: FRAME_ERR %b, expected %b", what, status[0], expected));
    status_clear();
  endtask

  task automatic expect_tile_count(input int expected, input string what);
    logic [31:0] count;
    bit          error;
    repeat (16) @(negedge pclk);
    apb_read(TILE_COUNT_OFFSET, count, error);
    check(count === 32'(expected[15:0]), $sformatf("%s: TILE_COUNT %0d, expected %0d", what, count, expected));
  endtask

  // Core reset with traffic on every port
  task automatic pulse_core_reset(input int low_time, input bit ready_in_reset);
    out_check = 1'b0;
    junk_mode = 1'b1;
    in_queue.delete();
    #(low_time / 3);
    rst_n = 1'b0;
    #(3013);
    if (ready_in_reset) begin
      out_mode = 0;
    end
    #(low_time + 8 * clk_half);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1;
    junk_mode = 1'b0;
    expected_queue.delete();
    gain_queue.delete();
    out_position = 0;
    repeat (5) @(negedge clk);
    out_check = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int old_outcomes;
  int new_outcomes;
  int cancel_outcomes;
  int refused_outcomes;
  int completed_outcomes;
  int tiles_since_reset;

  task automatic test_registers();
    logic [11:0] unmapped [8]     = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] unaligned [8]    = '{12'h001, 12'h002, 12'h003, 12'h009, 12'h00E, 12'h021, 12'h02D, 12'h033};
    logic [31:0] bad_commands [4] = '{32'h0, 32'h3, 32'h7, 32'hFFFF_FFFC};
    logic [31:0] data;
    bit          error;
    expect_read(ID_OFFSET, 32'h4B504E01, 1'b0, "ID");
    expect_read(HWCFG_OFFSET, 32'h00000585, 1'b0, "HWCFG");
    expect_read(CTRL_OFFSET, 32'h0, 1'b0, "CTRL reset");
    expect_read(STATUS_OFFSET, 32'h0, 1'b0, "STATUS reset");
    expect_read(TILE_COUNT_OFFSET, 32'h0, 1'b0, "TILE_COUNT reset");
    expect_read(WM_ADDR_OFFSET, 32'h0, 1'b0, "WM_ADDR reset");
    expect_read(WM_WDATA_LO_OFFSET, 32'h0, 1'b0, "WM_WDATA_LO reset");
    expect_read(WM_WDATA_HI_OFFSET, 32'h0, 1'b0, "WM_WDATA_HI reset");
    expect_read(WM_RDATA_LO_OFFSET, 32'h0, 1'b0, "WM_RDATA_LO reset");
    expect_read(WM_RDATA_HI_OFFSET, 32'h0, 1'b0, "WM_RDATA_HI reset");
    expect_read(WM_CMD_OFFSET, 32'h0, 1'b0, "WM_CMD read");

    // Read-write fields
    expect_write(CTRL_OFFSET, 32'hFFFF_FFFF, 1'b0, "CTRL write");
    expect_read(CTRL_OFFSET, 32'h3, 1'b0, "CTRL fields");
    expect_write(CTRL_OFFSET, 32'h0, 1'b0, "CTRL clear");
    expect_write(WM_ADDR_OFFSET, 32'h1234_56A5, 1'b0, "WM_ADDR write");
    expect_read(WM_ADDR_OFFSET, 32'hA5, 1'b0, "WM_ADDR field");
    expect_write(WM_WDATA_LO_OFFSET, 32'hDEAD_BEEF, 1'b0, "WM_WDATA_LO write");
    expect_write(WM_WDATA_HI_OFFSET, 32'h0123_4567, 1'b0, "WM_WDATA_HI write");
    expect_read(WM_WDATA_LO_OFFSET, 32'hDEAD_BEEF, 1'b0, "WM_WDATA_LO");
    expect_read(WM_WDATA_HI_OFFSET, 32'h0123_4567, 1'b0, "WM_WDATA_HI");
    expect_write(STATUS_OFFSET, 32'hFFFF_FFFF, 1'b0, "STATUS write");
    expect_read(STATUS_OFFSET, 32'h0, 1'b0, "STATUS unchanged");

    // Unmapped and unaligned
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      expect_read(address, 32'h0, 1'b1, $sformatf("unmapped read %h", address));
      expect_write(address, 32'hFFFF_FFFF, 1'b1, $sformatf("unmapped write %h", address));
    end
    foreach (unaligned[i]) begin
      logic [11:0] address;
      address = unaligned[i];
      expect_read(address, 32'h0, 1'b1, $sformatf("unaligned read %h", address));
      expect_write(address, 32'hFFFF_FFFF, 1'b1, $sformatf("unaligned write %h", address));
    end
    expect_read(CTRL_OFFSET, 32'h0, 1'b0, "CTRL after unaligned writes");
    expect_read(WM_ADDR_OFFSET, 32'hA5, 1'b0, "WM_ADDR after unaligned writes");
    expect_read(STATUS_OFFSET, 32'h0, 1'b0, "STATUS after unaligned writes");

    // Read-only registers
    expect_write(ID_OFFSET, 32'h0, 1'b1, "ID write");
    expect_write(HWCFG_OFFSET, 32'h0, 1'b1, "HWCFG write");
    expect_write(TILE_COUNT_OFFSET, 32'h5, 1'b1, "TILE_COUNT write");
    expect_write(WM_RDATA_LO_OFFSET, 32'h5, 1'b1, "WM_RDATA_LO write");
    expect_write(WM_RDATA_HI_OFFSET, 32'h5, 1'b1, "WM_RDATA_HI write");
    expect_read(ID_OFFSET, 32'h4B504E01, 1'b0, "ID after write");
    expect_read(TILE_COUNT_OFFSET, 32'h0, 1'b0, "TILE_COUNT after write");
    expect_read(WM_RDATA_LO_OFFSET, 32'h0, 1'b0, "WM_RDATA_LO after write");

    // Bad commands
    foreach (bad_commands[i]) begin
      logic [31:0] value;
      value = bad_commands[i];
      expect_write(WM_CMD_OFFSET, value, 1'b1, $sformatf("WM_CMD %h", value));
      expect_read(STATUS_OFFSET, 32'h0, 1'b0, "no command after a bad one");
    end

    // Zero wait states
    apb_read(ID_OFFSET, data, error);
    check(apb_wait_cycles == 0, "APB wait state outside reset");
  endtask

  task automatic test_weight_commands();
    logic [63:0] data;
    logic [63:0] value;
    for (int i = 0; i < 24; i++) begin
      value = {$urandom, $urandom};
      wm_write(8'($urandom), value, $sformatf("write %0d", i));
    end
    for (int i = 0; i < 12; i++) begin
      wm_check_read(8'($urandom), $sformatf("read %0d", i));
    end
    expect_read(STATUS_OFFSET, 32'h0, 1'b0, "STATUS after commands");

    // A command value with upper bits set is refused
    data = wm_word(8'h3C);
    value = {$urandom, $urandom};
    wm_setup(8'h3C, value);
    expect_write(WM_CMD_OFFSET, 32'h0000_0105, 1'b1, "WM_CMD with upper bits");
    wm_wait_idle("WM_CMD with upper bits");
    check(wm_word(8'h3C) === data, "WM_CMD with upper bits left the word");
  endtask

  task automatic test_framing();
    int early_beats [9] = '{0, 1, 2, 3, 5, 100, 215, 645, 646};
    int extra_beats [5] = '{1, 2, 7, 648, 700};
    int tiles;
    logic [31:0] status;
    bit          error;
    tiles = out_tiles;

    // Clean tiles first, under plain flow
    out_mode       = 0;
    in_gap_percent = 0;
    pair_gap       = 4;
    queue_good_tile(3'd1);
    queue_good_tile(3'd6);
    wait_stream_idle("two clean tiles");
    expect_frame_error(1'b0, "clean tiles");

    // Early tlast at several beats, each followed by a clean tile
    foreach (early_beats[i]) begin
      int beat;
      beat = early_beats[i];
      queue_early_tile(beat);
      queue_good_tile(3'($urandom));
      wait_stream_idle($sformatf("early tlast %0d", beat));
      expect_frame_error(1'b1, $sformatf("early tlast %0d", beat));
    end

    // Two early tiles in a row
    queue_early_tile(10);
    queue_early_tile(0);
    queue_good_tile(3'd2);
    wait_stream_idle("two early tiles");
    expect_frame_error(1'b1, "two early tiles");

    // Missing tlast, discard up to the next tlast
    foreach (extra_beats[i]) begin
      int extra;
      extra = extra_beats[i];
      queue_missing_tile(extra);
      queue_good_tile(3'($urandom));
      wait_stream_idle($sformatf("missing tlast, %0d extra", extra));
      expect_frame_error(1'b1, $sformatf("missing tlast, %0d extra", extra));
    end

    // Interrupt follows FRAME_ERR when enabled
    queue_early_tile(7);
    wait_stream_idle("early tile for irq");
    repeat (4) @(negedge pclk);
    check(!irq, "irq while disabled");
    expect_write(CTRL_OFFSET, 32'h1, 1'b0, "FRAME_IRQ_EN");
    repeat (2) @(negedge pclk);
    check(irq, "irq on FRAME_ERR");
    status_clear();
    repeat (2) @(negedge pclk);
    check(!irq, "irq after clear");
    expect_write(CTRL_OFFSET, 32'h0, 1'b0, "CTRL off");

    check(out_tiles - tiles == 17, $sformatf("framing produced %0d tiles, expected 17", out_tiles - tiles));
    tiles_since_reset += out_tiles - tiles;
    expect_tile_count(tiles_since_reset, "after framing");
  endtask

  task automatic test_flow();
    int tiles;
    tiles = out_tiles;
    for (int mode = 0; mode < 4; mode++) begin
      out_mode       = mode;
      in_gap_percent = 20 * mode;
      for (int gap = 0; gap < 3; gap++) begin
        pair_gap     = gap * 3;
        load_percent = 10 * gap;
        queue_good_tile(3'($urandom));
        queue_good_tile(3'($urandom));
        wait_stream_idle($sformatf("flow mode %0d gap %0d", mode, gap));
      end
    end
    out_mode     = 0;
    load_percent = 0;
    check(out_tiles - tiles == 24, $sformatf("flow produced %0d tiles, expected 24", out_tiles - tiles));
    tiles_since_reset += out_tiles - tiles;
    expect_tile_count(tiles_since_reset, "after flow");
  endtask

  // A command that meets a long stall, then more while it is pending
  task automatic test_long_stall();
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] status;
    bit          error;
    first  = {$urandom, $urandom};
    second = {$urandom, $urandom};

    out_mode     = 4;
    pair_gap     = 0;
    load_percent = 20;
    queue_good_tile(3'd4);
    wait (stall === 1'b1);
    repeat (100) @(negedge clk);

    wm_setup(8'h51, first);
    expect_write(WM_CMD_OFFSET, 32'd1, 1'b0, "command under stall");
    check(apb_wait_cycles == 0, "APB held by the stall");
    wm_setup(8'h52, second);
    expect_write(WM_CMD_OFFSET, 32'd1, 1'b1, "command while busy");
    expect_write(WM_CMD_OFFSET, 32'd2, 1'b1, "read while busy");
    repeat (40) @(negedge pclk);
    apb_read(STATUS_OFFSET, status, error);
    check(status[8] === 1'b1 && stall === 1'b1, "command held by the stall");
    expect_read(WM_ADDR_OFFSET, 32'h52, 1'b0, "WM_ADDR written while busy");

    out_mode = 0;
    wm_wait_idle("command after stall");
    check(wm_word(8'h51) === first, "pending command kept its copy");
    wait_stream_idle("tile under stall");
    wm_write(8'h52, second, "command after stall");
    load_percent = 0;
    tiles_since_reset += 1;
  endtask

  // Core reset alone with a command held pending by the stall
  task automatic test_core_reset_cancel();
    logic [63:0] old_word;
    logic [31:0] status;
    bit          error;
    old_word = wm_word(8'h77);

    out_mode = 4;
    queue_good_tile(3'd3);
    wait (stall === 1'b1);
    wm_setup(8'h77, ~old_word);
    expect_write(WM_CMD_OFFSET, 32'd1, 1'b0, "command before core reset");

    fork
      pulse_core_reset(60000, 1'b0);
      begin
        #35000;
        apb_read(STATUS_OFFSET, status, error);
        check(status[9] === 1'b1, "CORE_RESET during core reset");
        expect_write(WM_CMD_OFFSET, 32'd1, 1'b1, "command during core reset");
      end
    join
    out_mode = 0;
    repeat (4) @(negedge pclk);
    apb_read(STATUS_OFFSET, status, error);
    check(status == 32'h2, $sformatf("STATUS after cancel %h, expected 2", status));
    check(wm_word(8'h77) === old_word, "cancelled command reached the memory");
    check(!irq, "irq while CANCEL_IRQ_EN is off");
    expect_write(CTRL_OFFSET, 32'h2, 1'b0, "CANCEL_IRQ_EN");
    repeat (2) @(negedge pclk);
    check(irq, "irq on WM_CANCEL");
    status_clear();
    repeat (2) @(negedge pclk);
    check(!irq, "irq after cancel clear");
    expect_write(CTRL_OFFSET, 32'h0, 1'b0, "CTRL off");
    tiles_since_reset = 0;
    expect_tile_count(0, "after core reset");
    wm_write(8'h77, ~old_word, "command after cancel");

    // Clean tiles after the reset, then reset with output held mid-tile
    queue_good_tile(3'd5);
    wait_stream_idle("tile after core reset");
    tiles_since_reset = 1;
    expect_tile_count(1, "one tile after core reset");
    out_mode = 4;
    queue_good_tile(3'd5);
    queue_good_tile(3'd6);
    repeat (1500) @(negedge clk);
    out_mode = 2;
    repeat (200) @(negedge clk);
    out_mode = 4;
    repeat (300) @(negedge clk);
    pulse_core_reset(50000, 1'b1);
    out_mode = 1;
    repeat (200) @(negedge clk);
    check(!m_axis_tvalid, "output after core reset");
    queue_good_tile(3'd0);
    queue_good_tile(3'd7);
    wait_stream_idle("tiles after reset under backpressure");
    out_mode = 0;
    tiles_since_reset = 2;
    expect_tile_count(2, "after reset under backpressure");
  endtask

  // presetn alone, swept over the handshake of a pending write
  task automatic test_apb_reset_sweep();
    logic [7:0]  address;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] snapshot [256];
    logic [31:0] status;
    bit          error;
    int          iteration;
    load_percent = 25;
    iteration    = 0;
    for (int offset = -19750; offset <= 60000; offset += 250) begin
      address  = 8'($urandom);
      old_word = wm_word(address);
      new_word = {$urandom, $urandom};
      for (int i = 0; i < 256; i++) begin
        snapshot[i] = wm_word(8'(i));
      end
      wm_setup(address, new_word);

      @(negedge pclk);
      fork
        expect_write(WM_CMD_OFFSET, 32'd1, 1'b0, "command before presetn");
        begin
          #(25000 + offset + 37);
          presetn = 1'b0;
          #(40013 + $urandom_range(0, 20000));
          presetn = 1'b1;
        end
      join
      repeat (4) @(negedge pclk);

      // Old or new at the address, nothing else anywhere
      for (int i = 0; i < 256; i++) begin
        if (i != address) begin
          check(wm_word(8'(i)) === snapshot[i], $sformatf("presetn %0d: word %h changed", offset, i));
        end
      end
      if (wm_word(address) === old_word) begin
        old_outcomes++;
      end else if (wm_word(address) === new_word) begin
        new_outcomes++;
      end else begin
        fail($sformatf("presetn %0d: word %h is %h, neither old %h nor new %h",
                       offset, address, wm_word(address), old_word, new_word));
      end

      // Registers back at reset, handshake still in step
      apb_read(STATUS_OFFSET, status, error);
      check(status == 32'h0, $sformatf("presetn %0d: STATUS %h", offset, status));
      expect_read(WM_ADDR_OFFSET, 32'h0, 1'b0, "WM_ADDR after presetn");
      address = 8'($urandom);
      wm_write(address, {$urandom, $urandom}, $sformatf("presetn %0d: next write", offset));
      if (iteration % 8 == 0) begin
        wm_check_read(8'($urandom), $sformatf("presetn %0d: next read", offset));
      end
      iteration++;
    end
    load_percent = 0;
    check(old_outcomes > 0 && new_outcomes > 0,
          $sformatf("presetn sweep gave %0d old and %0d new outcomes", old_outcomes, new_outcomes));
  endtask

  // rst_n alone, swept over a command accepted just before or after
  task automatic test_core_reset_sweep();
    logic [7:0]  address;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] status;
    bit          error;
    bit          refused;
    load_percent = 25;
    for (int offset = -19750; offset <= 40000 + 20 * clk_half; offset += 500) begin
      address  = 8'($urandom);
      old_word = wm_word(address);
      new_word = {$urandom, $urandom};
      wm_setup(address, new_word);

      @(negedge pclk);
      fork
        begin
          apb_write(WM_CMD_OFFSET, 32'd1, refused);
        end
        begin
          #(25000 + offset + 37);
          rst_n = 1'b0;
          #(40013 + 8 * clk_half + $urandom_range(0, 20000));
          rst_n = 1'b1;
        end
      join
      repeat (6) @(negedge pclk);

      apb_read(STATUS_OFFSET, status, error);
      check(status[9:8] == 2'b00, $sformatf("rst_n %0d: STATUS %h", offset, status));
      if (refused) begin
        refused_outcomes++;
        check(wm_word(address) === old_word, $sformatf("rst_n %0d: refused command written", offset));
        check(!status[1], $sformatf("rst_n %0d: refused command cancelled", offset));
      end else if (status[1]) begin
        cancel_outcomes++;
        check(wm_word(address) === old_word || wm_word(address) === new_word,
              $sformatf("rst_n %0d: cancelled word %h", offset, wm_word(address)));
        if (offset < 0) begin
          check(wm_word(address) === old_word, $sformatf("rst_n %0d: command after reset written", offset));
        end
      end else begin
        completed_outcomes++;
        check(offset >= 0, $sformatf("rst_n %0d: command after reset not cancelled", offset));
        check(wm_word(address) === new_word, $sformatf("rst_n %0d: completed word %h", offset, wm_word(address)));
      end
      status_clear();
      wm_write(8'($urandom), {$urandom, $urandom}, $sformatf("rst_n %0d: next write", offset));
    end
    load_percent = 0;
    check(cancel_outcomes > 0 && completed_outcomes > 0 && refused_outcomes == 0,
          $sformatf("rst_n sweep gave %0d refused, %0d cancelled, %0d completed",
                    refused_outcomes, cancel_outcomes, completed_outcomes));
    tiles_since_reset = 0;
    expect_tile_count(0, "after core reset sweep");
  endtask

  // Both resets together, pending command in each phase
  task automatic test_both_resets();
    logic [7:0]  address;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] status;
    bit          error;
    for (int offset = -3000; offset <= 30000; offset += 1500) begin
      address  = 8'($urandom);
      old_word = wm_word(address);
      new_word = {$urandom, $urandom};
      wm_setup(address, new_word);
      @(negedge pclk);
      fork
        expect_write(WM_CMD_OFFSET, 32'd1, 1'b0, "command before both resets");
        begin
          #(25000 + offset + 37);
          rst_n   = 1'b0;
          #($urandom_range(0, 3000));
          presetn = 1'b0;
          #(41013 + 8 * clk_half + $urandom_range(0, 10000));
          presetn = 1'b1;
          #($urandom_range(0, 9000));
          rst_n   = 1'b1;
        end
      join
      repeat (6) @(negedge pclk);
      check(wm_word(address) === old_word || wm_word(address) === new_word,
            $sformatf("both resets %0d: word %h", offset, wm_word(address)));
      apb_read(STATUS_OFFSET, status, error);
      check(status == 32'h0, $sformatf("both resets %0d: STATUS %h", offset, status));
      wm_write(8'($urandom), {$urandom, $urandom}, $sformatf("both resets %0d: next write", offset));
    end
    expect_tile_count(0, "after both resets");
  endtask

  // presetn with the stream running and a transfer held through it
  task automatic test_apb_reset_traffic();
    logic [31:0] data;
    bit          error;
    int          tiles;
    tiles    = out_tiles;
    out_mode = 1;
    pair_gap = 2;
    queue_good_tile(3'd1);
    queue_good_tile(3'd2);
    queue_good_tile(3'd3);
    repeat (700) @(negedge clk);
    fork
      begin
        presetn = 1'b0;
        #(60013);
        presetn = 1'b1;
      end
      begin
        #30000;
        apb_read(ID_OFFSET, data, error);
        check(data === 32'h4B504E01 && !error, "transfer held through presetn");
        check(apb_wait_cycles >= 2, "transfer held through presetn was not extended");
      end
    join
    wait_stream_idle("stream through presetn");
    out_mode = 0;
    check(out_tiles - tiles == 3, "stream interrupted by presetn");
    tiles_since_reset += 3;
    expect_tile_count(tiles_since_reset, "TILE_COUNT after presetn");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #1;
    for (int i = 0; i < 256; i++) begin
      u_wm.g_w64.u_macro.u_model.mem[i] = {$urandom, $urandom};
    end
    #50000;
    rst_n   = 1'b1;
    presetn = 1'b1;
    #30000;
    tiles_since_reset = 0;

    $display("registers");
    test_registers();
    $display("weight commands");
    test_weight_commands();
    $display("framing");
    test_framing();
    $display("flow control");
    test_flow();
    $display("long stall");
    test_long_stall();
    $display("core reset cancel");
    test_core_reset_cancel();
    $display("presetn with traffic");
    test_apb_reset_traffic();
    $display("presetn sweep");
    test_apb_reset_sweep();
    $display("rst_n sweep");
    test_core_reset_sweep();
    $display("both resets");
    test_both_resets();

    $display("clk half period %0d ps", clk_half);
    $display("presetn sweep: %0d old, %0d new", old_outcomes, new_outcomes);
    $display("rst_n sweep: %0d refused, %0d cancelled, %0d completed",
             refused_outcomes, cancel_outcomes, completed_outcomes);
    $display("%0d checks, %0d errors, %0d output tiles", checks, errors, out_tiles);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (20) #1_000_000_000;
    $display("timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
