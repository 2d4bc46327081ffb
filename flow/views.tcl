set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# one corner a session
# With two corners loaded, the timing model of each gets the slow clock to
# output times. The geometry and constraint views take the slow corner.
set tag [expr {$step in {SS FF} ? $step : "SS"}]
foreach vt {RVT LVT SLVT} {
    foreach library [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                         AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(LAYOUT_DIR)/final.odb
set clock_tree_built 1

# netlist
# Taps, fillers and decaps carry no logic and are left out of the netlist. The
# abstract is written from the routed DEF by scripts/abstract_lef.py.
if {$step eq "netlist"} {
    set physical {}
    foreach vt {R L SL} {
        foreach cell {TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend physical ${cell}_ASAP7_75t_$vt
        }
    }
    write_verilog -remove_cells $physical $views/$design.v
    exit
}

# constraints of a mode
# The mode's port delays follow the mean clock arrival at the port registers,
# which is found on the routed wires at the slow corner.
if {$step in {func shift}} {
    read_spef $views/${design}_SS.spef
    read_sdc constraints/$step.sdc
    write_sdc $views/${design}_$step.sdc
    exit
}

# parasitics and timing model
# The kit has one set of extraction rules, so both corners get the same wire
# values, and each model is timed on the file that is handed over.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$tag.spef
read_spef $views/${design}_$tag.spef

# The model is timed without the input driving cells, which write_timing_model
# would count into every arc from an input port.
read_sdc $views/timing_model.sdc
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$tag $views/${design}_$tag.lib

# block area
# The writer gives the cells' area. A parent sums its floorplan from the macros'
# areas and places the descriptor buffer in the notch, so the model carries the
# area of the L.
set outline [[[ord::get_db_block] getDieAreaPolygon] getPoints]
set twice 0
foreach corner $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $corner x1 y1
    lassign $next x2 y2
    set twice [expr {$twice + $x1 * $y2 - $x2 * $y1}]
}
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.4f [expr {abs($twice) / 2.0 / $micron / $micron}]]
set model $views/${design}_$tag.lib
set handle [open $model]
set text [read $handle]
close $handle
if {[regexp -all {\n +area : [0-9.]+;} $text] != 1 || ![regsub {(\n +area : )[0-9.]+;} $text "\\1$area;" text]} {
    error "views: $model does not hold exactly one area"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
puts "views: area of $design set to the outline's $area um2"
