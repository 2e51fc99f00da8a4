# Port partition, scan shift mode, without port drivers

# Define the clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Load the ports
set_load 8 [get_ports {up_ready up_req_credit up_rsp_valid up_rsp_flit status_* scan_out}]
set_load 4 [get_ports {dn_ready dn_req_valid dn_req_flit dn_rsp_credit}]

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

# The station figures and the hold budgets are those of the functional mode, since the
# station is a register in either mode and hold does not depend on the period. Link-layer ports take the tester's 3000 ps plus the top's port buffer, so 3040 ps.
# Scan data crosses the top from the west or east die edge, up to 740 um of repeated wire,
# which is given 1000 ps on top of the tester's 3000 ps.

# Budget the port station ports
set station_inputs [get_ports {up_req_valid up_req_flit up_rsp_credit cfg_*}]
set station_outputs [get_ports {up_ready up_req_credit up_rsp_valid up_rsp_flit status_*}]
set_input_delay {*}$outside -max 280 $station_inputs
set_input_delay {*}$outside -min 0 $station_inputs
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 190 $station_outputs
set_output_delay {*}$outside -min -55 $station_outputs

# Budget the link-layer ports
set link_inputs [get_ports {dn_req_credit dn_rsp_valid dn_rsp_flit}]
set link_outputs [get_ports {dn_ready dn_req_valid dn_req_flit dn_rsp_credit}]
set_input_delay {*}$outside -max 3040 $link_inputs
set_input_delay {*}$outside -min -30 $link_inputs
set_output_delay {*}$outside -max 3040 $link_outputs
set_output_delay {*}$outside -min -30 $link_outputs

# Budget the scan ports
set scan_inputs [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
