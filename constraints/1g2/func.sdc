# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# mode
# The functional mode holds every scan mux and clock gate test enable in its functional state.
set_case_analysis 0 [get_ports scan_en]

# boundary
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# match stream
set match_inputs [get_ports {match_tdata[*] match_tvalid match_tlast}]
set_input_delay {*}$core -max 350 $match_inputs
set_input_delay {*}$core -min 0 $match_inputs
set_output_delay {*}$core -max 350 [get_ports match_tready]
set_output_delay {*}$core -min 0 [get_ports match_tready]

# result stream
set result_outputs [get_ports {result_tdata[*] result_tvalid result_tlast}]
set_input_delay {*}$core -max 550 [get_ports result_tready]
set_input_delay {*}$core -min 0 [get_ports result_tready]
set_output_delay {*}$core -max 550 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 1600 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 1600 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan, a quarter of the period (208 ps of core_clk)
# Chains 0 to 38 hold core_clk flops and chain 39 the reg_clk flops.
set register_chain 39
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 208 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 208 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 208 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 1000 [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$register -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$register -max 1000 [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$register -min 0 [get_ports "scan_out\[$register_chain\]"]

source constraints/1g2/crossings.sdc
