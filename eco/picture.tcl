set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells that the ECO added, over the routed layout without the upper mesh
set handle [open $::env(PICTURE_CELLS)]
set marked 0
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] ne "added"} continue
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} [lindex $line 1]]
    select -type Inst -name $pattern -highlight 0
    incr marked
}
close $handle
puts "picture: $marked cells marked"

set options {}
foreach layer {M1 M4 M5 M6 M7 M8 M9 V1 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1000 {*}$options -display_option {Misc/Instances/names false} $::env(PICTURE)
exit
