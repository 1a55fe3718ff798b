# ======================================================================
# settings.tcl  Layout settings by stage
# ======================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------
set design             kilsyth_vpll
set layout_dir         [setting LAYOUT_DIR build/$design]
set netlist            [setting NETLIST $layout_dir/synth/synth.v]
set sram_views         [setting SRAM_VIEWS $layout_dir/sram]
set flow_modes         [list \
    func  [setting FUNC_SDC  flow/constraints/func.sdc] \
    shift [setting SHIFT_SDC flow/constraints/shift.sdc]]

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------
set kit_dir            $::env(PDK_ROOT)/sky130A
set cell_dir           $kit_dir/libs.ref/sky130_fd_sc_hd
set tech_lef           $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs          [list $cell_dir/lef/sky130_fd_sc_hd.lef $cell_dir/lef/sky130_ef_sc_hd.lef]
set tracks_file        $kit_dir/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set wire_rc_file       [setting WIRE_RC $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl]
set corner_libs        [dict create \
    slow $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corner_rules       [dict create \
    slow $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    fast $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# Resistance of one cut in ohms, from the extraction section of the kit's
# Magic technology file. The technology LEF gives the cuts none, so
# extraction without them leaves the vias out of every net's resistance.
set cut_resistance     [dict create mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38]

# Low-power, probe and delay cells stay out of repair. Two delay cells
# are freed again for hold repair once the clock tree stands.
set dont_use           {
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate4sd*
    sky130_fd_sc_hd__dlymetal6s*
}
set hold_cells         {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd3_1}

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------
set threads            4
set place_seed         1
# Registers whose output, through a few gates, fans out over the whole
# die: they are held in its middle during global placement (place.tcl)
set centred_registers  {u_rst_sync.stage1* u_rst_sync.stage2*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set site               unithd
set tap_cell           sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance       14
set tie_cell           sky130_fd_sc_hd__conb_1
set padded_cells       [list $tie_cell sky130_fd_sc_hd__and2_0]
set port_buffer        sky130_fd_sc_hd__buf_4
set pin_layer_h        met3
set pin_layer_v        met2
set bank_master        sky130_sram_2kbyte_1rw1r_32x512_8
set memory_master      sky130_sram_1kbyte_1rw1r_32x256_8

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set power_net          vccd1
set ground_net         vssd1
set supply_volts       1.80
set ir_budget          0.03
set block_power        0.250

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set place_density      0.65
set place_density_most 0.70
set repair_room        3
# Density limit (%) of the channels and gaps kept for the memory pins,
# for global placement (place.tcl)
set channel_density    15
set test_pins          {scan_en test_mode}
set scan_chains_clk    16
set scan_chains_ring   1
set repair_slew_margin 20
set repair_cap_margin  20
set setup_margin       0.05

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
set clock_root_buffer  sky130_fd_sc_hd__clkbuf_16
set clock_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_trunk_cell   sky130_fd_sc_hd__clkinv_16
set clock_tap_sinks    600
# Trunk nodes stand this far from every macro (um), and a cut of the
# trunk off the median leaves each half at least clock_cut_share
set clock_node_clearance 40
set clock_cut_share    0.3
# A trunk inverter over the slew limit on its global route gives each
# node farther than this (um) a copy of its own
set clock_split_reach  100
# Length bound on the clock nets above the leaves: this share of the
# star from driver to loads plus an allowance in um
set clock_length_share 1.2
set clock_length_allowance 50
# The balance aims at the latest tap, but no more than this (ns) after
# the taps' median; a later tap is left for the report
set clock_aim_reach    1.0
# Longest stretch of the wire from the clock pin to the trunk's root, um
set clock_root_span    1000
set clock_leaf_sinks   24
set clock_leaf_cell    sky130_fd_sc_hd__clkbuf_16
# A leaf's or gate's sinks span at most this (um, width plus height)
set clock_leaf_span    200
# A gate drives fewer sinks than a leaf buffer, being weaker
set clock_gate_sinks   12
# A gate whose registers spread wider (um, width plus height) is copied
# as leaf drivers; the others stay whole, each with a tree of its own
# hung on the trunk, at most clock_gate_fanout cells below the gate
set clock_gate_copy_spread 100000
# A whole gate whose registers spread wider drives a trunk of its own
set clock_gate_trunk_spread 1500
set clock_gate_trunk_depth 3
set clock_gate_fanout  4
set clock_mid_fanout   4
set clock_mid_fanout_max 8
set clock_mid_span     300
set clock_tap_fanout   12
set clock_mid_cell     sky130_fd_sc_hd__clkbuf_16
set clock_pad_buffer   sky130_fd_sc_hd__clkbuf_8
set clock_pad_step     0.25
set clock_pad_rounds   12
set clock_trim         0.15
set clock_tap_trim_cell sky130_fd_sc_hd__clkinv_8
set clock_trim_cells   {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set clock_max_skew     0.15
set clock_sink_slew    0.24
# Slew limits at ss_100C_1v60 for a driver that a trim makes weaker: at
# register and SRAM clock pins 0.20 ns, since the slew at tt_025C_1v80 is
# about two thirds of it (1.51 on the estimates of run route-t3p) and
# sign-off allows 150 ps there; on nets into tree cells 0.45 ns
set clock_sink_slew_limit 0.20
set clock_tree_slew_limit 0.45
set clock_sink_cluster 30
set hold_margin        0.10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
set signal_layers      met1-met4
set clock_layers       met3-met4
set layer_adjust       {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set diode_cell         sky130_fd_sc_hd__diode_2
set antenna_margin     30
set antenna_checker    [setting ANTENNA_CHECKER "openroad -no_splash -exit"]
set antenna_diodes     2
# A diode_2 (0.4347 um2 of diffusion) raises the side-area ratio that the
# kit allows on met1 to met4 by 174: 400 per um2 of diffusion, from its
# limits of 2,609 at 0.0225 um2 and 11,600 at 22.5 um2.
set antenna_diode_gain 174
set extractor          [setting EXTRACTOR "openroad -no_splash -exit"]
set route_time_limit   2400
set post_route_hook    [setting POST_ROUTE_HOOK ""]

# ----------------------------------------------------------------------
# Options of the layout tool
# ----------------------------------------------------------------------
# Options beyond OpenROAD's own, which the tool layer fills in from the
# limits above when its file is named
set tree_options       {}
set extract_options    {}
set antenna_options    {}
set tool_options       [setting LAYOUT_OPTIONS ""]
if {$tool_options ne ""} {
    source $tool_options
}

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------
# The kit's 12-site decap of the ef library is a black box to LVS, where
# it would cut the rows' n-well into pieces without a tap.
set decap_cells        {sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
                        sky130_fd_sc_hd__decap_3}
set fill_cells         {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
                        sky130_fd_sc_hd__fill_1}
