# ==============================================================================
# tb.patch : bench of the weight-command completion event
# ==============================================================================
--- a/tb/kpn_tb.sv
+++ b/tb/kpn_tb.sv
@@ -32,15 +32,18 @@
   localparam logic [11:0] REG_WM_RDATA_LO = 12'h030;
   localparam logic [11:0] REG_WM_RDATA_HI = 12'h034;
 
-  localparam logic [31:0] ID_VALUE   = 32'h4B50_4E02;
-  localparam int          FRAME_ERR  = 0;
-  localparam int          WM_CANCEL  = 1;
-  localparam int          START_SLIP = 2;
-  localparam int          WM_BUSY    = 8;
-  localparam int          CORE_RESET = 9;
-  localparam logic [31:0] CMD_WRITE  = 32'd1;
-  localparam logic [31:0] CMD_READ   = 32'd2;
-  localparam logic [31:0] CTRL_SLIP  = 32'h4;
+  localparam logic [31:0] ID_VALUE    = 32'h4B50_4E03;
+  localparam logic [31:0] HWCFG_VALUE = 32'h0000_0585;
+  localparam int          FRAME_ERR   = 0;
+  localparam int          WM_CANCEL   = 1;
+  localparam int          START_SLIP  = 2;
+  localparam int          WM_DONE     = 3;
+  localparam int          WM_BUSY     = 8;
+  localparam int          CORE_RESET  = 9;
+  localparam logic [31:0] CMD_WRITE   = 32'd1;
+  localparam logic [31:0] CMD_READ    = 32'd2;
+  localparam logic [31:0] CTRL_SLIP   = 32'h4;
+  localparam logic [31:0] CTRL_WM     = 32'h8;
 
   localparam real PCLK_PERIOD = 10.0;
   localparam real PCLK_FIRST  = 3.3;
@@ -500,11 +503,13 @@
     apb_fall_edges = 0;
     apb_reported   = 1'b0;
     slip_apb_reset();
+    done_apb_reset();
   end
 
   always @(posedge presetn) begin
     apb_rise_edges = 0;
     preset_rise_time = $realtime;
+    done_apb_release();
   end
 
   initial forever begin
@@ -546,6 +551,235 @@
   end
 
   // ==========================================================================
+  // WM_DONE model
+  // ==========================================================================
+  // pclk edges are numbered from the first. A STATUS read that completes at edge c shows the
+  // register as it was after edge c - 2, and irq just before edge k follows STATUS and CTRL as they
+  // were after edge k - 2, so both give WM_DONE at a known edge. While a command is pending from a
+  // clear WM_DONE (done_exact), every read must show WM_DONE as the inverse of WM_BUSY, and irq with
+  // WM_IRQ_EN alone must rise inside the window between the last read of WM_BUSY high and the first
+  // of it low. Reads on either parity of edges then fix the set edge to the edge of the fall.
+  bit         done_expect     = 1'b0;
+  bit         done_known      = 1'b1;
+  longint     done_edge       = 0;
+  bit         done_pending    = 1'b0;
+  bit         done_exact      = 1'b0;
+  longint     done_from       = 0;
+  longint     busy_high_edge  = 0;
+  bit         clear_open      = 1'b0;
+  bit         cancel_watch    = 1'b0;
+  logic [3:0] ctrl_enables    = 4'h0;
+  bit         ctrl_done       = 1'b0;
+  real        ctrl_write_time = 0.0;
+  longint     trace_edges  [$];
+  logic       trace_values [$];
+  bit         window_ready    = 1'b0;
+  longint     window_low      = 0;
+  longint     window_high     = 0;
+  int         done_reads      = 0;
+  int         done_irq_checks = 0;
+  int         done_windows    = 0;
+
+  function automatic longint pclk_edge_now();
+    return longint'($rtoi(($realtime - PCLK_FIRST) / PCLK_PERIOD + 0.5));
+  endfunction
+
+  task automatic done_forget_trace();
+    trace_edges.delete();
+    trace_values.delete();
+  endtask
+
+  task automatic done_learn(input bit value, input longint from_edge);
+    done_known  = 1'b1;
+    done_expect = value;
+    done_edge   = from_edge;
+    done_exact  = 1'b0;
+    done_forget_trace();
+  endtask
+
+  task automatic done_apb_reset();
+    done_known   = 1'b0;
+    done_pending = 1'b0;
+    done_exact   = 1'b0;
+    clear_open   = 1'b0;
+    window_ready = 1'b0;
+    ctrl_enables = 4'h0;
+    ctrl_done    = 1'b0;
+    done_forget_trace();
+  endtask
+
+  // presetn clears WM_DONE and drops a pending command without setting it.
+  task automatic done_apb_release();
+    done_known  = 1'b1;
+    done_expect = 1'b0;
+    done_edge   = 0;
+  endtask
+
+  // irq samples of the window, in edge order
+  task automatic done_window_check();
+    bit high_seen;
+    high_seen = 1'b0;
+    foreach (trace_edges[i]) begin
+      done_irq_checks++;
+      if (trace_edges[i] <= window_low && trace_values[i] !== 1'b0) begin
+        fail($sformatf("irq shows WM_DONE set after edge %0d, with WM_BUSY still high there",
+                       trace_edges[i]));
+      end
+      if (trace_edges[i] >= window_high && trace_values[i] !== 1'b1) begin
+        fail($sformatf("irq shows WM_DONE clear after edge %0d, with WM_BUSY fallen by then",
+                       trace_edges[i]));
+      end
+      if (high_seen && trace_values[i] !== 1'b1) fail("irq fell again after WM_DONE was set");
+      if (trace_values[i] === 1'b1) high_seen = 1'b1;
+    end
+    done_forget_trace();
+    window_ready = 1'b0;
+  endtask
+
+  // WM_CMD is refused while WM_BUSY is high, so a command accepted at edge accepted found the
+  // previous one fallen by edge accepted - 1.
+  task automatic done_accept(input longint accepted);
+    if (window_ready) done_window_check();
+    if (done_pending && clear_open) begin
+      done_known = 1'b0;
+    end else if (done_pending && done_exact) begin
+      window_low   = busy_high_edge;
+      window_high  = accepted - 1;
+      done_windows++;
+      done_window_check();
+      done_learn(1'b1, accepted - 1);
+    end
+    done_pending   = 1'b1;
+    busy_high_edge = accepted;
+    clear_open     = 1'b0;
+    done_forget_trace();
+    done_exact = done_known && !done_expect;
+    done_from  = accepted;
+  endtask
+
+  // A write of 1 that meets a pending command leaves WM_DONE set if WM_BUSY falls at its edge, so
+  // the next read decides.
+  task automatic done_clear(input longint cleared);
+    if (!done_pending) begin
+      done_learn(1'b0, cleared);
+    end else begin
+      clear_open = 1'b1;
+      done_known = done_known && done_exact;
+      done_forget_trace();
+    end
+  endtask
+
+  task automatic done_read(input longint shown, input logic [31:0] data);
+    bit busy;
+    bit done;
+    busy = data[WM_BUSY];
+    done = data[WM_DONE];
+    if (cancel_watch && data[WM_CANCEL] !== done) begin
+      fail($sformatf("STATUS %h: WM_CANCEL and WM_DONE differ after a cancel", data));
+    end
+
+    // Command still pending
+    if (done_pending && busy) begin
+      busy_high_edge = shown;
+      if (clear_open) begin
+        clear_open = 1'b0;
+        if (!done_exact) begin
+          done_learn(1'b0, shown);
+          done_exact = 1'b1;
+          done_from  = shown;
+        end
+      end
+      if (done_exact) begin
+        done_reads++;
+        if (done !== 1'b0) fail($sformatf("STATUS %h: WM_DONE set while WM_BUSY is high", data));
+      end else if (done_known) begin
+        done_reads++;
+        if (done !== done_expect) begin
+          fail($sformatf("STATUS %h: WM_DONE reads %b, expected %b", data, done, done_expect));
+        end
+      end else begin
+        done_learn(done, shown);
+        done_exact = !done;
+        done_from  = shown;
+      end
+      return;
+    end
+
+    // WM_BUSY fell after busy_high_edge, at this edge or before
+    if (done_pending) begin
+      done_pending = 1'b0;
+      if (clear_open) begin
+        clear_open = 1'b0;
+        done_learn(done, shown);
+        return;
+      end
+      if (done_exact) begin
+        done_reads++;
+        if (done !== 1'b1) fail($sformatf("STATUS %h: WM_BUSY fell without setting WM_DONE", data));
+        window_low   = busy_high_edge;
+        window_high  = shown;
+        window_ready = 1'b1;
+        done_windows++;
+        done_known  = 1'b1;
+        done_expect = 1'b1;
+        done_edge   = shown;
+        done_exact  = 1'b0;
+        return;
+      end
+    end
+
+    if (busy) fail($sformatf("STATUS %h: WM_BUSY high with no command accepted", data));
+    if (done_known) begin
+      done_reads++;
+      if (done !== done_expect) fail($sformatf("STATUS %h: WM_DONE reads %b, expected %b", data, done, done_expect));
+    end else begin
+      done_learn(done, shown);
+    end
+  endtask
+
+  // Register accesses, seen at their completing edge
+  task automatic done_observe(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                              input logic [31:0] rdata, input bit err);
+    longint completed;
+    if (err || !presetn) return;
+    completed = pclk_edge_now();
+    if (write && addr == REG_CTRL) begin
+      ctrl_enables    = wdata[3:0];
+      ctrl_done       = wdata[WM_DONE];
+      ctrl_write_time = $realtime;
+    end
+    if (write && addr == REG_WM_CMD) done_accept(completed);
+    if (write && addr == REG_STATUS && wdata[WM_DONE]) done_clear(completed);
+    if (!write && addr == REG_STATUS) done_read(completed - 2, rdata);
+  endtask
+
+  // irq at every pclk edge with no enable, or with WM_IRQ_EN alone
+  initial forever begin
+    longint shown;
+    @(posedge pclk);
+    if (presetn && apb_reset_seen && !apb_blocked && two_edges_after(ctrl_write_time)) begin
+      shown = pclk_edge_now() - 2;
+      if (ctrl_enables == 4'h0) begin
+        done_irq_checks++;
+        if (irq !== 1'b0) fail("irq is high with every enable clear");
+      end else if (ctrl_enables == 4'h8) begin
+        if (done_pending && done_exact && !clear_open) begin
+          if (shown >= done_from) begin
+            trace_edges.push_back(shown);
+            trace_values.push_back(irq);
+          end
+        end else if (done_known && !(done_pending && clear_open) && shown >= done_edge) begin
+          done_irq_checks++;
+          if (irq !== done_expect) begin
+            fail($sformatf("irq is %b with WM_IRQ_EN alone, WM_DONE should be %b", irq, done_expect));
+          end
+        end
+      end
+      if (window_ready && shown >= window_high) done_window_check();
+    end
+  end
+
+  // ==========================================================================
   // START_SLIP model
   // ==========================================================================
   // slip_expect is the settled value of STATUS.START_SLIP while slip_known is set. Before
@@ -657,7 +891,7 @@
   // irq is checked on every pclk edge while SLIP_IRQ_EN is the only enable.
   initial forever begin
     @(posedge pclk);
-    if (presetn && apb_reset_seen && !apb_blocked && ctrl_model == 3'b100 && slip_known &&
+    if (presetn && apb_reset_seen && !apb_blocked && ctrl_model == 3'b100 && !ctrl_done && slip_known &&
         two_edges_after(slip_settle) && two_edges_after(ctrl_time)) begin
       slip_irq_checks++;
       if (irq !== slip_expect) fail($sformatf("irq is %b with SLIP_IRQ_EN alone, START_SLIP should be %b", irq,
@@ -911,6 +1145,7 @@
 
   always @(apb_completed) begin
     slip_observe(observed_write, observed_addr, observed_wdata, observed_rdata, observed_err);
+    done_observe(observed_write, observed_addr, observed_wdata, observed_rdata, observed_err);
   end
 
   task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
@@ -960,11 +1195,15 @@
     end
   endtask
 
-  // START_SLIP depends on the traffic, so the model checks it on every STATUS read instead.
+  // START_SLIP and WM_DONE depend on the traffic, so their models check them on every STATUS read
+  // instead.
   task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
     logic [31:0] data;
-    if (addr == REG_STATUS) mask[START_SLIP] = 1'b0;
+    if (addr == REG_STATUS) begin
+      mask[START_SLIP] = 1'b0;
+      mask[WM_DONE]    = 1'b0;
+    end
     reg_read(addr, data);
     if ((data & mask) !== (expected & mask)) begin
       fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, expected, mask));
@@ -1107,6 +1346,7 @@
     if (rows != 8) fail($sformatf("ROWS is %0d, expected 8", rows));
     if (beat_period != (25 + columns - 1) / columns) fail("BEAT_PERIOD is not ceil(25/COLUMNS)");
     if (data[31:13] != '0) fail("HWCFG bits 31:13 are not zero");
+    if (data !== HWCFG_VALUE) fail($sformatf("HWCFG reads %h, %h before this level", data, HWCFG_VALUE));
     tile_period = 20 * 1024 / columns;
   endtask
 
@@ -1685,7 +1925,7 @@
 
     // Field widths
     reg_write(REG_CTRL, 32'hFFFF_FFFF);
-    reg_check(REG_CTRL, 32'h7);
+    reg_check(REG_CTRL, 32'hF);
     check_irq(1'b0, "CTRL set with STATUS clear");
     reg_write(REG_CTRL, 32'h0);
     reg_write(REG_WM_ADDR, 32'hFFFF_FFFF);
@@ -1913,6 +2153,364 @@
   endtask
 
   // ==========================================================================
+  // Run: weights, completion event
+  // ==========================================================================
+  localparam int DONE_TRACE = 20;
+  localparam int DONE_WORD  = 7 * GAIN_WORDS + 24;
+
+  // Entry k holds irq just before the k-th pclk edge from now, counting from 0.
+  task automatic done_trace(output logic [DONE_TRACE-1:0] trace);
+    for (int k = 0; k < DONE_TRACE; k++) begin
+      @(posedge pclk);
+      trace[k] = irq;
+    end
+  endtask
+
+  task automatic status_read(output logic [31:0] data, input bit start_now = 1'b0);
+    bit err;
+    apb_transfer(1'b0, REG_STATUS, 32'h0, data, err, start_now);
+    if (err) fail("STATUS read ended with pslverr");
+  endtask
+
+  task automatic done_expect_bits(input logic [31:0] data, input bit done, input bit cancel, input string what);
+    if (data[WM_DONE] !== done || data[WM_CANCEL] !== cancel) begin
+      fail($sformatf("%s: STATUS %h, expected WM_DONE %b and WM_CANCEL %b", what, data, done, cancel));
+    end
+  endtask
+
+  task automatic done_status(input bit done, input bit cancel, input string what);
+    logic [31:0] data;
+    status_read(data);
+    done_expect_bits(data, done, cancel, what);
+  endtask
+
+  task automatic done_word_setup(input int word, input logic [63:0] data);
+    reg_write(REG_WM_ADDR, word);
+    reg_write(REG_WM_WDATA_LO, data[31:0]);
+    reg_write(REG_WM_WDATA_HI, data[63:32]);
+  endtask
+
+  // A write of 1 to WM_DONE that completes at the given pclk edge from now, the first being 1. The
+  // earliest is edge 2.
+  task automatic done_clear_at(input int edges);
+    logic [31:0] rdata;
+    bit          err;
+    if (edges > 2) begin
+      repeat (edges - 2) @(posedge pclk);
+      #(APB_SKEW);
+    end
+    apb_transfer(1'b1, REG_STATUS, 32'h1 << WM_DONE, rdata, err, 1'b1);
+    if (err) fail("write of 1 to WM_DONE ended with pslverr");
+  endtask
+
+  // One command from a clear WM_DONE, with WM_IRQ_EN alone. The STATUS reads poll WM_DONE from
+  // parity edges later, so that two commands see both parities. Returns the set edge, counted from
+  // the command's edge, as irq shows it.
+  task automatic done_command(input logic [31:0] command, input int parity, output int latency);
+    logic [DONE_TRACE-1:0] trace;
+    logic [31:0]           data;
+    longint                accepted;
+    int                    windows;
+    int                    reads;
+    windows = done_windows;
+    reg_write(REG_WM_CMD, command);
+    accepted = pclk_edge_now();
+    reads    = 0;
+    fork
+      done_trace(trace);
+      begin
+        if (parity > 0) begin
+          repeat (parity) @(posedge pclk);
+          #(APB_SKEW);
+        end
+        do begin
+          status_read(data, 1'b1);
+          reads++;
+        end while (!data[WM_DONE] && reads < 10);
+      end
+    join
+    latency = -1;
+    for (int k = DONE_TRACE - 1; k >= 0; k--) if (trace[k] === 1'b1) latency = k - 1;
+    $display("command %0d, reads from parity %0d: irq %b (edge 0 first), %0d reads, WM_BUSY fell in (%0d, %0d]",
+             command, parity, {<<{trace}}, reads, window_low - accepted, window_high - accepted);
+    if (!data[WM_DONE]) fail($sformatf("WM_DONE never seen after command %0d", command));
+    if (done_windows != windows + 1) begin
+      fail($sformatf("command %0d: no read saw WM_BUSY high before the fall", command));
+    end
+    if (latency < 0 || trace[DONE_TRACE-1] !== 1'b1) begin
+      fail($sformatf("command %0d: irq never rose with WM_IRQ_EN alone", command));
+    end else if (accepted + latency <= window_low || accepted + latency > window_high) begin
+      fail($sformatf("command %0d: WM_DONE set at edge %0d, WM_BUSY fell after edge %0d and by edge %0d",
+                     command, latency, window_low - accepted, window_high - accepted));
+    end
+  endtask
+
+  // A write of 1 that completes offset edges from the set edge of a write command. From a clear
+  // WM_DONE, a write before the set or on it leaves the bit set, one after it leaves one edge of
+  // irq. From a set WM_DONE, a write before the set shows as a dip, one on it leaves irq high.
+  task automatic done_race(input int latency, input int offset, input bit from_set);
+    logic [DONE_TRACE-1:0] trace;
+    logic [DONE_TRACE-1:0] expected;
+    logic [31:0]           data;
+    string                 prior;
+    if (from_set) begin
+      reg_write(REG_WM_CMD, CMD_WRITE);
+      poll_status(WM_DONE, 1'b1, 10, "write command never set WM_DONE");
+      wait_pclks(2);
+    end else begin
+      reg_write(REG_STATUS, 32'h1 << WM_DONE);
+    end
+    reg_write(REG_WM_CMD, CMD_WRITE);
+    fork
+      done_trace(trace);
+      done_clear_at(latency + offset);
+    join
+    // Entry k shows WM_DONE after edge k - 1 from the command.
+    for (int k = 0; k < DONE_TRACE; k++) begin
+      if (offset > 0) expected[k] = (from_set || k - 1 >= latency) && k - 1 < latency + offset;
+      else expected[k] = k - 1 >= latency || (from_set && k - 1 < latency + offset);
+    end
+    prior = from_set ? "set" : "clear";
+    $display("write of 1 at %0d edges from the set, WM_DONE %0s before: irq %b (edge 0 first)", offset, prior,
+             {<<{trace}});
+    if (trace !== expected) begin
+      fail($sformatf("write of 1 at %0d edges from the set, WM_DONE %0s before: irq %b, expected %b", offset,
+                     prior, {<<{trace}}, {<<{expected}}));
+    end
+    status_read(data);
+    if (data[WM_DONE] !== (offset <= 0)) begin
+      fail($sformatf("write of 1 at %0d edges from the set: WM_DONE reads %b", offset, data[WM_DONE]));
+    end
+  endtask
+
+  // A write command held by the output, over which the caller applies its resets
+  task automatic done_pending_write(input int tile, input int word, input logic [63:0] data);
+    plan_tile(CASE_RANDOM, tile);
+    stall_output();
+    reg_write(REG_STATUS, (32'h1 << WM_DONE) | (32'h1 << WM_CANCEL));
+    done_word_setup(word, data);
+    reg_write(REG_WM_CMD, CMD_WRITE);
+    wait_pclks(10);
+    reg_check(REG_STATUS, 32'h100);
+  endtask
+
+  // Reads from parity edges after the core reset falls, until WM_BUSY is low
+  task automatic done_cancel(input int parity, input int tile, input int word);
+    logic [31:0] data;
+    logic [63:0] old;
+    int          reads;
+    real         fall_time;
+    old = wm_shadow[word];
+    done_pending_write(tile, word, ~old);
+    cancel_watch = 1'b1;
+    reads        = 0;
+    fork
+      begin
+        align_clk();
+        fall_time = $realtime;
+        rst_n     = 1'b0;
+      end
+      begin
+        if (parity > 0) begin
+          repeat (parity) @(posedge pclk);
+          #(APB_SKEW);
+        end
+        do begin
+          status_read(data, 1'b1);
+          reads++;
+        end while (data[WM_BUSY] && reads < 20);
+      end
+    join
+    done_expect_bits(data, 1'b1, 1'b1, "command cancelled by the core reset");
+    if ($realtime < fall_time + core_reset_min()) #(fall_time + core_reset_min() - $realtime);
+    rst_n = 1'b1;
+    cancel_watch = 1'b0;
+    release_output();
+    poll_status(CORE_RESET, 1'b0, 10, "core reset still seen from pclk");
+    done_status(1'b1, 1'b1, "after the release of the core reset");
+    wm_check(word, old);
+  endtask
+
+  // Order 0: rst_n, then presetn once the cancel is seen. 1: presetn one pclk cycle after rst_n, so
+  // that the APB reset takes effect one edge after the cancel. 2: presetn, then rst_n. 3: both together.
+  task automatic done_both_resets(input int order, input int tile, input int word);
+    logic [31:0] data;
+    logic [63:0] fresh;
+    logic [63:0] kept;
+    real         core_fall;
+    fresh = ~wm_shadow[word];
+    done_pending_write(tile, word, fresh);
+    @(posedge pclk);
+    #(2.35);
+    case (order)
+      0: begin
+        core_fall = $realtime;
+        rst_n     = 1'b0;
+        poll_status(WM_BUSY, 1'b0, 10, "command not cancelled by the core reset");
+        done_status(1'b1, 1'b1, "cancel before presetn");
+        presetn = 1'b0;
+      end
+      1: begin
+        core_fall = $realtime;
+        rst_n     = 1'b0;
+        #(PCLK_PERIOD - 1.0);
+        presetn = 1'b0;
+      end
+      2: begin
+        presetn = 1'b0;
+        #(13.3);
+        core_fall = $realtime;
+        rst_n     = 1'b0;
+      end
+      default: begin
+        core_fall = $realtime;
+        rst_n     = 1'b0;
+        presetn   = 1'b0;
+      end
+    endcase
+    #(PRESET_MIN);
+    presetn = 1'b1;
+    release_read(data);
+    done_expect_bits(data, 1'b0, 1'b0, $sformatf("first read after both resets, order %0d", order));
+    if (data[WM_BUSY] !== 1'b0) fail($sformatf("WM_BUSY high after both resets, order %0d", order));
+    if ($realtime < core_fall + core_reset_min()) #(core_fall + core_reset_min() - $realtime);
+    rst_n = 1'b1;
+    release_output();
+    poll_status(CORE_RESET, 1'b0, 10, "core reset still seen from pclk");
+    wait_pclks(20);
+    done_status(1'b0, 1'b0, $sformatf("both resets, order %0d", order));
+    wm_read(word, kept);
+    if (kept !== wm_shadow[word] && kept !== fresh) fail($sformatf("word %0d became %h after both resets", word, kept));
+    wm_shadow[word] = kept;
+    done_status(1'b1, 1'b0, "read command after both resets");
+  endtask
+
+  task automatic run_done();
+    logic [63:0] word_data;
+    logic [63:0] fresh;
+    int          latency [4];
+    int          tiles;
+    load_weights(CASE_RANDOM);
+    wm_load(gains_of(CASE_RANDOM, 0, 3));
+    for (int w = DONE_WORD; w < DONE_WORD + 8; w++) wm_write(w, {32'hD0E0_0000 + w, ~(32'h5A00_0000 + w)});
+    wm_wait_idle();
+
+    // Identification
+    reg_check(REG_ID, ID_VALUE);
+    reg_check(REG_HWCFG, HWCFG_VALUE);
+
+    // WM_IRQ_EN read back
+    reg_write(REG_CTRL, CTRL_WM);
+    reg_check(REG_CTRL, CTRL_WM);
+    reg_write(REG_CTRL, 32'hFFFF_FFF7);
+    reg_check(REG_CTRL, 32'h7);
+    reg_write(REG_CTRL, 32'h0);
+    reg_check(REG_CTRL, 32'h0);
+
+    // Write and read commands completing
+    reg_write(REG_STATUS, 32'hF);
+    reg_write(REG_CTRL, CTRL_WM);
+    for (int parity = 0; parity < 2; parity++) begin
+      word_data = {32'hC0DE_0000 + parity, 32'h1234_5678 ^ parity};
+      done_word_setup(DONE_WORD + parity, word_data);
+      reg_write(REG_STATUS, 32'h1 << WM_DONE);
+      done_command(CMD_WRITE, parity, latency[parity]);
+      wm_shadow[DONE_WORD + parity] = word_data;
+    end
+    for (int parity = 0; parity < 2; parity++) begin
+      reg_write(REG_WM_ADDR, DONE_WORD + parity);
+      reg_write(REG_STATUS, 32'h1 << WM_DONE);
+      done_command(CMD_READ, parity, latency[2 + parity]);
+      reg_check(REG_WM_RDATA_LO, wm_shadow[DONE_WORD + parity][31:0]);
+      reg_check(REG_WM_RDATA_HI, wm_shadow[DONE_WORD + parity][63:32]);
+    end
+    $display("WM_DONE set %0d, %0d edges after write commands and %0d, %0d after read commands",
+             latency[0], latency[1], latency[2], latency[3]);
+
+    // Read command awaited on irq
+    reg_write(REG_WM_ADDR, DONE_WORD + 2);
+    reg_write(REG_STATUS, 32'h1 << WM_DONE);
+    reg_write(REG_WM_CMD, CMD_READ);
+    for (int n = 0; n < 40 && irq !== 1'b1; n++) @(posedge pclk);
+    if (irq !== 1'b1) fail("irq never rose for a read command with WM_IRQ_EN");
+    reg_check(REG_WM_RDATA_LO, wm_shadow[DONE_WORD + 2][31:0]);
+    reg_check(REG_WM_RDATA_HI, wm_shadow[DONE_WORD + 2][63:32]);
+
+    // Write of 1 around the set edge
+    done_word_setup(DONE_WORD + 1, wm_shadow[DONE_WORD + 1]);
+    if (latency[0] != latency[1] || latency[0] < 3) begin
+      fail($sformatf("write commands set WM_DONE after %0d and %0d edges, no fixed edge to aim at",
+                     latency[0], latency[1]));
+    end else begin
+      for (int offset = -1; offset <= 1; offset++) done_race(latency[0], offset, 1'b0);
+      for (int offset = -1; offset <= 1; offset++) done_race(latency[0], offset, 1'b1);
+    end
+
+    // irq against WM_IRQ_EN, with WM_DONE set
+    reg_write(REG_WM_CMD, CMD_READ);
+    poll_status(WM_DONE, 1'b1, 10, "read command never set WM_DONE");
+    reg_write(REG_STATUS, 32'h7);
+    check_irq(1'b1, "WM_DONE with WM_IRQ_EN");
+    reg_write(REG_CTRL, 32'h0);
+    check_irq(1'b0, "WM_DONE with no enable");
+    reg_write(REG_CTRL, 32'h7);
+    reg_check(REG_CTRL, 32'h7);
+    check_irq(1'b0, "WM_DONE with every enable but WM_IRQ_EN");
+    reg_write(REG_CTRL, 32'hF);
+    reg_check(REG_CTRL, 32'hF);
+    check_irq(1'b1, "WM_DONE with every enable");
+    reg_write(REG_STATUS, 32'h1 << WM_DONE);
+    check_irq(1'b0, "WM_DONE cleared");
+    reg_write(REG_CTRL, CTRL_WM);
+
+    // Cancel by the core reset, and the core reset alone
+    tiles = 0;
+    for (int parity = 0; parity < 2; parity++) begin
+      done_cancel(parity, tiles % 3, DONE_WORD + 3 + parity);
+      tiles++;
+    end
+    reg_write(REG_STATUS, 32'h1 << WM_CANCEL);
+    align_clk();
+    core_pulse(core_reset_min());
+    poll_status(CORE_RESET, 1'b0, 10, "core reset still seen from pclk");
+    done_status(1'b1, 1'b0, "core reset with no command leaves WM_DONE set");
+    reg_write(REG_STATUS, 32'h1 << WM_DONE);
+    align_clk();
+    core_pulse(core_reset_min());
+    poll_status(CORE_RESET, 1'b0, 10, "core reset still seen from pclk");
+    done_status(1'b0, 1'b0, "core reset with no command leaves WM_DONE clear");
+
+    // Command dropped by presetn
+    fresh = ~wm_shadow[DONE_WORD + 5];
+    done_pending_write(tiles % 3, DONE_WORD + 5, fresh);
+    tiles++;
+    @(posedge pclk);
+    #(2.35);
+    preset_pulse(PRESET_MIN, REG_STATUS, 32'h0);
+    reg_write(REG_CTRL, CTRL_WM);
+    check_irq(1'b0, "command dropped by presetn");
+    wait_pclks(20);
+    done_status(1'b0, 1'b0, "command dropped by presetn");
+    release_output();
+    wait_out_tiles(out_tiles + 1);
+    wait_pclks(20);
+    done_status(1'b0, 1'b0, "command dropped by presetn, stall over");
+    wm_read(DONE_WORD + 5, word_data);
+    if (word_data !== wm_shadow[DONE_WORD + 5] && word_data !== fresh) begin
+      fail($sformatf("word %0d became %h after presetn", DONE_WORD + 5, word_data));
+    end
+    wm_shadow[DONE_WORD + 5] = word_data;
+
+    // Both resets over a pending command
+    for (int order = 0; order < 4; order++) begin
+      reg_write(REG_CTRL, CTRL_WM);
+      done_both_resets(order, tiles % 3, DONE_WORD + 6 + order % 2);
+      tiles++;
+    end
+    for (int w = DONE_WORD; w < DONE_WORD + 8; w++) wm_check(w, wm_shadow[w]);
+  endtask
+
+  // ==========================================================================
   // Run: framing
   // ==========================================================================
   task automatic frame_error_seen(input bit irq_expected, input string what);
@@ -2282,6 +2880,15 @@
   endtask
 
   // ==========================================================================
+  // WM_DONE at the end
+  // ==========================================================================
+  task automatic check_done();
+    $display("WM_DONE checked by %0d reads and %0d irq cycles; bracketed falls of WM_BUSY: %0d", done_reads,
+             done_irq_checks, done_windows);
+    if (done_reads == 0) fail("WM_DONE was never checked");
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
   // Each run is a process of its own, started by the main process, which keeps
@@ -2289,6 +2896,8 @@
   event test_start;
   bit   test_finished;
   int   test_seed;
+  event done_start;
+  bit   done_finished;
 
   initial begin : process_workload
     @(test_start);
@@ -2350,6 +2959,24 @@
     @(test_start);
     if (test_name == "weights") begin
       run_weights();
+      -> done_start;
+      wait (done_finished);
+      test_finished = 1'b1;
+    end
+  end
+
+  initial begin : process_done
+    @(done_start);
+    run_done();
+    done_finished = 1'b1;
+  end
+
+  // The completion event alone, for the mutants of this level
+  initial begin : process_wm_done
+    @(test_start);
+    if (test_name == "wm_done") begin
+      -> done_start;
+      wait (done_finished);
       test_finished = 1'b1;
     end
   end
@@ -2372,7 +2999,7 @@
 
   initial begin : process_framing
     @(test_start);
-    if (test_name != "workload" && test_name != "paced" && test_name != "backpressure" && test_name != "lazy_ready" && test_name != "core_reset" && test_name != "apb_reset" && test_name != "both_resets" && test_name != "weights" && test_name != "reciprocal" && test_name != "slip") begin
+    if (test_name != "workload" && test_name != "paced" && test_name != "backpressure" && test_name != "lazy_ready" && test_name != "core_reset" && test_name != "apb_reset" && test_name != "both_resets" && test_name != "weights" && test_name != "reciprocal" && test_name != "slip" && test_name != "wm_done") begin
       run_framing();
       test_finished = 1'b1;
     end
@@ -2400,6 +3027,7 @@
       "framing":      limit_us = 250.0;
       "reciprocal":   limit_us = 100.0;
       "slip":         limit_us = 300.0;
+      "wm_done":      limit_us = 150.0;
       default: begin
         fail($sformatf("unknown test '%s'", test_name));
         finish_run();
@@ -2429,6 +3057,7 @@
     $display("%0d tiles checked, %0d output beats, %0d clk cycles", out_tiles, out_beats_total, cycle);
     check_input_reads();
     check_slips();
+    check_done();
     finish_run();
   end
 
