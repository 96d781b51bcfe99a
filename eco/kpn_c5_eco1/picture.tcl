# ==============================================================================
# picture.tcl : layout picture of the ECO level, spanning the die
# ==============================================================================
# Run as: openroad -exit eco/kpn_c5_eco1/picture.tcl (DEF, PICTURE and
# PLATFORM_DIR set). mark_cells.py then rings the ECO's new cells.

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# The picture spans the die exactly, so that the new cells' places can be
# marked on it afterwards.
set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area  [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
                [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
puts "picture area $area"

save_image -width 2400 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
