--- a/rtl/kpn_apb_regs.sv
+++ b/rtl/kpn_apb_regs.sv
@@ -44,7 +44,7 @@
   localparam logic [11:0] WM_RDATA_LO_OFFSET = 12'h030;
   localparam logic [11:0] WM_RDATA_HI_OFFSET = 12'h034;
 
-  localparam logic [31:0] BLOCK_ID    = 32'h4B50_4E02;
+  localparam logic [31:0] BLOCK_ID    = 32'h4B50_4E03;
   localparam logic [4:0]  BEAT_PERIOD = 5'(kpn_pkg::groups(COLUMNS));
   localparam logic [31:0] HWCFG_VALUE = {19'd0, BEAT_PERIOD, 4'(kpn_pkg::ROWS), 4'(COLUMNS)};
 
@@ -52,10 +52,11 @@
   localparam logic [1:0] CMD_READ  = 2'd2;
 
   // Registers
-  logic [2:0]  ctrl_q;
+  logic [3:0]  ctrl_q;
   logic        frame_err_q;
   logic        cancel_q;
   logic        slip_q;
+  logic        wm_done_q;
   logic [7:0]  wm_addr_q;
   logic [31:0] wdata_lo_q;
   logic [31:0] wdata_hi_q;
@@ -82,6 +83,7 @@
   logic        cmd_accept;
   logic        busy;
   logic        cancel;
+  logic        wm_done;
   logic        frame_event;
   logic        slip_event;
   logic [15:0] tile_count;
@@ -113,10 +115,10 @@
         read_value = HWCFG_VALUE;
       end
       CTRL_OFFSET: begin
-        read_value = {29'd0, ctrl_q};
+        read_value = {28'd0, ctrl_q};
       end
       STATUS_OFFSET: begin
-        read_value = {22'd0, core_reset_pclk, busy, 5'd0, slip_q, cancel_q, frame_err_q};
+        read_value = {22'd0, core_reset_pclk, busy, 4'd0, wm_done_q, slip_q, cancel_q, frame_err_q};
       end
       TILE_COUNT_OFFSET: begin
         read_only  = 1'b1;
@@ -210,7 +212,7 @@
       wm_addr_q <= '0;
     end else begin
       if (write_enable & ctrl_write_q) begin
-        ctrl_q <= pwdata[2:0];
+        ctrl_q <= pwdata[3:0];
       end
       if (write_enable & addr_write_q) begin
         wm_addr_q <= pwdata[7:0];
@@ -255,10 +257,12 @@
       frame_err_q <= 1'b0;
       cancel_q    <= 1'b0;
       slip_q      <= 1'b0;
+      wm_done_q   <= 1'b0;
     end else begin
       frame_err_q <= frame_event | (frame_err_q & ~(write_enable & status_write_q & pwdata[0]));
       cancel_q    <= cancel | (cancel_q & ~(write_enable & status_write_q & pwdata[1]));
       slip_q      <= slip_event | (slip_q & ~(write_enable & status_write_q & pwdata[2]));
+      wm_done_q   <= wm_done | (wm_done_q & ~(write_enable & status_write_q & pwdata[3]));
     end
   end
 
@@ -267,7 +271,7 @@
     if (apb_reset) begin
       irq_q <= 1'b0;
     end else begin
-      irq_q <= |({slip_q, cancel_q, frame_err_q} & ctrl_q);
+      irq_q <= |({wm_done_q, slip_q, cancel_q, frame_err_q} & ctrl_q);
     end
   end
 
@@ -293,6 +297,7 @@
     .accept_wdata    ({wdata_hi_q, wdata_lo_q}),
     .busy            (busy),
     .cancel          (cancel),
+    .done            (wm_done),
     .read_word       (read_word),
     .clk             (clk),
     .core_reset      (core_reset),
--- a/rtl/kpn_cdc_command.sv
+++ b/rtl/kpn_cdc_command.sv
@@ -12,6 +12,7 @@
   input  logic [63:0] accept_wdata,
   output logic        busy,
   output logic        cancel,
+  output logic        done,
   output logic [63:0] read_word,
   input  logic        clk,
   input  logic        core_reset,
@@ -116,6 +117,9 @@
 
   assign busy      = busy_q;
   assign cancel    = core_reset_pclk & ~apb_reset & busy_q;
+  // busy falls at this edge: the command completed or the core reset
+  // cancelled it. The APB reset drops a command without a completion.
+  assign done      = complete | cancel;
   assign read_word = read_word_q;
 
   // ==========================================================================
