# Erinome-MXS top level, scan shift mode

# Define the clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# Budget every port at the tester's figure
set inputs [get_ports {up_req_valid up_req_flit up_rsp_credit dn_req_credit dn_rsp_valid dn_rsp_flit scan_en scan_in}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Bound rst_n instead of budgeting it. It is asynchronous and enters only the first stage of
# the reset synchronizer, so it gets a wire limit and no hold check.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
