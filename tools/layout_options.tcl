# ======================================================================
# layout_options.tcl  Layout tool options beyond OpenROAD's
# ======================================================================
# Sourced by flow/settings.tcl as LAYOUT_OPTIONS, after the limits are set.

# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# and -max_sink_slew aims the leaves at four fifths of the given slew.
set tree_options    [list -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew]

# Extraction keeps its result where routing left shorts
set extract_options {-allow_connection_faults}

# Diodes only, no metal bridges or spare load gates
set antenna_options {-diode_only}

# laypnr's set_net_routing -max_length has the routers take a net first
# and give way last, which bounds the clock tree's upper nets
proc bound_net_length {nets length} {
    set_net_routing -max_length $length $nets
}
