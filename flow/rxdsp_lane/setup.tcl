set design rxdsp_lane

# MACROS
set macro_masters {RM_IHPSG13_2P_256x16_c2_bm_bist}
set macro_orientation R0

# OUTLINE
# Frozen from the synthesized netlist (16 direct taps): 470,791 um2 of cells and
# SRAMs at 52 % need 905,368 um2. The top band takes 43 rows (162.54 um) and the top's
# port strip 2 rows (7.56 um) under the lanes, so W = H + B + S - 30 um gives
# H = 884 um, rounded up to 234 rows (884.52 um), and W to 2135 sites (1024.80 um),
# so 51.9 % at the freeze.
set target_utilization 0.52
set band_height 162.54
set strip_height 7.56
set channel_width 40.0
set die_width 1024.80
set die_height 884.52

# The rows stand one site in from the sides and two Metal1 tracks up from the south
# edge, 233 of them, so that the cells' wells and rails and the grid's via stacks on the
# outer rails stay inside the outline. The top sees only the outline.
set core_inset_x 0.48
set core_inset_y 0.84

# ROUTING
set min_route_layer Metal2
set max_route_layer Metal5
set route_iterations 64
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# POWER
# TopMetal1 straps are the lane's supply pins. Metal5 straps cross the SRAMs'
# upright Metal4 supply pins, which the core grid never reaches.
set supply_pin_layer TopMetal1
set core_straps {TopMetal1 2.2 75.6 13.6}
set core_connects {{Metal1 TopMetal1}}
set macro_straps {Metal5 2.2 18.0 4.0}
set macro_connects {{Metal4 Metal5} {Metal5 TopMetal1}}

# SCAN
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_first_chain 0
set scan_domain_order {txclk smp rxclk}
set scan_band 20.0
set sync_first_stages {*u_sync_*sync_stage1* *u_rst_sync_*sync_stage1*}

# PLACEMENT
set place_density 0.60
set place_routability_driven 0

# Spare cells for metal-only fixes go in after the scan stitch. Every group holds the
# gates below. Flops go only into the groups at the registers of the units that fixes
# touch most, one group for each 300 of a unit's registers, since a flop in every
# group would take the placed utilization past 0.60.
set spare_gates {sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_2 1 sg13g2_buf_2 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1}
set spare_grid_flops 0
set spare_unit_flops 4
set spare_units {u_lms u_canceller u_config}
set spare_unit_registers 300
# One group per tile of at most 100 um a side (11 x 9 tiles of 93.1 x 98.3 um) leaves
# every point of the rows within 96 um of a group's centre, Manhattan, which bounds the
# new wire of a metal fix. The floorplan check allows 110 um, since the legalizer
# spreads a group's cells up to 22 um from its centre.
set spare_pitch 100.0
set spare_coverage 110.0
