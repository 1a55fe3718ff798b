# ======================================================================
# Makefile  Build, check and sign off kilsyth_vpll
# ======================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.ONESHELL:
.DEFAULT_GOAL := synth

DESIGN        := kilsyth_vpll
BUILD         := build
OUT           := $(BUILD)/$(DESIGN)
LANES         ?= 6
THREADS       ?= 2
# Synthesis and layout repeat exactly only at a fixed thread count, and
# the recorded runs used four
FLOW_THREADS  ?= 4

CONFIG        := signoff/$(DESIGN).toml
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FUNC_SDC      := flow/constraints/func.sdc
SHIFT_SDC     := flow/constraints/shift.sdc
SDC_FILES     := $(FUNC_SDC) $(SHIFT_SDC) flow/constraints/common.sdc

CELL_LIBERTY  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_KIT      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS    := $(OUT)/sram
SRAM_LEFS     := $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lef)
SRAM_LIBERTY  := $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro)_TT_1p8V_25C.lib)

SYNTH_DIR     := $(OUT)/synth
NETLIST       := $(SYNTH_DIR)/synth.v

.PHONY: FORCE

# $(call stage_signature,STAGE,FILES,WORDS) keeps OUT/STAGE.sig, the sha256
# of the files and the words. The file is replaced only when that content
# changes, so a stage that depends on it is redone for a change of content,
# not of date. Each make writes its own temporary file, because CI runs
# several makes over the same stages at once.
define stage_signature
$(OUT)/$(1).sig: FORCE
	@mkdir -p $$(@D)
	new=$$$$(mktemp $$@.XXXXXX)
	{ sha256sum $(2); printf '%s\n' $(3); } > $$$$new
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

include tools/tools.mk
include tools/simulation.mk
include eco/eco.mk

# ======================================================================
# Layout flow
# ======================================================================
# flow/flow.mk takes the netlist, the SDC and the SRAM views from here and
# adds the stages floorplan, pdn, place, cts, route, close, final and gds.
LAYOUT_DIR    := $(OUT)
SRAM_STAMP    := $(SRAM_LEFS) $(SRAM_LIBERTY)
CI_STAGE      := final
PLACED_DEF    := $(OUT)/place/place.def

-include flow/flow.mk

# ======================================================================
# Late changes
# ======================================================================
# eco/eco.mk makes the patched source trees (eco1-source, eco2-source),
# and flow/eco.mk lays each revision out on its predecessor.
include flow/eco.mk

# ======================================================================
# SRAM views
# ======================================================================
SRAM_SOURCES  := $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(macro).lef)
$(eval $(call stage_signature,sram,flow/sram_views.py $(SRAM_SOURCES)))

.PHONY: sram
sram: $(SRAM_LEFS) $(SRAM_LIBERTY)

$(SRAM_LEFS) $(SRAM_LIBERTY) &: $(OUT)/sram.sig
	python3 flow/sram_views.py $(SRAM_VIEWS)
	touch $(SRAM_LEFS) $(SRAM_LIBERTY)

# ======================================================================
# Synthesis
# ======================================================================
SYNTH_INPUTS  := $(RTL_FILES) $(SYNTHESIS_SCRIPT) $(SDC_FILES) $(SRAM_LEFS) $(SRAM_LIBERTY)
$(eval $(call stage_signature,synth,$(SYNTH_INPUTS),LANES=$(LANES) $(SYNTHESIS_VERSION)))
$(OUT)/synth.sig: $(SRAM_LEFS) $(SRAM_LIBERTY)

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(OUT)/synth.sig
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	start=$$(date +%s)
	$(call synthesize,$(SYNTH_DIR),$(LANES),$(SRAM_VIEWS),$(FUNC_SDC),$(RTL_FILES)) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	echo "synthesis: LANES=$(LANES), $$(sed -n 's/^cells //p' $(SYNTH_DIR)/results.txt) cells," \
	     "$$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/summary.txt

# ======================================================================
# Equivalence
# ======================================================================
.PHONY: equiv equiv-final
equiv: $(NETLIST)
	$(call prove_equivalence,$(OUT)/equiv,$(NETLIST),$(SYNTH_DIR)/stages,$(LANES),$(CELL_LIBERTY) $(SRAM_LIBERTY),$(RTL_FILES))

# The last netlist of the layout flow, with its scan chains and repairs
equiv-final: $(OUT)/final/final.odb
	$(call prove_equivalence,$(OUT)/equiv-final,$(OUT)/final/final.v,$(SYNTH_DIR)/stages,$(LANES),$(CELL_LIBERTY) $(SRAM_LIBERTY),$(RTL_FILES))

# ======================================================================
# Sign-off
# ======================================================================
CI_CHECKS     := lock,design,bench,mutants,coverage

.PHONY: signoff-ci early signoff
signoff-ci: sram
	signoff run $(CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff-ci

# On the placed design where the flow has placed it, else on the netlist
early: sram
	input=$(NETLIST)
	if [[ -f $(PLACED_DEF) ]]; then input=$(PLACED_DEF); fi
	signoff run $(CONFIG) -j $(THREADS) --early $$input --out $(BUILD)/signoff-early

# The whole sign-off: the command on the final layout, then the own
# checks, then each late revision with its own configuration and checks.
# A revision's configuration runs in its patched source tree, whose design
# file names its RTL and bench. Every step runs, and the target fails if
# any failed.
OWN_CHECKS    := xcheck scan-shift floorplan-check utilization-check route-check clock-check eco-margin \
                 feed-check equiv-final
ECO_CHECKS    := check scan-shift equiv

signoff: gds
	failed=""
	signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN) || failed="signoff"
	for check in $(OWN_CHECKS); do
	    $(MAKE) $$check || failed="$$failed $$check"
	done
	for revision in $(ECO_REVISIONS); do
	    if ! $(MAKE) $$revision; then
	        failed="$$failed $$revision"
	        continue
	    fi
	    ( cd $(BUILD)/$$revision/source && signoff run signoff/$(DESIGN)_$$revision.toml -j $(THREADS) \
	          --out $(abspath $(BUILD))/signoff/$(DESIGN)_$$revision ) || failed="$$failed signoff-$$revision"
	    for check in $(ECO_CHECKS); do
	        $(MAKE) $$revision-$$check || failed="$$failed $$revision-$$check"
	    done
	done
	if [[ -n "$$failed" ]]; then
	    echo "signoff: failed: $$failed"
	    exit 1
	fi

# ======================================================================
# Hand-off views
# ======================================================================
# Each revision has its own layout folder with the stages of the base. One
# router session writes the abstract, keep-out, pin order, netlists and
# SDC of each mode, and one more for each corner writes that corner's
# timing models with no other corner loaded. Every view is then read back
# by the tool that uses it.
REVISIONS     := base eco1 eco2
REVISION      ?= base
ifeq ($(filter $(REVISION),$(REVISIONS)),)
    $(error REVISION $(REVISION) is none of $(REVISIONS))
endif
REVISION_DIR  := $(if $(filter base,$(REVISION)),$(OUT),$(OUT)_$(REVISION))
VIEWS_DIR     ?= $(REVISION_DIR)/views
# The base's last routed stage is close, a revision's is its own route
PARASITICS    := $(if $(filter base,$(REVISION)),close,route)
VIEW_CORNERS  := slow fast
VIEW_POINTS   := ss_100C_1v60 ff_n40C_1v95
VIEW_MODES    := func shift
VIEW_INPUTS   := $(addprefix $(REVISION_DIR)/,final/final.odb final/final.gds \
                 $(foreach corner,$(VIEW_CORNERS),$(PARASITICS)/$(corner).spef))
VIEW_FILES    := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _pg.v _pins.csv _keepout.def) \
                 $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
                 $(foreach mode,$(VIEW_MODES),$(foreach point,$(VIEW_POINTS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(point).lib)) \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
                 $(addprefix $(VIEWS_DIR)/constraints/,$(notdir $(SDC_FILES)))
TIMER         ?= sta -no_init -no_splash -exit

# $(call timed_session,NAME,COMMAND) runs COMMAND into run/NAME.log and
# adds its wall time to run/times.txt
define timed_session
	start=$$(date +%s)
	$(2) > $(VIEWS_DIR)/run/$(1).log 2>&1 \
	    || { tail -30 $(VIEWS_DIR)/run/$(1).log; echo "views: $(1) failed, log in $(VIEWS_DIR)/run/$(1).log"; exit 1; }
	printf '%-18s %5d s\n' $(1) $$(( $$(date +%s) - start )) | tee -a $(VIEWS_DIR)/run/times.txt
endef

.PHONY: views views-check $(addprefix views-,$(REVISIONS))
$(addprefix views-,$(REVISIONS)): views-%:
	$(MAKE) views REVISION=$*

views: $(if $(filter base,$(REVISION)),gds)
	@for file in $(VIEW_INPUTS); do
	    [[ -s $$file ]] || { echo "views: revision $(REVISION) has no $$file"; exit 1; }
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/run
	for corner in "" $(VIEW_CORNERS); do
	    session=$${corner:-physical}
	    $(call timed_session,$$session,LAYOUT_DIR=$(REVISION_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_PARASITICS=$(PARASITICS) VIEW_CORNER=$$corner VIEW_THREADS=$(THREADS) $(VIEW_PNR) flow/views.tcl)
	done
	cp $(REVISION_DIR)/final/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	for corner in $(VIEW_CORNERS); do
	    cp $(REVISION_DIR)/$(PARASITICS)/$$corner.spef $(VIEWS_DIR)/$(DESIGN)_$$corner.spef
	done
	mkdir -p $(VIEWS_DIR)/constraints
	cp $(SDC_FILES) $(VIEWS_DIR)/constraints/
	$(check_views)

# The views of VIEWS_DIR read back: the abstract with the keep-out and pin
# order, both netlists linked, each SPEF and SDC on the linked netlist, the
# timing models in the timer and the GDS against the die
define check_views
	@mkdir -p $(VIEWS_DIR)/run
	rm -f $(VIEWS_DIR)/run/check-*.log
	missing=0
	for file in $(VIEW_FILES); do
	    if [[ ! -s $$file ]]; then
	        echo "views: $$file is missing or empty"
	        missing=$$(( missing + 1 ))
	    fi
	done
	if (( missing > 0 )); then
	    exit 1
	fi
	export VIEWS_DIR=$(VIEWS_DIR)
	$(call timed_session,check-abstract,VIEW_CHECK=abstract $(VIEW_PNR) flow/check_views.tcl)
	$(call timed_session,check-netlist-pg,VIEW_CHECK=netlist VIEW_NETLIST=_pg.v $(VIEW_PNR) flow/check_views.tcl)
	for corner in $(VIEW_CORNERS); do
	    $(call timed_session,check-netlist-$$corner,VIEW_CHECK=netlist VIEW_NETLIST=.v VIEW_CORNER=$$corner VIEW_TIMING=1 $(VIEW_PNR) flow/check_views.tcl)
	done
	for model in $(foreach mode,$(VIEW_MODES),$(foreach point,$(VIEW_POINTS),$(mode)_$(point))); do
	    $(call timed_session,check-$$model,VIEW_CHECK=liberty VIEW_LIBERTY=_$$model.lib $(TIMER) flow/check_views.tcl)
	done
	$(call timed_session,check-gds,$(KLAYOUT) -zz -rd gds=$(VIEWS_DIR)/$(DESIGN).gds -rd die_def=$(VIEWS_DIR)/$(DESIGN)_keepout.def -rd top=$(DESIGN) -r flow/check_gds.py)
	grep -h '^check_' $(VIEWS_DIR)/run/check-*.log
	echo "views: $(words $(VIEW_FILES)) views of revision $(REVISION) in $(VIEWS_DIR) read back"
endef

views-check:
	$(check_views)

# ======================================================================
# CI
# ======================================================================
# The simulations run beside the layout flow, the early check beside the
# stages after placement, and the checks of the layout side by side once
# the flow ends. Each step keeps its log in CI_DIR, and CI fails if any
# step fails or is not run. CI_MAKE runs the steps, and tests/ci puts
# stand-ins in its place.
CI_DIR        := $(BUILD)/ci
CI_MAKE       := $(MAKE)

.PHONY: ci
ci:
	@test -f flow/flow.mk || { echo "ci: flow/flow.mk is missing, so the layout flow can't run"; exit 1; }
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)

	# Thread shares
	# The flow keeps its fixed count, and the steps beside it share the rest
	side=$$(( $(THREADS) - $(FLOW_THREADS) ))
	signoff_threads=$$(( side > 3 ? side - 2 : 1 ))
	equiv_threads=$$(( side > 4 ? side - 3 : 1 ))
	echo "ci: $(THREADS) threads, flow $(FLOW_THREADS), sign-off $$signoff_threads," \
	     "early and simulations 2, equivalence $$equiv_threads"

	# Step control
	# Each step runs in a process group of its own, so that an interrupted
	# CI stops every tool that a step started.
	set -m
	declare -A job began result
	passed=0
	failed=()
	start() {
	    local name=$$1
	    shift
	    began[$$name]=$$SECONDS
	    ( "$$@" ) > $(CI_DIR)/$$name.log 2>&1 &
	    job[$$name]=$$!
	    echo "ci: $$name started at $$SECONDS s"
	}
	finish() {
	    local name
	    for name; do
	        if [[ -z "$${job[$$name]:-}" ]]; then
	            failed+=("$$name")
	            echo "==== $$name FAILED: not run"
	        elif wait "$${job[$$name]}"; then
	            result[$$name]=pass
	            passed=$$(( passed + 1 ))
	            echo "==== $$name passed in $$(( SECONDS - began[$$name] )) s"
	            cat $(CI_DIR)/$$name.log
	        else
	            failed+=("$$name")
	            echo "==== $$name FAILED in $$(( SECONDS - began[$$name] )) s, last lines of $(CI_DIR)/$$name.log"
	            tail -n 60 $(CI_DIR)/$$name.log
	        fi
	        unset "job[$$name]"
	    done
	}
	stop() {
	    local group
	    for group in "$${job[@]}"; do
	        kill -TERM -- "-$$group" 2> /dev/null || true
	    done
	}
	trap stop EXIT
	trap 'exit 1' INT TERM HUP

	# An own check that fails is open, not failed, while signoff/pending
	# lists its name and the check printed its measured miss as a line
	# "NAME: MISS". A crash or a missing input prints no such line, and so
	# fails even when listed. A listed check that passes fails, so that its
	# row is removed.
	own_check() {
	    local listed=0 status=0 output
	    if grep -q "^$$1[[:space:]]" signoff/pending; then
	        listed=1
	    fi
	    output=$$($(CI_MAKE) $$1 2>&1) || status=$$?
	    echo "$$output"
	    if (( status == 0 )); then
	        if (( listed )); then
	            echo "$$1: passes, remove its row from signoff/pending"
	            return 1
	        fi
	    elif (( listed )) && grep -q "^$$1: MISS" <<< "$$output"; then
	        echo "$$1: OPEN, listed in signoff/pending"
	    else
	        if (( listed )); then
	            echo "$$1: listed in signoff/pending, but failed with no measured miss"
	        fi
	        return 1
	    fi
	}

	# SRAM views
	# Made before the branches start, because every branch reads them
	$(CI_MAKE) sram

	# Simulations and placement
	start signoff-ci $(CI_MAKE) signoff-ci THREADS=$$signoff_threads
	start xcheck $(CI_MAKE) xcheck THREADS=2
	start place $(CI_MAKE) synth place
	finish place

	# Placed design and the rest of the flow
	if [[ "$${result[place]:-}" == pass ]]; then
	    start early $(CI_MAKE) early THREADS=2
	    start feed-check $(CI_MAKE) feed-check
	    start $(CI_STAGE) $(CI_MAKE) $(CI_STAGE)
	fi
	finish signoff-ci xcheck early feed-check $(CI_STAGE)

	# Final layout
	if [[ "$${result[$(CI_STAGE)]:-}" == pass ]]; then
	    start eco-margin $(CI_MAKE) eco-margin
	    start route-check own_check route-check
	    start floorplan-check own_check floorplan-check
	    start utilization-check own_check utilization-check
	    start clock-check own_check clock-check
	    start scan-shift $(CI_MAKE) scan-shift THREADS=2
	    start equiv-final $(CI_MAKE) equiv-final THREADS=$$equiv_threads
	fi
	finish eco-margin route-check floorplan-check utilization-check clock-check scan-shift equiv-final

	# Verdict
	echo "ci: $$passed passed, $${#failed[@]} failed"
	if (( $${#failed[@]} )); then
	    echo "ci: failed steps: $${failed[*]}"
	    exit 1
	fi

.PHONY: clean
clean:
	rm -rf $(OUT) $(BUILD)/signoff-ci $(BUILD)/signoff-early $(CI_DIR)
