# ==============================================================================
# picture.tcl : layout picture of a stage's DEF for the run records
# ==============================================================================
# Run as: openroad -exit flow/picture.tcl (DEF, PICTURE and PLATFORM_DIR set)

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Supply straps hidden, so that macros, cells and routing show
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
