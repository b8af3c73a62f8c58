# DESIGN
set design_top kf_observer
set threads 8

# FLOORPLAN
# The outline is fixed at RTL freeze: the frozen RTL's synthesized standard cells
# (1,834,380 um2 by their LEF sizes) and the 12 macros (1,095,836 um2) at 62 % utilization
# and 1.6:1, rounded to whole sites and rows.
set core_utilization 0.62
set core_aspect 1.6
set core_width 2749.92
set core_height 1719.90
set core_margin_x 9.60                  ;# 20 sites
set core_margin_y 7.56                  ;# 2 rows
set site CoreSite
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set bank_instances {^gen_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$}
set map_master RM_IHPSG13_1P_256x64_c2_bm_bist
set map_instances {^u_interp\.gen_map\[(\d+)\]\.u_map\.u_macro$}
set table_master RM_IHPSG13_1P_256x48_c2_bm_bist
set table_instances {^u_seq\.u_table\.u_macro$}
set halo_pin_edge 5.0
set halo_other 20.0
set pin_channel 100.0                   ;# least, between facing pin edges

# Metal2 and Metal4 run north-south, Metal1, Metal3 and Metal5 east-west.
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal1-TopMetal1

# PINS
set pin_layer_north Metal2
set pin_layer_side Metal3
set pin_pitch_north 4.80
set pin_pitch_side 4.20
set pins_west {smp_strobe smp_valid smp_ready smp_data*}
set pins_east {est_valid est_last est_error est_data*}
set pins_north {scan_in* scan_en test_mode core_rst_n fabric_clk ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans*
  ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready core_clk ahb_hwdata* ahb_hreadyout
  ahb_hresp ahb_hrdata* scan_out*}
set pin_centre_north core_clk           ;# the clock enters at the middle of the north edge

# POWER GRID
set rail_width 0.44
# Metal5 straps lie between the rails, so the rails' via stacks up to TopMetal1 pass them.
set m5_strap_width 2.0
set m5_strap_pitch 30.24                ;# 8 rows
set m5_strap_offset 1.89                ;# strap centre, mid-row
set m5_strap_spacing 13.12              ;# VSS 4 rows above VDD
# Over each SRAM its own straps: VDD, VSS, VDD, VSS every 24 um, the first VDD centred 33.78 um
# from the pin edge, so that VDD crosses both the VDD! pins (0 to 38.8 um from the pin edge)
# and the VDDARRAY! pins (45.5 um onwards), and Metal5 stays free along the pin edge.
set sram_strap_pitch 48.0
set sram_strap_offset 33.78
# One TopMetal1 pair straddles the middle of the core, where the lanes lie.
set tm1_strap_width 2.5                 ;# the via stacks to the rails block Metal2 and Metal4 under it
set tm1_strap_pitch 90.0
set tm1_strap_spacing 4.0

# SCAN
set scan_flop sg13g2_sdfrbpq_1
set scan_lockup sg13g2_dllrq_1
set scan_chains 8
set sync_first_stage {_sync\.stage0}

# PLACEMENT REGIONS
set lane_instances {^gen_lane\[(\d+)\]\.u_lane\.}
set lane_density 0.62
set bank_ports {^gen_bank\[(\d+)\]\.}
set crossbar_registers {^(u_xbar\.|u_seq\.u_address_gen\.|u_core_reset_sync\.|u_ahb\.|u_seq\.host_rdata)}  ;# at the centre
set north_units {u_seq u_sample_in u_divsqrt u_est_out}
set south_units {u_interp u_seq.u_registers}

# PLACEMENT
# Wire values per um for estimates before routing, from the correlation of OpenROAD-flow-scripts
# for this kit with its extraction rules (kohm and pF).
set wire_resistance 2.07259e-3
set wire_capacitance 1.73072e-4
set clock_wire_resistance 2.48603e-3
set clock_wire_capacitance 1.44812e-4
set place_density 0.60                  ;# 0.66 left 1,170 gcell edges over after the clock tree
# Global placement for wire length alone. The options are -timing_driven -skip_io, and -skip_io
# turns the placer's timing and routability aims off, so the placement log shows no timing-driven
# step. Both aims, or either, gave 5 to 20 % more wire and more overflow on global routes in the
# R11 trials.
set place_options {-timing_driven -skip_io}
# Two free sites right of every cell give the router ways into the pins; with none, the first
# detailed route left 354,000 violations, with these 252,000 (R11).
set place_padding {0 2}
set port_buffer sg13g2_buf_2

# PLACED REPORTS
set crossbar_start {^gen_bank\[(\d+)\]\.u_bank\.capture}
set lane_operand {^gen_lane\[\d+\]\.u_lane\.operand}
set fma_instances {^gen_lane\[\d+\]\.u_lane\.u_fma\.}

# CLOCK TREE
set clock_estimate_layer Metal4         ;# global routes came out near Metal4 per length
set clock_tree_port core_clk
set clock_tree_inverter sg13g2_inv_4
set clock_buffers {sg13g2_buf_4}
set clock_rib_span 700.0                ;# band rib cells within this of the middle clear the macro there
set clock_rib_clearance 14.0            ;# band rib below that macro's blockage
# Spine and rib nets keep twice the spacing on Metal4 to TopMetal1. Global routing takes no
# layer range for single nets, so a width of eight tracks on Metal3 steers the ribs to Metal5.
set clock_trunk_ndr clock_trunk
set clock_trunk_ndr_width {Metal1:Metal2 *1 Metal3 *8 Metal4:TopMetal1 *1}
set clock_trunk_ndr_spacing {Metal1:Metal3 *1 Metal4:TopMetal1 *2}
set clock_cluster_size 8                ;# the Liberty fanout limit binds the leaves
set clock_max_skew 0.30
set clock_max_slew 0.15                ;# spread 0.63 ns on global routes, 0.74 ns with 0.20
set clock_leaf_home_distance 30.0      ;# a leaf buffer farther than this from its sinks' centre goes there
set fabric_clock_root_cell sg13g2_buf_4 ;# the one cell on the fabric_clk port

set fabric_clock_segment 300.0          ;# longest way between two fabric_clk trunk buffers, um

set clock_balance_buffer sg13g2_buf_1
set clock_balance_delay 0.10            ;# one balance buffer, slow corner
set clock_balance_step 0.06
set clock_balance_rounds 6
set clock_leaf_window 0.30              ;# leaf cells earlier than this before the latest register get buffers
set clock_leaf_aim 0.25                 ;# up to this before it
set clock_falling_margin 0.10           ;# clock inverters to this before the latest register
# The stage sets the SRAM lead on its own global routes, and the routed layouts of the R23 trials
# read 0.01 ns under it.
set clock_sram_lead_aim 0.235

# ROUTED CLOCK TRIM
# Registers at most this after the earliest SRAM clock pin, 0.08 ns inside the 0.6 ns spread for
# what the ECO stages and sign-off's extraction add, and none closer than the floor to that pin.
set clock_trim_spread 0.52
set clock_trim_floor 0.05

# CLOSING REPAIR
# Sign-off's maximum and minimum RC over the nominal extraction, which the clock trim and the
# closing repair scale the extracted wires by
set close_slow_scale 1.12
set close_fast_scale 0.88
set close_setup_margin 0.03
set close_limit_margin 5                ;# percent of the slew and capacitance limits

# HOLD
set hold_margin 0.10                    ;# SRAM inputs need it at the fast corner
set hold_buffer sg13g2_buf_1

# ECO
# Sign-off's slow corner takes the extraction rules' maximum, about 11 % over the nominal set
# that the flow extracts with; on the R13 trial layout it read 0.35 ns worse on the worst path.
# The repairs after global routing keep the same margin.
set eco_setup_margin 0.35

# ROUTING
# No layer keeps a share free for detailed routing: shares of 0.30 on Metal2 and 0.25 on
# Metal3 overflowed global routing in the north-east, where bank 4 leaves only Metal5.
set global_route_adjustment {}
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads 7                    ;# two routes side by side on 15 cores
