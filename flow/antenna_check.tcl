# ======================================================================
# antenna_check.tcl  Antenna check of a routed DEF by OpenROAD
# ======================================================================
# Run by OpenROAD, not by the layout tool, on the flow platform's views of
# the kit. The layout tool's check on the kit's own views passes some long
# met4 wires into small gates that this one fails.

source [file join [file dirname [info script]] settings.tcl]

# The platform's views of the kit, whose antenna rules are those that
# sign-off reads
set platform_lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform_lef_dir/sky130_fd_sc_hd.tlef
read_lef $platform_lef_dir/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob -directory $sram_views *.lef]] {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
