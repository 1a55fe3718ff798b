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
# not of date.
define stage_signature
$(OUT)/$(1).sig: FORCE
	@mkdir -p $$(@D)
	{ sha256sum $(2); printf '%s\n' $(3); } > $$@.new
	if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

include tools/tools.mk
include tools/simulation.mk
include eco/eco.mk

# ======================================================================
# Layout flow
# ======================================================================
# flow/flow.mk takes the netlist, the SDC and the SRAM views from here and
# adds the stages floorplan, pdn, place, cts, route, final and gds.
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
CI_CHECKS     := lock,design,bench,mutants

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
OWN_CHECKS    := xcheck scan-shift floorplan-check route-check eco-margin feed-check equiv-final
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
# One router session writes the abstract, the netlists and the SDC of each
# mode, and one more for each corner writes that corner's timing models
# with no other corner loaded.
VIEWS_DIR     := $(OUT)/views
VIEW_CORNERS  := slow fast
VIEW_POINTS   := ss_100C_1v60 ff_n40C_1v95
VIEW_MODES    := func shift
VIEW_FILES    := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _pg.v) \
                 $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
                 $(foreach mode,$(VIEW_MODES),$(foreach point,$(VIEW_POINTS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(point).lib)) \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
                 $(addprefix $(VIEWS_DIR)/constraints/,$(notdir $(SDC_FILES)))

.PHONY: views
views: gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/run
	for corner in "" $(VIEW_CORNERS); do
	    log=$(VIEWS_DIR)/run/$${corner:-physical}.log
	    start=$$(date +%s)
	    VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $$log 2>&1 \
	        || { tail -30 $$log; echo "views: $${corner:-physical} session failed"; exit 1; }
	    echo "views: $${corner:-physical} session, $$(( $$(date +%s) - start )) s"
	done
	cp $(LAYOUT_DIR)/final/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	for corner in $(VIEW_CORNERS); do
	    cp $(LAYOUT_DIR)/route/$$corner.spef $(VIEWS_DIR)/$(DESIGN)_$$corner.spef
	done
	mkdir -p $(VIEWS_DIR)/constraints
	cp $(SDC_FILES) $(VIEWS_DIR)/constraints/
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
	echo "views: $(words $(VIEW_FILES)) views in $(VIEWS_DIR)"

# ======================================================================
# CI
# ======================================================================
# An own check that fails is open, not failed, while signoff/pending lists
# its name. A listed check that passes fails, so that its row is removed.
define own_check
	if $(MAKE) $(1); then \
	    if grep -q '^$(1)[[:space:]]' signoff/pending; then \
	        echo "$(1): passes, remove its row from signoff/pending"; exit 1; \
	    fi; \
	elif grep -q '^$(1)[[:space:]]' signoff/pending; then \
	    echo "$(1): OPEN, listed in signoff/pending"; \
	else \
	    exit 1; \
	fi
endef

.PHONY: ci
ci:
	test -f flow/flow.mk || { echo "ci: flow/flow.mk is missing, so the layout flow can't run"; exit 1; }
	$(MAKE) signoff-ci
	$(MAKE) xcheck
	$(MAKE) synth
	$(MAKE) $(CI_STAGE)
	$(MAKE) early
	$(MAKE) eco-margin
	$(MAKE) feed-check
	$(call own_check,floorplan-check)
	$(call own_check,route-check)
	$(MAKE) scan-shift
	$(MAKE) equiv-final

.PHONY: clean
clean:
	rm -rf $(OUT) $(BUILD)/signoff-ci $(BUILD)/signoff-early
