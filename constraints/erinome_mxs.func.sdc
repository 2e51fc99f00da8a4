# Erinome-MXS top level, functional mode

# Define the clock
create_clock -name clk -period 666.7 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, since this mode covers normal operation and capture at speed.
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [get_ports {up_ready up_req_credit up_rsp_valid up_rsp_flit}]
set_load 4 [get_ports {dn_ready dn_req_valid dn_req_flit dn_rsp_credit scan_out}]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the fabric ports
set fabric_inputs [get_ports {up_req_valid up_req_flit up_rsp_credit}]
set fabric_outputs [get_ports {up_ready up_req_credit up_rsp_valid up_rsp_flit}]
set_input_delay {*}$outside -max 300 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 300 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Budget the link-layer ports
set link_inputs [get_ports {dn_req_credit dn_rsp_valid dn_rsp_flit}]
set link_outputs [get_ports {dn_ready dn_req_valid dn_req_flit dn_rsp_credit}]
set_input_delay {*}$outside -max 235 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 235 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Budget the scan ports
set scan_inputs [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]
set_input_delay {*}$outside -max 235 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 235 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Cut the scan data ports in this mode. With scan_en low no flop selects its scan input, and
# the tester reads scan_out only while shifting, so the wires from the west and east scan pins
# carry no functional path. The shift mode times them.
set_false_path -from [get_ports scan_in]
set_false_path -to [get_ports scan_out]

# Bound rst_n instead of budgeting it. It is asynchronous and enters only the first stage of
# the reset synchronizer, so it gets a wire limit and no hold check.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
