# Scratch session of ECO 2: every net but the changed ones is held as a special
# net, its wires and vias turned into special wiring, so that the router routes
# the changed nets alone and moves nothing else. The router would otherwise
# move neighbours and clock trunks to make way. Only the changed nets' wiring
# leaves this session (eco/eco2/splice.py).
source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set out $::env(ECO2_LAYOUT_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $out/patched.def
set block [ord::get_db_block]

set changed [dict create]
set handle [open $out/changed_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        error "no changed net $name"
    }
    dict set changed $name 1
}
close $handle

# held nets
set held 0
set held_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set walk [odb::dbWirePathItr]
        $walk begin $wire
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
                incr held_shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco2 route: $held nets held as special wiring, $held_shapes shapes; [dict size $changed] nets to route"

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $out/route_congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -skip_antennas
write_def $out/scratch.def

# The router's last check also counts the held special wiring, whose boxes it
# judges one by one (minimum area, corners). Only markers on a changed net count
# here; the assembled layout is checked whole afterwards.
set handle [open $out/route_drc.rpt]
set report [read $handle]
close $handle
set markers 0
foreach marker [lrange [regexp -all -inline -indices {violation type:} $report] 0 end] {
    set start [lindex $marker 0]
    set next [string first "violation type:" $report [expr {$start + 1}]]
    set text [string range $report $start [expr {$next < 0 ? "end" : $next - 1}]]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {[dict exists $changed $name]} {
            incr markers
            break
        }
    }
}
puts "eco2 route: $markers markers on changed nets"
if {$markers} {
    error "$markers routing markers on changed nets, see $out/route_drc.rpt"
}
