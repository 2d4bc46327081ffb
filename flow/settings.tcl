# floorplan
# the bounding box frozen at RTL freeze; empty derives it from the netlist
set die_size {237.06 194.40}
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
set notch_pin_setback 0.096

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_chains 40
set register_chain 39
set max_chain_length 500
# The two-flop synchronizers keep plain flops: a scan mux ahead of the first
# stage would add delay to the crossing, and no chain may end there.
set synchronizer_flops {*_sync.meta* *_sync.q*}

# placement
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx*}
set repair_only_cells {*_ASAP7_75t_SL}
set port_buffer_cell BUFx2_ASAP7_75t_R

# clock tree
# Clock wires are estimated on M5, where the trunks run. The slew aim is taken
# at the slow corner, so that the clock pins stay under 60 ps at the typical one.
set clock_wire_layer M5
set clock_max_slew 50
set clock_max_skew 40
set memory_clock_buffer BUFx4_ASAP7_75t_R

# routing
# Clock nets keep to M4 and above, where the trunks were priced.
set clock_layers M4-M7
set routing_adjustment 0.25

# timing repair behind the tree
set setup_margin 10
set hold_margin 5

