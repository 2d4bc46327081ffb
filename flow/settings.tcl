# floorplan
# die_size {W H} freezes the bounding box; empty derives it from the netlist
set die_size {}
set utilization 0.46
set aspect_ratio 0.82
set notch_width_share 0.40
set notch_height_share 0.45
set die_grid 0.54
set core_margin 2.16
set bank_channel 12.0
set hub_setback 20.0
set corner_channel_length 30.0
set corner_channel_width 6.0
set macro_halo 1.08

# layers
set signal_layers M2-M7
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_pitch 0.384

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_chains 40
set register_chain 39
set max_chain_length 500

# placement
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx*}
set repair_only_cells {*_ASAP7_75t_SL}
