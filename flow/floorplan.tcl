source flow/setup.tcl
set dbu [$block getDbUnitsPerMicron]
set database [ord::get_db]

proc micron {value} {
    expr {double($value) / $::dbu}
}

proc snap {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# cell area with every flop counted at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$database findMaster SDFH${size}_ASAP7_75t_$vt]
    }
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# L outline, bounding box W x H less the northeast notch
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set box_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set width [snap [expr {sqrt($l_area / $box_share / $aspect_ratio)}] $die_grid]
set height [snap [expr {$width * $aspect_ratio}] $die_grid]
if {[llength $die_size]} {
    lassign $die_size width height
}
set notch_x [expr {$width - [snap [expr {$notch_width_share * $width}] $die_grid]}]
set notch_y [expr {$height - [snap [expr {$notch_height_share * $height}] $die_grid]}]
set margin $core_margin
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$notch_y - $margin}] \
              [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$height - $margin}] \
              $margin [expr {$height - $margin}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, L %.1f um2, box %.2f x %.2f um, notch at (%.2f, %.2f)" \
          $cell_area $macro_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}] $width $height $notch_x $notch_y]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# match banks
# Bank b holds matches b, b + 8, ... and with three lanes every lane reads every
# bank in turn, so all read data converges on the lane feed at the hub. The banks
# stand in facing pairs along the north and east edges, pins toward a channel that
# holds their read registers. The pins lie on the west edge at R0; MY turns them east.
set bank_master [$database findMaster fakeram_256x64]
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "match bank [$inst getName] has no bank index"
        }
        dict set banks $index [$inst getName]
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "expected match banks 0 to 7, found [dict keys $banks]"
}

# lower left corners on the site and row grid of the core
proc on_rows {x y} {
    list [expr {$::core_margin + floor(($x - $::core_margin) / 0.054 + 1e-6) * 0.054}] \
         [expr {$::core_margin + floor(($y - $::core_margin) / 0.27 + 1e-6) * 0.27}]
}

proc place_bank {index x y orientation} {
    place_macro -macro_name [dict get $::banks $index] -location [on_rows $x $y] -orientation $orientation
}

# north arm: pairs (0, 4) and (1, 5) under the north edge
set north_gap [expr {($notch_x - 2 * $margin - 2 * $pair_width) / 3.0}]
set north_y [expr {$height - $margin - $bank_height}]
foreach {bank x} [list 0 [expr {$margin + $north_gap}] 1 [expr {$margin + 2 * $north_gap + $pair_width}]] {
    place_bank $bank $x $north_y MY
    place_bank [expr {$bank + 4}] [expr {$x + $bank_width + $bank_channel}] $north_y R0
}

# east arm: pair (2, 6) under the notch, pair (3, 7) on the south edge
set east_x [expr {$width - $margin - $pair_width}]
foreach {bank y} [list 2 [expr {$notch_y - $margin - $bank_height}] 3 $margin] {
    place_bank [expr {$bank + 4}] $east_x $y MY
    place_bank $bank [expr {$east_x + $bank_width + $bank_channel}] $y R0
}

# schedule memory on the west edge of the hub, pins east
set schedule [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    $inst getName
}] 0]
set hub_top [expr {$notch_y - $hub_setback}]
place_macro -macro_name $schedule -location [on_rows $margin [expr {($margin + $hub_top - $bank_height) / 2}]] -orientation MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# bank read registers
# Each bank's wrapper registers are fenced into its half of the channel, right at
# its pins, so that the read data leaves the macro on a short wire. The fence is
# exclusive because the placer keeps no member of an inclusive region inside it.
set half_channel [expr {round($bank_channel / 2.0 * $dbu)}]
set keep_out [expr {round($macro_halo * $dbu)}]
dict for {bank name} $banks {
    set ram [$block findInst $name]
    set box [$ram getBBox]
    if {[$ram getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] + $keep_out}]
        set x2 [expr {[$box xMax] + $half_channel}]
    } else {
        set x1 [expr {[$box xMin] - $half_channel}]
        set x2 [expr {[$box xMin] - $keep_out}]
    }
    set region [odb::dbRegion_create $block bank_registers_$bank]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 [$box yMin] $x2 [$box yMax]
    set group [odb::dbGroup_create $region bank_registers_$bank]
    set members [format {^u_core\.g_bank\\?\[%d\\?\]\.u_bank\.} $bank]
    foreach inst [$block getInsts] {
        if {$inst ne $ram && [regexp $members [$inst getName]]} {
            $group addInst $inst
        }
    }
    puts "floorplan: bank $bank holds [llength [$group getInsts]] wrapper cells beside its pins"
}

# routing channel at the inner corner
# Placement is steered out of a strip along both arm boundaries near the inner
# corner, because the lane sums, the hypothesis, the bank read data and the
# ingest writes of both arms cross to the hub there.
set half [expr {$corner_channel_width / 2.0}]
foreach {x1 y1 x2 y2} [list \
        [expr {$notch_x - $corner_channel_length}] [expr {$notch_y - $half}] [expr {$notch_x - $margin}] [expr {$notch_y + $half}] \
        [expr {$notch_x - $half}] [expr {$notch_y - $corner_channel_length}] [expr {$notch_x + $half}] [expr {$notch_y - $margin}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

# legal macros
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach {x1 y1 x2 y2} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] break
    set inside [expr {$x1 >= $margin * $dbu && $y1 >= $margin * $dbu && $x2 <= ($width - $margin) * $dbu && $y2 <= ($height - $margin) * $dbu
                      && !($x2 > ($notch_x - $margin) * $dbu && $y2 > ($notch_y - $margin) * $dbu)}]
    if {!$inside} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $placed {
        foreach {a1 b1 a2 b2} $other break
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
            error "macro [$inst getName] overlaps another macro"
        }
    }
    lappend placed [list $x1 $y1 $x2 $y2]
}

save_stage floorplan
