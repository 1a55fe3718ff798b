# ======================================================================
# extract.tcl  Extraction of a routed DEF by OpenROAD
# ======================================================================
# Run by OpenROAD, not by the layout tool, on the flow platform's views of
# the kit, with the kit's resistance for each cut. On the layout of run
# route-final the layout tool's own extraction gave the long nets about
# 10% less capacitance than OpenROAD's, and its timing was 0.19 ns better
# on the worst path; the stages after routing time on this extraction.

source [file join [file dirname [info script]] settings.tcl]

set platform_lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform_lef_dir/sky130_fd_sc_hd.tlef
read_lef $platform_lef_dir/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob -directory $sram_views *.lef]] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
        error "extract: no layer $layer in the technology"
    }
    $found setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
