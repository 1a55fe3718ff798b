# ======================================================================
# layout_options.tcl  Layout tool options beyond OpenROAD's
# ======================================================================
# Sourced by flow/settings.tcl as LAYOUT_OPTIONS, after the limits are set.

# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# and -max_sink_slew aims the leaves at four fifths of the given slew.
# -no_tree_balance keeps it from holding one tap's tree back behind
# another to spare hold cells (CTS-0957), which the flow's own balance
# would then have to match.
set tree_options    [list -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -no_tree_balance]

# Extraction keeps its result where routing left shorts
set extract_options {-allow_connection_faults}

# Diodes only, no metal bridges or spare load gates
set antenna_options {-diode_only}
