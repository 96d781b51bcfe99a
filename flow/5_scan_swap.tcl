# ==============================================================================
# 5_scan_swap.tcl : flip-flops to their scan twins
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage 4_grid
setup_timing

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same threshold and name. Its pins are a
# superset, so the flop is made anew and rewired. The shift enable goes on at
# once; scan_in pins stay open until the chains are stitched after the first
# placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} continue
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
}

# Every other flip-flop kind is barred in synthesis, so any left is an error.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        error "no scan twin for [$inst getName] ($name)"
    }
}
global_connect
puts "Scan swap: $swapped flip-flops"

save_stage 5_scan_swap
