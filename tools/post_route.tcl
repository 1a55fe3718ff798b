# ======================================================================
# post_route.tcl  Repair of routed timing by the router
# ======================================================================
# Sourced by flow/route.tcl after detailed routing, as POST_ROUTE_HOOK.
# laypnr's repair_routed_timing extracts, repairs, routes the changes
# again and takes back any round that made things worse. It extracts
# with the slow corner's rules, so hold keeps the flow's hold margin.

repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file [dict get $::corner_rules slow]] \
    -design_args [list -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin] \
    -route_args [list -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer]
