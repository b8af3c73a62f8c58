# ROUTED TIMING REPAIR
# laypnr's own loop: extract, repair setup, hold and limits, route the touched nets again and
# keep a round only where it gains. Hold keeps the margin of the hold stages, setup the ECO's
# margin, and the limits 15 % for the maximum-RC corner. Rounds go on for any gain: without
# -all_gains the first round was undone for too little gain at -0.686 ns (R13 trials).
# The repair weighs area against slack. The R13 ECO stopped at +0.103 ns of its 0.35 ns aim with
# 40 % of the core free, its rounds marked as gaining less than their area: area counts for
# little here, so it may spend 20 % of area per period, in more rounds.
set_opt_config -area_per_period 20 -effort high
repair_routed_timing -hold_margin $::hold_margin -setup_margin $::eco_setup_margin -all_gains -more_rounds \
  -design_args [list -cap_margin 15 -slew_margin 15] \
  -extract_args [list -ext_model_file $::env(RC_RULES) -allow_connection_faults] \
  -route_args $::env(ECO_ROUTE_ARGS)

# LAST MARKERS
puts "eco: [finish_route] router violations left after finish_route"
detailed_route -check_only -output_drc $::env(LAYOUT_DIR)/$::env(ECO_TO)_drc.rpt
