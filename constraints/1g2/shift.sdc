# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# mode
# Shift holds every scan flop on its scan input and every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# every port, a quarter of the period
# Chains 0 to 38 hold core_clk flops and chain 39 the reg_clk flops.
set register_chain 39
set core_inputs {match_tdata[*] match_tvalid match_tlast result_tready scan_en}
set core_outputs {match_tready result_tdata[*] result_tvalid result_tlast}
for {set chain 0} {$chain < $register_chain} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set register_inputs [get_ports "reg_req reg_we reg_addr\[*\] reg_wdata\[*\] scan_in\[$register_chain\]"]
set register_outputs [get_ports "reg_ack reg_rdata\[*\] scan_out\[$register_chain\]"]

set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

source constraints/1g2/crossings.sdc
