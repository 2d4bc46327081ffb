source flow/setup.tcl
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set width [expr {double([$die_box xMax]) / $dbu}]
set height [expr {double([$die_box yMax]) / $dbu}]

# the notch corner is the one polygon vertex inside the bounding box
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
        set notch_x $x
        set notch_y $y
    }
}

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Pins go pin_pitch apart along an edge, from the given point, each on a routing
# track and just inside the die. The notch edges are no edges of the bounding
# box, so every place is given exactly. The router takes the notch for a wide
# obstruction, so pins on its edges stand back from it by its spacing to wide
# metal on M4 and M5.
proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc place_row {names edge start} {
    set start [on_track $start 0.012 0.048]
    foreach name $names {
        switch $edge {
            south { set location [list $start 0.042] }
            notch_south { set location [list $start [expr {$::notch_y - 0.042 - $::notch_pin_setback}]] }
            west { set location [list 0.042 $start] }
            notch_west { set location [list [expr {$::notch_x - 0.042 - $::notch_pin_setback}] $start] }
        }
        if {$edge in {south notch_south}} {
            place_pin -pin_name $name -layer $::vertical_pin_layer -location $location -pin_size {0.024 0.084}
        } else {
            place_pin -pin_name $name -layer $::horizontal_pin_layer -location $location -pin_size {0.084 0.024}
        }
        set start [expr {$start + $::pin_pitch}]
    }
}

# match stream on the two notch edges, near the inner corner
place_row [concat [bits match_tdata 0 31] match_tvalid] notch_west [expr {$notch_y + $core_margin + 2.0}]
place_row [concat [bits match_tdata 32 63] match_tlast match_tready] notch_south [expr {$notch_x + $core_margin + 2.0}]

# result stream, clocks and register port on the south edge
# The core clock enters below the middle of the hub, where its tree is rooted.
set hub_middle [expr {($notch_x - $hub_setback) / 2.0}]
set result [concat [bits result_tdata 0 31] result_tvalid result_tlast result_tready]
place_row $result south [expr {$hub_middle - 8.0 - [llength $result] * $pin_pitch}]
place_row {core_clk core_rst_n} south $hub_middle
set register [concat reg_clk reg_rst_n reg_req reg_we [bits reg_addr 0 9] [bits reg_wdata 0 31] reg_ack [bits reg_rdata 0 31]]
place_row $register south [expr {$hub_middle + 8.0}]

# scan on the west edge, above the schedule memory
set scan scan_en
foreach chain [bits "" 0 [expr {$scan_chains - 1}]] {
    lappend scan scan_in$chain scan_out$chain
}
place_row $scan west [expr {$notch_y + 4.0}]

set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose]} {
    error "ports without a place: $loose"
}

save_stage pins
