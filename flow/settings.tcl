# Floorplan and layer settings

# Outline
set core_utilization 0.52
set core_aspect 0.5
set die_margin_x 10.08
set die_margin_y 11.34

# Core fixed at RTL freeze, derived from 52% starting utilization of the frozen netlist
set frozen_core {2500.80 1251.18}

# Columns and lanes
set west_column_min 550.0
set east_column_width 150.0
set lane_gap 40.0
set back_to_back_gap 3.78
set table_channel 100.0
set channel_min 150.0
set macro_halo 10.0

# Lanes from north to south: name, plane, orientation, edge
set tile_lanes {
  {c u_plane_c R0 north}
  {m u_plane_m MX middle}
  {y u_plane_y R0 middle}
  {k u_plane_k MX south}
}
set tile_master RM_IHPSG13_2P_256x32_c2_bm_bist
set table_master RM_IHPSG13_1P_256x32_c2_bm_bist

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch 2.52

# Routing layers
set min_routing_layer Metal2
set max_routing_layer Metal5
set top_supply_layer TopMetal1

# Scan
set scan_chains 8

# Placement
set place_density 0.60
set place_padding 1

# Repair
# The latches, the clock gates and sg13g2_dfrbp_2 stay out of repair, as in the platform's
# own flow.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set slew_margin 10
set cap_margin 10
set setup_margin 0.1
set repair_tns_percent 100
