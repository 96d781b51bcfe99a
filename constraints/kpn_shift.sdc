# ==============================================================================
# kpn_shift.sdc : scan shift and capture constraints of kpn_top
# ==============================================================================
# Units are ps and fF (ASAP7 libraries).

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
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
# Test mode takes both resets from their pins. scan_en stays timed, so that
# shift and capture cycles are both checked and the clock gates keep their
# enables.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: streams, core reset and chains 0 to 6
# ------------------------------------------------------------------------------
set outside [at_mean_arrival clk]

set core_in  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$outside -max 5000 $core_in
set_input_delay  {*}$outside -min 0    $core_in
set_output_delay {*}$outside -max 5000 $core_out
set_output_delay {*}$outside -min 0    $core_out

# ------------------------------------------------------------------------------
# pclk: APB, APB reset and chain 7
# ------------------------------------------------------------------------------
set outside [at_mean_arrival pclk]

set apb_in  [get_ports {psel penable pwrite paddr[*] pwdata[*] presetn scan_in[7]}]
set apb_out [get_ports {prdata[*] pready pslverr irq scan_out[7]}]

set_input_delay  {*}$outside -max 5000 $apb_in
set_input_delay  {*}$outside -min 0    $apb_in
set_output_delay {*}$outside -max 5000 $apb_out
set_output_delay {*}$outside -min 0    $apb_out

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
# scan_en reaches the registers and clock gates of both domains, so it has a
# budget against each clock.
set_input_delay {*}[at_mean_arrival clk]  -max 5000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk]  -min 0    [get_ports scan_en]
set_input_delay {*}[at_mean_arrival pclk] -max 5000 [get_ports scan_en] -add_delay
set_input_delay {*}[at_mean_arrival pclk] -min 0    [get_ports scan_en] -add_delay

# ------------------------------------------------------------------------------
# Reset pins to outputs
# ------------------------------------------------------------------------------
# In test mode the reset pins reach the handshake and APB outputs through the
# synchronizer bypass, a port-to-port path with no register. The tester holds
# the resets steady through each pattern and strobes the outputs a cycle
# later, so these paths are not timed.
set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]

# ------------------------------------------------------------------------------
# clk and pclk crossings
# ------------------------------------------------------------------------------
# The capture cycle still crosses between the domains through synchronizers,
# so hold does not apply there and the path is bounded to one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
