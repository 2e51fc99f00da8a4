# Port partition, functional mode, without port drivers

# Define the clock
create_clock -name clk -period 666.7 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, since this mode covers normal operation and capture at speed.
set_case_analysis 0 [get_ports scan_en]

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

# Budgets at the slow corner, derated by 5%:
#   station register, clock to output (DFFHQNx2, 8 fF)     102 ps
#   repeater with up to 40 um of wire (BUFx4)               58 ps a stage
#   station register setup                                  12 ps
#   station clock against this level's mean arrival         30 ps
#   top port buffer (BUFx2, 4 fF) and 2 um of wire          38 ps
# The port station sits directly above its slice in all eight placements, so one set of
# figures holds for every copy. Station inputs take 102 + 2 x 58 + 30 = 248, so 250 ps, and
# station outputs 2 x 58 + 12 + 30 = 158, so 160 ps. Link-layer ports take the top's 235 ps
# plus the top's port buffer and wire, 235 + 38 = 273, so 275 ps.

# Budget the port station ports
set station_inputs [get_ports {rst_n up_req_valid up_req_flit up_rsp_credit cfg_*}]
set station_outputs [get_ports {up_ready up_req_credit up_rsp_valid up_rsp_flit status_*}]
set_input_delay {*}$outside -max 250 $station_inputs
set_input_delay {*}$outside -min 0 $station_inputs
set_output_delay {*}$outside -max 160 $station_outputs
# Hold the station outputs 25 ps past the edge. The station register's hold time
# at the fast corner and its clock against this level's mean arrival take about
# that much, which a minimum of 0 left to the top.
set_output_delay {*}$outside -min -25 $station_outputs

# Budget the link-layer ports
set link_inputs [get_ports {dn_req_credit dn_rsp_valid dn_rsp_flit}]
set link_outputs [get_ports {dn_ready dn_req_valid dn_req_flit dn_rsp_credit}]
set_input_delay {*}$outside -max 275 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 275 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Give the scan ports the station figures. The top cuts its scan data ports in this mode, so
# these budgets only keep the chain ends short and give the timing view its arcs.
set scan_inputs [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 160 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
