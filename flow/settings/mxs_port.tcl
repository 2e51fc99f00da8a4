# Partition layout settings

# Libraries
set vt_flavors {RVT LVT SLVT}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* ICG*}
set hard_blocks {}

# Floorplan at the 64% of the core that the outline goal allows, 782 rows
set die_width 76.0
set die_height 211.14

# Area that the clock tree and the hold buffers add after placement, as measured
# on the first routed run (717 um2 of repair buffers, 131 um2 of clock buffers)
set hold_buffer_area 720.0
set clock_tree_area 130.0

# Rows stop short of the north and south edges so that the M5 straps end
# clear of the pins there.
set row_margin 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_row_width 14.0

# Macro columns, west to east: egress (flipped), egress, reorder (flipped), reorder
set egress_master fakeregfile_64x64
set reorder_master fakeregfile_128x64
set macro_halo 1.0

# Taller halos close the gaps within a column, so no sliver rows are left there.
set macro_halo_y 1.62
set macro_stack_gap 2.0
set macro_base 10.8
set middle_gap 2.0

# Strips along the macro pin edges keep room for hold buffers.
set hold_strip_width 2.16
set hold_strip_density 50

# Pins, west to east on each edge
set pin_layer M5
set pin_pitch 0.096
set pin_size {0.024 0.24}
set south_request_pins {dn_req_valid dn_req_flit dn_req_credit dn_ready}
set south_response_pins {dn_rsp_valid dn_rsp_flit dn_rsp_credit}
set north_request_pins {up_req_valid up_req_flit up_req_credit}
set north_control_pins {up_ready cfg_* status_* clk rst_n scan_en scan_in scan_out}
set north_response_pins {up_rsp_credit up_rsp_valid up_rsp_flit}

# Power grid
set rail_width 0.018
set strap_width(M5) 0.12
set strap_pitch(M5) 4.32
set strap_offset(M5) 1.0
set strap_width(M6) 0.288
set strap_pitch(M6) 8.64
set strap_offset(M6) 2.0
# The sign-off drop analysis feeds each macro's current into the strap
# nearest its centre, and 0.12 um straps left 1.03% of drop there.
set macro_strap_width 0.408
set macro_strap_pitch 2.16

# The eight straps over each register file are centred on its 8.36 um width,
# (8.36 - 7 x 1.08) / 2, so that every landing ends short of the supply bars'
# ends. The 128x64 bars end 24 nm from its signal pins, and a landing at the
# bar end stood that close to the router's wires on those pins.
set macro_strap_offset 0.4

# The macros have no layout, so the top's GDS holds each M4 landing of the
# strap vias on its own. A landing of 72 nm, three times the M4 width, is
# legal there, where the 96 nm of the supply bar is an even multiple. It still
# encloses the 24 nm cuts and lies inside the bar.
set macro_landing_height 0.072

set grid_pin_layer M6
set power_layer_resistance {}

# Scan
set scan_chains 4
set scan_first_chain 0

# Placement
set place_density 0.70
set setup_margin 0.0

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
set clock_buffer_vt SL
set clock_pin_slew 50.0
set clock_gate_vt R
set clock_ndr half
set hold_buffer_percent 20

# Flat timing reads hold inside the partition 4 to 6 ps worse than the
# partition alone, so the repair keeps 10 ps.
set hold_margin 10

# Routing took 10 ps of setup from the global routes, so the repairs after
# the tree keep 15 ps in hand.
set tree_setup_margin 15
set eco_setup_margin 0


# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
