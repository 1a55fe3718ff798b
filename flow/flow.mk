# ======================================================================
# flow.mk  Layout stage rules
# ======================================================================
# The place-and-route tool runs as $(PNR) SCRIPT, which is defined with
# the other tools. Each stage starts from the database that the one
# before saved.

DESIGN       ?= kilsyth_vpll
LAYOUT_DIR   ?= build/$(DESIGN)
NETLIST      ?= $(LAYOUT_DIR)/synth/synth.v
SRAM_VIEWS   ?= $(LAYOUT_DIR)/sram
SRAM_STAMP   ?=
FUNC_SDC     ?= flow/constraints/func.sdc
SHIFT_SDC    ?= flow/constraints/shift.sdc
LAYOUT_VIEW  ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
KLAYOUT      ?= klayout
PYTHON       ?= python3

export LAYOUT_DIR NETLIST SRAM_VIEWS FUNC_SDC SHIFT_SDC

CELL_LEFS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef
FLOW_COMMON  := flow/settings.tcl flow/setup.tcl $(LAYOUT_OPTIONS)

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------
FLOORPLAN_IN := $(NETLIST) $(FUNC_SDC) $(SHIFT_SDC) $(SRAM_STAMP) $(FLOW_COMMON) \
                flow/scan.tcl flow/floorplan.tcl
PDN_IN       := $(LAYOUT_DIR)/floorplan/floorplan.odb $(FLOW_COMMON) flow/pdn.tcl
PLACE_IN     := $(LAYOUT_DIR)/pdn/pdn.odb $(FLOW_COMMON) flow/scan.tcl flow/place.tcl
CTS_IN       := $(LAYOUT_DIR)/place/place.odb $(FLOW_COMMON) flow/cts.tcl
GROUTE_IN    := $(LAYOUT_DIR)/cts/cts.odb $(FLOW_COMMON) flow/groute.tcl flow/clock_balance.tcl
ROUTE_IN     := $(LAYOUT_DIR)/groute/groute.odb $(FLOW_COMMON) flow/route.tcl flow/antenna_check.tcl \
                flow/extract.tcl $(POST_ROUTE_HOOK)
CLOSE_IN     := $(LAYOUT_DIR)/route/route.odb $(FLOW_COMMON) flow/close.tcl flow/antenna_check.tcl \
                flow/extract.tcl
FINAL_IN     := $(LAYOUT_DIR)/close/close.odb $(FLOW_COMMON) flow/finish.tcl flow/fill.tcl

# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs changes,
# because its signature file is rewritten only then. The new signature
# goes to a temporary file of its own, so that makes running side by side
# never read one another's half-written file.
define signature
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(filter-out FORCE,$^) > $$new && \
	    { if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi; }
endef

define run_stage
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "layout: $(1)"
	@$(PNR) flow/$(2).tcl > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 \
	    || (tail -n 30 $(LAYOUT_DIR)/$(1)/$(1).log; echo "layout: $(1) failed"; exit 1)
	@cat $(LAYOUT_DIR)/$(1)/reports/summary.rpt
endef

.PHONY: floorplan pdn place cts groute route close final gds layout-picture floorplan-check utilization-check route-check eco-margin feed-points feed-check clock-check FORCE
FORCE:

$(LAYOUT_DIR)/floorplan/inputs.sig: $(FLOORPLAN_IN) FORCE
	$(signature)
$(LAYOUT_DIR)/floorplan/floorplan.odb: $(LAYOUT_DIR)/floorplan/inputs.sig
	$(call run_stage,floorplan,floorplan)

$(LAYOUT_DIR)/pdn/inputs.sig: $(PDN_IN) FORCE
	$(signature)
$(LAYOUT_DIR)/pdn/pdn.odb: $(LAYOUT_DIR)/pdn/inputs.sig
	$(call run_stage,pdn,pdn)

$(LAYOUT_DIR)/place/inputs.sig: $(PLACE_IN) FORCE
	$(signature)
$(LAYOUT_DIR)/place/place.odb: $(LAYOUT_DIR)/place/inputs.sig
	$(call run_stage,place,place)

$(LAYOUT_DIR)/cts/inputs.sig: $(CTS_IN) FORCE
	$(signature)
$(LAYOUT_DIR)/cts/cts.odb: $(LAYOUT_DIR)/cts/inputs.sig
	$(call run_stage,cts,cts)

$(LAYOUT_DIR)/groute/inputs.sig: $(GROUTE_IN) FORCE
	$(signature)
$(LAYOUT_DIR)/groute/groute.odb: $(LAYOUT_DIR)/groute/inputs.sig
	$(call run_stage,groute,groute)

$(LAYOUT_DIR)/route/inputs.sig: $(ROUTE_IN) FORCE
	$(signature)
$(LAYOUT_DIR)/route/route.odb: $(LAYOUT_DIR)/route/inputs.sig
	$(call run_stage,route,route)

$(LAYOUT_DIR)/close/inputs.sig: $(CLOSE_IN) FORCE
	$(signature)
$(LAYOUT_DIR)/close/close.odb: $(LAYOUT_DIR)/close/inputs.sig
	$(call run_stage,close,close)

$(LAYOUT_DIR)/final/inputs.sig: $(FINAL_IN) FORCE
	$(signature)
$(LAYOUT_DIR)/final/final.odb: $(LAYOUT_DIR)/final/inputs.sig
	$(call run_stage,final,finish)

# Each stage writes its DEF beside its database
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
$(LAYOUT_DIR)/final/final.gds: $(LAYOUT_DIR)/final/final.odb flow/gds.py
	$(KLAYOUT) -zz -rd def_file=$(LAYOUT_DIR)/final/final.def -rd gds=$@ \
	    -rd views=$(SRAM_VIEWS) -r flow/gds.py

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
floorplan: $(LAYOUT_DIR)/floorplan/floorplan.odb
pdn:       $(LAYOUT_DIR)/pdn/pdn.odb
place:     $(LAYOUT_DIR)/place/place.odb
cts:       $(LAYOUT_DIR)/cts/cts.odb
groute:    $(LAYOUT_DIR)/groute/groute.odb
route:     $(LAYOUT_DIR)/route/route.odb
close:     $(LAYOUT_DIR)/close/close.odb
final:     $(LAYOUT_DIR)/final/final.odb
gds:       $(LAYOUT_DIR)/final/final.gds

# Picture of the latest placed stage, or of PICTURE_STAGE
PICTURE_STAGE ?= place
layout-picture: $(LAYOUT_DIR)/$(PICTURE_STAGE)/$(PICTURE_STAGE).odb
	PICTURE_STAGE=$(PICTURE_STAGE) $(LAYOUT_VIEW) flow/picture.tcl

# Final layout held to the floorplan and scan targets, or the DEF that
# CHECK_DEF names; the starting utilization has a check of its own
CHECK_DEF ?= $(LAYOUT_DIR)/final/final.def
floorplan-check: $(CHECK_DEF) flow/check_floorplan.py
	$(PYTHON) flow/check_floorplan.py $(CHECK_DEF) --facts $(LAYOUT_DIR)/floorplan/floorplan.json \
	    --settings flow/settings.tcl --lef $(CELL_LEFS) $(wildcard $(SRAM_VIEWS)/*.lef)

utilization-check: $(LAYOUT_DIR)/floorplan/floorplan.odb flow/check_utilization.py
	$(PYTHON) flow/check_utilization.py $(LAYOUT_DIR)/floorplan/floorplan.json

# Feed points of the power grid, which the sign-off configuration reads
# from its committed copy
FEEDS_COPY ?= signoff/kilsyth_vpll.feeds.toml
feed-points: $(LAYOUT_DIR)/pdn/pdn.odb
	cp $(LAYOUT_DIR)/pdn/reports/feed_points.toml $(FEEDS_COPY)
feed-check: $(LAYOUT_DIR)/pdn/pdn.odb
	cmp $(LAYOUT_DIR)/pdn/reports/feed_points.toml $(FEEDS_COPY) \
	    || { echo "feed-check: $(FEEDS_COPY) differs from the grid, run make feed-points"; exit 1; }

# Closed design held to the CI bars, with the route stage's router count
# carried in the close stage's report
route-check: $(LAYOUT_DIR)/close/close.odb flow/check_route.py
	$(PYTHON) flow/check_route.py $(LAYOUT_DIR)/close/reports/checks.rpt

# Setup slack kept for the variance-floor change, on the closed design
# unless MARGIN_STAGE names an earlier stage
MARGIN_STAGE ?= close
export MARGIN_STAGE
eco-margin: $(LAYOUT_DIR)/$(MARGIN_STAGE)/$(MARGIN_STAGE).odb
	$(PNR) flow/eco_margin.tcl

# Clock latency and skew of the final layout, or of CLOCK_CHECK_STAGE, at
# both corners, one corner a session. CLOCK_LATENCY_MAX and
# CLOCK_SKEW_MAX replace the targets.
CLOCK_CHECK_STAGE ?= final
export CLOCK_CHECK_STAGE
clock-check: $(LAYOUT_DIR)/$(CLOCK_CHECK_STAGE)/$(CLOCK_CHECK_STAGE).odb flow/clock_check.tcl
	@failed=""
	missed=""
	for corner in slow fast; do
	    report=$(LAYOUT_DIR)/$(CLOCK_CHECK_STAGE)/reports/clock_check_$$corner.rpt
	    log=$(LAYOUT_DIR)/$(CLOCK_CHECK_STAGE)/clock_check_$$corner.log
	    rm -f $$report
	    status=0
	    CLOCK_CHECK_CORNER=$$corner $(PNR) flow/clock_check.tcl > $$log 2>&1 || status=$$?
	    verdict=""
	    if [[ -f $$report ]]; then
	        cat $$report
	        verdict=$$(grep -E '^(PASS|FAIL)$$' $$report | tail -n 1 || true)
	    else
	        tail -n 20 $$log
	    fi
	    # A miss is a report that gives its figures over their targets; no
	    # report or verdict is a failure
	    if [[ $$verdict == PASS && $$status == 0 ]]; then
	        continue
	    elif [[ $$verdict == FAIL && $$status != 0 ]] && grep -q ' over ' $$report; then
	        missed="$$missed $$corner"
	    else
	        failed="$$failed $$corner"
	    fi
	done
	if [[ -n "$$failed" ]]; then
	    echo "clock-check: FAIL, no verdict at$$failed"
	    exit 1
	fi
	if [[ -n "$$missed" ]]; then
	    echo "clock-check: MISS, targets missed at$$missed"
	    exit 1
	fi
