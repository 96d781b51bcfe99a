// ============================================================================
// kpn_read_probe.sv : read counts of the 256x128 macro models
// ============================================================================
package kpn_read_probe;

  localparam int PORTS = 8;

  int ports            = 0;
  int open_reads[PORTS] = '{default: 0};
  int open_order[PORTS] = '{default: 0};
  int opened           = 0;
  int dropped          = 0;
  int closed_reads[$];

  // Model registration
  function automatic int attach();
    int port;
    port = ports;
    if (ports < PORTS) ports++;
    return port;
  endfunction

  function automatic void close(input int port);
    closed_reads.push_back(open_reads[port]);
    open_reads[port] = 0;
  endfunction

  // One enabled cycle of a macro. A write ends the reads of the tile that the
  // buffer held before, so the count is closed there.
  function automatic void access(input int port, input bit write);
    if (port < 0 || port >= PORTS) return;
    if (write) begin
      if (open_reads[port] > 0) close(port);
    end else begin
      if (open_reads[port] == 0) begin
        open_order[port] = opened;
        opened++;
      end
      open_reads[port]++;
    end
  endfunction

  // Start of counting after power-up
  function automatic void clear();
    for (int p = 0; p < PORTS; p++) open_reads[p] = 0;
    closed_reads.delete();
    opened  = 0;
    dropped = 0;
  endfunction

  // Core reset. Tiles that left the block before it are complete and closed;
  // later ones were cut short and are only counted as dropped.
  function automatic void restart(input int tiles_out);
    for (int p = 0; p < PORTS; p++) begin
      if (open_reads[p] > 0) begin
        if (open_order[p] < tiles_out) begin
          close(p);
        end else begin
          open_reads[p] = 0;
          dropped++;
        end
      end
    end
    opened = 0;
  endfunction

  // End of a run
  function automatic void flush();
    for (int p = 0; p < PORTS; p++) begin
      if (open_reads[p] > 0) close(p);
    end
  endfunction

endpackage
