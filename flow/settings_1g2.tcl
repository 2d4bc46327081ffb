# layout settings of the 1.2 GHz grade, read after flow/settings.tcl

# timing repair
# At 833 ps the repairs behind the tree took out port buffers that sign-off
# asks for, so every stage keeps them.
set opt_config {-keep_port_buffers 1}

# threshold voltages
# RVT and LVT come from synthesis and SLVT from the repairs behind the tree.
# SLVT is planned at no more than a fifth of the cells, below the limit of 32%,
# because its leakage and input load grow with it.
set slvt_plan 20
