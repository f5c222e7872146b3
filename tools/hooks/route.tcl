# Setup, hold and limits repaired on laypnr's own extraction, routed again
# where cells were added, with the margins that sign-off's reading asks for.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -design_args [list -cap_margin $design_margin -slew_margin $design_margin] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# Router markers left after the repair
detailed_route -check_only -output_drc $build/route/drc.rpt
