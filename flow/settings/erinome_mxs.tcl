# Top layout settings

# Libraries
set vt_flavors {RVT LVT SLVT}
set macro_masters {}
set hard_blocks {mxs_port}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* ICG*}

# Floorplan
set die_width 740.0
set die_height 310.0
set partition_count 8

# The partitions stand 19 rows up, over a strip that holds the link ports' buffers.
# Their north edge stays at 216.27 um, where the 793-row outline ended before it
# shrank by 11 rows, so the band above keeps its height.
set partition_bottom 5.13
set channel_width 6.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_row_width 14.0

# Rows stop short of the north edge so that the M5 straps end clear of the pins there.
set row_margin 1.08

# Halos as wide as half a channel leave no rows in the channels. Rows keep
# partition_halo_y from the partitions, so the strip has 10 rows, from one row
# above the die edge to 2.97 um. The top's core grid keeps its stacks out of the
# north halo, off the partitions' pins.
set partition_halo_x 3.0
set partition_halo_y 2.16

# PLL keep-out at the south edge between the third and fourth partition
set keepout_after 2
set keepout_width_share 12
set keepout_height_share 4

# The band along the north edge carries the buses of four ports across the cut
# east of the merge. A trial global route of a 93 um band filled M4 to 93% of its
# tracks there, with no gcell over 101%, so the band must not shrink below this.
set band_height_min 90.0

# Pins
set pin_layer M5
set side_pin_layer M4
set pin_pitch 0.096
set side_pin_pitch 0.192
set pin_size {0.024 0.24}
set side_pin_size {0.24 0.024}
set north_pins {up_req_valid up_req_flit up_req_credit up_ready clk up_rsp_credit up_rsp_valid up_rsp_flit}
set south_pins {dn_req_valid dn_req_flit dn_req_credit dn_ready dn_rsp_valid dn_rsp_flit dn_rsp_credit}
set west_pins {rst_n scan_en scan_in}
set east_pins {scan_out}

# Port buffers in the strip, one under each link pin. The partition's link budgets
# count an SLVT BUFx2 and 2 um of wire, 20 ps. Spread over the 10 rows, the
# buffers of one row stand 0.96 um apart.
set port_buffer_cell BUFx2_ASAP7_75t_SL
set port_buffer_rows 10
set port_buffer_reach 1.0

# Power grid
set rail_width 0.018
set strap_width(M5) 0.216
set strap_pitch(M5) 10.8
set strap_offset(M5) 2.0
set strap_width(M7) 0.544
set strap_pitch(M7) 8.0
set strap_offset(M7) 2.0
set strap_width(M8) 1.6
set strap_pitch(M8) 10.0
set strap_offset(M8) 4.0
set strap_width(M9) 1.6
set strap_pitch(M9) 20.0
set strap_offset(M9) 4.0
set bump_pitch 40.0
set bump_pad 16.0
set cut_pitch(M6) 0.078
set cut_pitch(M7) 0.078
set cut_pitch(M8) 0.114
set stack_rows(M5) 8
set partition_grid_halo $partition_halo_y

# The strip's own feed. The M5 straps stay out of the strip under the pin groups,
# where the link wires run, so only drops in the channels, at the die ends and
# between a partition's two pin groups reach its rails. Each such window gets a
# drop of each net, at least strip_drop_gap from the other net's. A pair of M8
# straps along the strip, VDD at 0.4 to 2.0 um and VSS at 3.2 to 4.8 um, joins
# the drops to every M9 strap. Their gap of 1.2 um keeps the deck's 1.0 um
# between long M8 wires.
set strip_pin_clearance 0.4
set strip_drop_gap 1.5
set strip_drop_step 0.048
set strip_offset(M8) 1.2
set strip_spacing(M8) 1.2

# The platform's wire values stop at M7, and drop analysis needs the power layers.
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Scan
set scan_chains 8
set scan_first_chain 32

# Placement
set place_density 0.60
set setup_margin 0.0

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
set clock_buffer_vt SL

# The top's clock gates take their enables from ports and far registers, and
# the tree clocks them well ahead of their registers, so they use the fastest
# threshold.
set clock_gate_vt SL

# Clock nets keep double spacing down to the leaves, and the trunks go on M6
# and M7. A trial global route then spread the registers over 109 ps at the
# slow corner, against 135 ps with the default spacing and trunks on M4 to M7.
set clock_ndr full
set hold_margin 5
set tree_setup_margin 0

# Routed repair
# Routing the repair's changes gave back about a ps of the setup that it won,
# and sign-off reads the top about a ps below the flow, so it keeps 4 ps.
set eco_setup_margin 4

# The top takes over 40,000 hold buffers, past the repair's default cap.
set hold_buffer_percent 50

# Each partition's clock pin gets a chain of delay buffers that puts its
# registers at the top's mean register arrival. One buffer delays the pin about
# 30 ps at the slow corner and 13 ps at the fast one.
set clock_delay_cell BUFx2_ASAP7_75t_R
set clock_delay_step(slow) 30.0
set clock_delay_step(fast) 13.0

# The clock tree plan holds the partitions' registers within these of the
# top's mean register arrival.
set clock_plan_limit(slow) 15.0
set clock_plan_limit(fast) 10.0

# The link inputs leave the top 50 ps of their budget, of which the port
# buffer and the pin's wire take 25 ps. At the top, with the partitions'
# timing views, the rest goes to the derate of the clock paths that the
# levels do not share, and a partition whose registers stood less than 5 ps
# after the top's mean at SS missed setup there by up to 7 ps. So the chain
# plan keeps each partition at least this late at SS.
set clock_plan_floor(slow) 7.0

# The chain search tries each threshold for each delay buffer, and these sizes
# for the last one, which drives the wire to the partition's pin.
set chain_vts {R L SL}
set chain_last_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}

# Repeaters on the top's long wires to and from the partitions' scan ports
set scan_wire_buffer BUFx4f_ASAP7_75t_SL
set scan_wire_min_repeaters 6

# Routing
set signal_layers M2-M7
set clock_layers M6-M7
set layer_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
