# ROUTED TIMING REPAIR
# laypnr's own loop: extract, repair setup, hold and limits, route the touched nets again and
# keep a round only where it gains. Hold keeps the margin of the hold stages.
repair_routed_timing -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::env(RC_RULES) -allow_connection_faults] \
  -route_args $::env(ECO_ROUTE_ARGS)

# LAST MARKERS
puts "eco: [finish_route] router violations left after finish_route"
detailed_route -check_only -output_drc $::env(LAYOUT_DIR)/6_1_eco_drc.rpt
