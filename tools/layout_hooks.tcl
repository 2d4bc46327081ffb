# Steps that the place-and-route tool does with commands of its own. The flow's
# scripts call them by these names, and another tool needs its own file here.

# The tree builder spends skew on timing unless a limit bounds it.
proc build_clock_trees {} {
    clock_tree_synthesis -max_slew $::clock_max_slew -max_skew $::clock_max_skew
}

# scan_en is held by case analysis in the functional mode, and still needs its
# buffer tree.
proc repair_design_and_case_ports {} {
    repair_design -case_ports
}

proc extract_for_timing {} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

# Each round resizes or buffers, routes the changed nets again and extracts
# them, and is taken back if it leaves the design worse.
proc repair_routed {} {
    repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}
