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
#   station clock against the top's mean arrival            30 ps
#   this level's registers against the top's mean           15 ps
#   derate on the clock paths that the levels do not share  15 ps
#   top port buffer (SLVT) and 2 um of wire                 20 ps
# The last three lines come from the clock plan. The partition's registers may stand 15 ps
# from the top's mean register arrival at SS (10 ps at FF), and the 5% derate on a port path
# counts on both clock paths from the root, about 480 ps each at the top against about 240 ps
# here, which costs about 15 ps more than this level sees alone (12 ps at FF). Both enter
# every port's setup and hold budget as 30 ps.
# The port station sits directly above its slice in all eight placements, so one set of
# figures holds for every copy. Station inputs take 102 + 2 x 58 + 30 + 30 = 278, so 280 ps,
# except rst_n, which comes from the top's reset pipeline and keeps 250 ps, because the
# partition's reset fan-out leaves it 20 ps. Station outputs take 2 x 58 + 12 + 30 + 30 = 188,
# so 190 ps. Link-layer ports take the top's 235 ps plus the port buffer and wire and the
# clock plan's 30 ps, 235 + 20 + 30 = 285 ps.

# Budget the port station ports
set station_inputs [get_ports {up_req_valid up_req_flit up_rsp_credit cfg_*}]
set station_outputs [get_ports {up_ready up_req_credit up_rsp_valid up_rsp_flit status_*}]
set_input_delay {*}$outside -max 280 $station_inputs
set_input_delay {*}$outside -min 0 $station_inputs
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 190 $station_outputs
# Hold the station outputs 55 ps past the edge. The station register's hold time at the
# fast corner and its clock against the top's mean take about 25 ps, and the clock plan
# another 30 ps.
set_output_delay {*}$outside -min -55 $station_outputs

# Budget the link-layer ports
# Their hold budgets keep the clock plan's 30 ps on both sides, since a die pin has no
# delay of its own to spend.
set link_inputs [get_ports {dn_req_credit dn_rsp_valid dn_rsp_flit}]
set link_outputs [get_ports {dn_ready dn_req_valid dn_req_flit dn_rsp_credit}]
set_input_delay {*}$outside -max 285 $link_inputs
set_input_delay {*}$outside -min -30 $link_inputs
set_output_delay {*}$outside -max 285 $link_outputs
set_output_delay {*}$outside -min -30 $link_outputs

# Give the scan ports the station figures. The top cuts its scan data ports in this mode, so
# these budgets only keep the chain ends short and give the timing view its arcs.
set scan_inputs [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 160 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
