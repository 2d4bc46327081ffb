# layout settings of version 4's 1.2 GHz part, read after flow/settings.tcl
source flow/settings_1g2.tcl
source flow/settings_v4.tcl
