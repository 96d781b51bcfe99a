# ==============================================================================
# kpn_func.sdc : functional mode constraints of kpn_top
# ==============================================================================
# Units are ps and fF (ASAP7 libraries).

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The core clock period is the level's own. It is read from the clk entry of
# the design description that KPN_DESIGN names, and every bound below that is
# one clk period follows it. A missing or unreadable entry stops the read.
if {![info exists ::env(KPN_DESIGN)]} {
    error "kpn_func.sdc: KPN_DESIGN does not name the level's design description"
}
set design_channel [open $::env(KPN_DESIGN)]
set design_text    [read $design_channel]
close $design_channel
if {![regexp {"port":\s*"clk",\s*"period_ns":\s*([0-9]+(\.[0-9]+)?)} $design_text -> clk_period_ns]} {
    error "kpn_func.sdc: no clk period in $::env(KPN_DESIGN)"
}
set clk_period [expr {round($clk_period_ns * 1000)}]

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram_256x64}]

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
# Scan is off in functional operation: clock gates follow their enables and
# the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: input stream
# ------------------------------------------------------------------------------
set outside [at_mean_arrival clk]

set stream_in  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set stream_out [get_ports s_axis_tready]

set_input_delay  {*}$outside -max 400 $stream_in
set_input_delay  {*}$outside -min 0   $stream_in
set_output_delay {*}$outside -max 400 $stream_out
set_output_delay {*}$outside -min 0   $stream_out

# ------------------------------------------------------------------------------
# clk: output stream
# ------------------------------------------------------------------------------
set result_in  [get_ports m_axis_tready]
set result_out [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]

set_input_delay  {*}$outside -max 450 $result_in
set_input_delay  {*}$outside -min 0   $result_in
set_output_delay {*}$outside -max 450 $result_out
set_output_delay {*}$outside -min 0   $result_out

# ------------------------------------------------------------------------------
# clk: core reset
# ------------------------------------------------------------------------------
# rst_n is asynchronous and enters two-stage synchronizers, so it has no hold
# check and its way to the registers is bounded to one clk period from the
# pin. The bound ends at registers because the scan bypass of the
# synchronizers leaves a structural path to the stream handshake outputs,
# which scan_mode closes in this mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# pclk: APB
# ------------------------------------------------------------------------------
set outside [at_mean_arrival pclk]

set apb_in  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr irq}]

set_input_delay  {*}$outside -max 5000 $apb_in
set_input_delay  {*}$outside -min 0    $apb_in
set_output_delay {*}$outside -max 5000 $apb_out
set_output_delay {*}$outside -min 0    $apb_out

# ------------------------------------------------------------------------------
# pclk: APB reset
# ------------------------------------------------------------------------------
# presetn is asynchronous and enters two-stage synchronizers, so it has no
# hold check and its way to the registers is bounded to one clk period from
# the pin. The bound ends at registers because the scan bypass of the
# synchronizers leaves a structural path to pready, which scan_mode closes in
# this mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------------------
# The scan inputs carry no data in functional operation, where scan_en is
# low, so they have no budget of their own. Like the resets they are bounded
# to one clk period into the registers, with no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports {scan_in[*]}]

# ------------------------------------------------------------------------------
# clk and pclk crossings
# ------------------------------------------------------------------------------
# Every crossing ends in a two-stage synchronizer or is held data behind one,
# so hold does not apply and the path is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
