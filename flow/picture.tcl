set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The placed picture shows cells and macros under the M5 and M6 straps, and the
# routed one the signal layers, both without the upper mesh.
set hidden {M1 M2 M3 M4 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDDEN)]} {
    set hidden $::env(PICTURE_HIDDEN)
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1000 {*}$options -display_option {Misc/Instances/names false} $::env(PICTURE)
exit
