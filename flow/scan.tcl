source flow/setup.tcl
set library [ord::get_db]

proc synchronizer {name} {
    foreach pattern $::synchronizer_flops {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# scan flops
# Every DFFHQN but the synchronizers' becomes the SDFH of its size and threshold
# voltage, with SE on scan_en. Until the chains are stitched, SI reads the flop's
# own D, so the function is the same whatever scan_en holds. A flop keeps its
# place in the fences of the floorplan.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    if {[synchronizer $name]} {
        lappend kept $name
        continue
    }
    set twin [$library findMaster SDFH${size}_ASAP7_75t_$vt]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept: $kept"

set left [lmap inst [$block getInsts] {
    if {![string match DFFHQ* [[$inst getMaster] getName]] || [synchronizer [$inst getName]]} continue
    $inst getName
}]
if {[llength $left]} {
    error "flops without a scan twin: [lrange $left 0 4]"
}

require_supplies
save_stage scan
