# ==============================================================================
# 4_grid.tcl : power grid from followpin rails to M9 block pins
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage 3_pins
setup_timing

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M8 and M9 carry supply only. M6 and M8 run the same way, so narrow M7
# straps under the M9 straps join them. A bare via stack from M6 to M8 left
# M7 pads wider than the layer's 640 nm limit and V6 cuts closer than 45 nm.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 21.6 -offset 6.128
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 21.6 -offset 5.6
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 21.6 -offset 5.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's cut spacing on V6 and V7 is wider than the default via arrays,
# and so is that of V8 against the M8 and M9 straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
# Their supply pins are M4 bars across the macro; the M5 straps of the core
# grid pass over them and take vias down.
define_pdn_grid -name memories -macro -cells $macros -halo [list $macro_halo_y $macro_halo_y $macro_halo_y $macro_halo_y] \
    -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_grid
