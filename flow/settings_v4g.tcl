# layout settings of version 4's 1.2 GHz part, read after flow/settings.tcl
source flow/settings_1g2.tcl

# repair cells
# The final stage traces each scan chain through BUF, HB and INV cells alone.
# Timing repair put a CKINVDC inverter between the last register of a chain and
# its scan output, and the trace stopped there, so repair goes without them.
lappend dont_use_cells CKINVDC*
