# Trial of a metal-only change on a scratch copy of the spare layout; never
# shipped. One spare NAND2 of a group takes the outputs of the two registers
# nearest it, and the group's spare flop takes the NAND2's output: the tie
# connections are cut, the new connections made, and only the touched nets are
# routed again. No cell is added, moved or removed and the fill stays in place,
# so every base layer is unchanged. Integration notes, section Spare cells.
source flow/setup.tcl

set out $::env(TRIAL_DIR)
file mkdir $out
set layout $out
set group $::env(TRIAL_GROUP)
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set nand [$block findInst spare_${group}_nand2_0]
set flop [$block findInst spare_${group}_flop_0]
if {$nand eq "NULL" || $flop eq "NULL"} {
    error "trial: group $group has no spare_${group}_nand2_0 or spare_${group}_flop_0"
}
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# the two registers nearest the NAND2, other than spares
lassign [center $nand] nx ny
set near {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    lassign [center $inst] x y
    lappend near [list [expr {abs($x - $nx) + abs($y - $ny)}] $inst $net]
}
set near [lrange [lsort -integer -index 0 $near] 0 1]

global_route -start_incremental
set touched {}
foreach pin {A B} item $near {
    lassign $item distance register net
    set iterm [$nand findITerm $pin]
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend touched $net
    puts [format "trial: %s/%s cut from its tie and joined to %s (QN of %s, %.1f um away)" [$nand getName] $pin \
              [$net getName] [$register getName] [expr {$distance / double($dbu)}]]
}
set data [$flop findITerm D]
lappend touched [$data getNet]
$data disconnect
set joined [odb::dbNet_create $block trial_${group}_nand_y]
[$nand findITerm Y] connect $joined
$data connect $joined
lappend touched $joined
puts "trial: [$flop getName]/D cut from its tie and joined to [$nand getName]/Y by [$joined getName]"

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "trial: [llength [lsort -unique $touched]] nets to route"
global_route -end_incremental -congestion_report_file $out/trial_congestion.rpt
detailed_route -output_drc $out/trial_drc.rpt
set handle [open $out/trial_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
if {$markers} {
    write_db $out/trial_failed.odb
    error "$markers routing markers are left, see $out/trial_drc.rpt"
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] ||
        [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_places $name]} {
        lappend changed $name
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_places]} {
    error "trial: [llength $changed] cells added, moved or changed, such as [lrange $changed 0 4]"
}
global_connect
drt::check_drc -output_file $out/final_drc.rpt
set handle [open $out/final_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
if {$markers} {
    error "$markers routing markers, see $out/final_drc.rpt"
}
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "trial: done, no cell added, moved or removed"
