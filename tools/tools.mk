# ======================================================================
# tools.mk  Commands of the synthesis, layout, simulation, equivalence tools
# ======================================================================

SYNTHESIS        := gatesyn
ROUTER           := laypnr
SIMULATOR        := poppy
EQUIVALENCE      := eqcheck

SYNTHESIS_SCRIPT := tools/synth.tcl

# A new build of the synthesis tool changes the synthesis signature
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>&1 | head -1)

# ======================================================================
# Synthesis
# ======================================================================
# $(call synthesize,OUT_DIR,LANES,SRAM_VIEW_DIR,SDC,RTL_FILES)
synthesize = $(SYNTHESIS) $(SYNTHESIS_SCRIPT) out=$(1) lanes=$(2) threads=$(FLOW_THREADS) \
             views=$(3) sdc=$(4) $(5)

# A revision of a laid-out netlist, built like the run that wrote CHOICES
# $(call synthesize_like,OUT_DIR,LANES,SRAM_VIEW_DIR,SDC,RTL_FILES,CHOICES)
synthesize_like = $(call synthesize,$(1),$(2),$(3),$(4),$(5)) like=$(6)

# ======================================================================
# Layout
# ======================================================================
# $(PNR) SCRIPT: the router sources a flow script and exits
PNR = $(ROUTER) -no_init -no_splash -exit -threads $(FLOW_THREADS)

# The hand-off views and their read-back repeat at any thread count
VIEW_PNR = $(ROUTER) -no_init -no_splash -exit -threads $(THREADS)

# Repair of routed timing, which the route stage sources after routing
export POST_ROUTE_HOOK := tools/post_route.tcl

# Options of the layout tool beyond OpenROAD's, read with the settings
export LAYOUT_OPTIONS  := tools/layout_options.tcl

# ======================================================================
# Simulation
# ======================================================================
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) $(4)

# ======================================================================
# Equivalence
# ======================================================================
# The checker refuses inputs reached through a link or lying in its own
# working folder, so each input is copied one folder below the real path
# of the working folder, and it runs there.

# The scan outputs come off both designs, since only the flow drives them.
# $(call prove_equivalence,FOLDER,NETLIST,STAGES,LANES,LIBERTY_FILES,RTL_FILES)
define prove_equivalence
rm -rf $(1) && mkdir -p $(1)/in
perl -0pe 's/,\s*scan_out(\s*\);)/$$1/; s/^(\s*)output(.*) scan_out;/$$1wire$$2 scan_out;/m' \
    $(2) > $(1)/in/netlist.v
cp -r $(3) $(1)/in/stages
for file in $(5); do cp $$file $(1)/in/; done
$(SYNTHESIS) ref --top kilsyth_vpll -G LANES=$(4) $(addprefix --lib ,$(5)) --remove-port scan_out \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(6) > $(1)/reference.log 2>&1
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: 'kilsyth_vpll'" \
    "verilog_design2_top: 'kilsyth_vpll'" \
    "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach file,$(5),'in/$(notdir $(file))'))]" \
    "mode: replace" \
    "golden_x: dont_care" \
    "coarse_cells: true" \
    "clock: ['clk', 'ring_clk']" \
    "control_rule: off" \
    "reset: {rst_n: 0, ring_rst_n: 0}" \
    "reset_cycles: 4" \
    "constants: {scan_en: 0, test_mode: 0}" \
    "hints: ['in/stages']" \
    "threads: $(THREADS)" \
    "budget_wall_s: 1500" \
    "report_json: 'report.json'" > $(1)/job.yaml
( cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 ) \
    || { tail -30 $(1)/equivalence.log; exit 1; }
tail -5 $(1)/equivalence.log
endef

empty :=
space := $(empty) $(empty)
comma := ,
