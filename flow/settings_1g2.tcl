# layout settings of the 1.2 GHz grade, read after flow/settings.tcl

# constraints and repair
# The release's setup reads constraints/func.sdc by name, ahead of the tree and
# behind it. The grade points those reads at its own constraints, and sets its
# repair options there, once the design is loaded. At 833 ps the repairs behind
# the tree took out port buffers that sign-off asks for, so every stage keeps them.
set grade_constraints constraints/1g2
set grade_opt_config {-keep_port_buffers 1}

if {[info commands read_release_sdc] eq ""} {
    rename read_sdc read_release_sdc
    proc read_sdc {args} {
        set args [lmap word $args {
            expr {$word eq "constraints/func.sdc" ? "$::grade_constraints/func.sdc" : $word}
        }]
        read_release_sdc {*}$args
        set_opt_config {*}$::grade_opt_config
    }
}

# clock tree
# The tree builder spends skew up to its bound. The grade's registers must see no
# more skew than release 1.4's 30.9 ps at SS, so the bound is tighter.
set clock_max_skew 25
