# ======================================================================
# eco.mk  Late logic changes patched into the routed layout
# ======================================================================
# Each revision is synthesized from its patched source tree, compared
# with the netlist of its predecessor, and patched into the predecessor's
# routed database. eco1 follows the base layout, eco2 follows eco1.

ECO_REVISIONS   := eco1 eco2
ECO_PREDECESSOR := eco1=$(OUT) eco2=$(BUILD)/$(DESIGN)_eco1
# The predecessor's last routed stage: the base's close stage, or the
# route stage that a revision writes
ECO_FROM_STAGE  := eco1=close eco2=route
ECO_LIBERTY     := $(firstword $(CELL_LIBERTY))
ECO_LEFS        := $(CELL_LEFS) $(SRAM_LEFS)
ECO_CHECK_MOVED ?= 400

eco_dir         = $(BUILD)/$(DESIGN)_$(1)
eco_from        = $(patsubst $(1)=%,%,$(filter $(1)=%,$(ECO_PREDECESSOR)))
eco_stage       = $(patsubst $(1)=%,%,$(filter $(1)=%,$(ECO_FROM_STAGE)))
eco_routed      = $(call eco_from,$(1))/$(call eco_stage,$(1))/$(call eco_stage,$(1))
eco_source      = $(BUILD)/$(1)/source
eco_rtl         = $(addprefix $(call eco_source,$(1))/,$(shell python3 -c 'import json, sys; \
                  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call eco_source,$(1))/design.json 2>/dev/null))

.PHONY: $(ECO_REVISIONS) $(addsuffix -equiv,$(ECO_REVISIONS)) \
        $(addsuffix -scan-shift,$(ECO_REVISIONS)) $(addsuffix -check,$(ECO_REVISIONS)) \
        $(addsuffix -frozen,$(ECO_REVISIONS))

# ----------------------------------------------------------------------
# Rules of one revision
# ----------------------------------------------------------------------
define eco_rules
$(1): $(1)-source
	$$(MAKE) $(call eco_dir,$(1))/final/final.gds

# Synthesis, built like the predecessor's netlist
$(call eco_dir,$(1))/synth.sig: $(call eco_from,$(1))/synth/synth.v FORCE
	@mkdir -p $$(@D)
	test -f $(call eco_source,$(1))/.patched || { echo "$(1): no patched source, run make $(1)-source"; exit 1; }
	{ sha256sum $(call eco_rtl,$(1)) $(SYNTHESIS_SCRIPT) $(SDC_FILES) $(SRAM_LEFS) $(SRAM_LIBERTY) \
	      $(call eco_from,$(1))/synth/choices.txt; \
	  printf '%s\n' LANES=$(LANES) $(SYNTHESIS_VERSION); } > $$@.new
	if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(call eco_dir,$(1))/synth/synth.v: $(call eco_dir,$(1))/synth.sig
	rm -rf $$(@D) && mkdir -p $$(@D)
	start=$$$$(date +%s)
	$(call synthesize_like,$$(@D),$(LANES),$(SRAM_VIEWS),$(FUNC_SDC),$(call eco_rtl,$(1)),$(call eco_from,$(1))/synth/choices.txt) \
	    > $$(@D)/synth.log 2>&1 \
	    || { tail -30 $$(@D)/synth.log; exit 1; }
	echo "synthesis: $(1), $$$$(sed -n 's/^cells //p' $$(@D)/results.txt) cells," \
	     "$$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/summary.txt

# Patch: changed register inputs, their new cones, new and removed flops
$(call eco_dir,$(1))/patch/patch.tcl: $(call eco_dir,$(1))/synth/synth.v $(call eco_from,$(1))/final/final.odb \
        flow/eco_patch.py
	python3 flow/eco_patch.py --old $(call eco_from,$(1))/synth/synth.v --new $$< \
	    --routed $(call eco_from,$(1))/final/final.v \
	    --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(1) --out $$(@D)

# Layout: patch, placement, route, extraction and fill in one session
$(call eco_dir,$(1))/final/inputs.sig: $(call eco_routed,$(1)).odb $(call eco_dir,$(1))/patch/patch.tcl \
        $(FLOW_COMMON) flow/eco.tcl flow/fill.tcl flow/scan.tcl flow/extract.tcl flow/antenna_check.tcl $(POST_ROUTE_HOOK) FORCE
	$$(signature)

$(call eco_dir,$(1))/final/final.odb: $(call eco_dir,$(1))/final/inputs.sig
	mkdir -p $(call eco_dir,$(1))/floorplan $(call eco_dir,$(1))/route
	cp $(call eco_from,$(1))/floorplan/regions.tcl $(call eco_from,$(1))/floorplan/floorplan.json \
	    $(call eco_dir,$(1))/floorplan/
	echo "layout: $(1)"
	start=$$$$(date +%s)
	LAYOUT_DIR=$(call eco_dir,$(1)) ECO_NAME=$(1) ECO_FROM=$(call eco_from,$(1)) \
	    ECO_FROM_STAGE=$(call eco_stage,$(1)) \
	    ECO_PATCH_FILE=$(call eco_dir,$(1))/patch/patch.tcl FLOW_THREADS=$(FLOW_THREADS) \
	    $(PNR) flow/eco.tcl > $(call eco_dir,$(1))/final/eco.log 2>&1 \
	    || { tail -n 30 $(call eco_dir,$(1))/final/eco.log; echo "layout: $(1) failed"; exit 1; }
	cat $(call eco_dir,$(1))/route/reports/checks.rpt
	echo "layout: $(1), $$$$(( $$$$(date +%s) - start )) s"

$(call eco_dir,$(1))/route/route.odb $(call eco_dir,$(1))/route/route.def $(call eco_dir,$(1))/final/final.def: \
        $(call eco_dir,$(1))/final/final.odb ;

$(call eco_dir,$(1))/final/final.gds: $(call eco_dir,$(1))/final/final.odb flow/gds.py
	$(KLAYOUT) -zz -rd def_file=$(call eco_dir,$(1))/final/final.def -rd gds=$$@ \
	    -rd views=$(SRAM_VIEWS) -r flow/gds.py

# Own checks of the revision
$(1)-check: $(call eco_dir,$(1))/final/final.odb flow/check_eco.py
	python3 flow/check_eco.py --before $(call eco_routed,$(1)).def \
	    --after $(call eco_dir,$(1))/route/route.def --lef $(ECO_LEFS) --max-moved $(ECO_CHECK_MOVED)

# The cells that the revision removed and the flops it added, which the
# frozen check of its sign-off configuration must pass over
$(1)-frozen: $(call eco_dir,$(1))/final/final.odb flow/check_eco.py
	python3 flow/check_eco.py --before $(call eco_routed,$(1)).def \
	    --after $(call eco_dir,$(1))/route/route.def --lef $(ECO_LEFS) --max-moved $(ECO_CHECK_MOVED) \
	    --except-out signoff/$(DESIGN)_$(1).frozen.toml

$(1)-equiv: $(call eco_dir,$(1))/final/final.odb
	$$(call prove_equivalence,$(call eco_dir,$(1))/equiv,$(call eco_dir,$(1))/final/final.v,$(call eco_dir,$(1))/synth/stages,$(LANES),$(CELL_LIBERTY) $(SRAM_LIBERTY),$(call eco_rtl,$(1)))

$(1)-scan-shift: $(call eco_dir,$(1))/final/final.odb
	$$(MAKE) scan-shift SCAN_DEF=$(call eco_dir,$(1))/final/final.def CHECK_DIR=$(BUILD)/chk/$(1)
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_rules,$(revision))))
