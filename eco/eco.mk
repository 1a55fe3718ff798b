# ======================================================================
# eco.mk  Patched source trees of the two late changes
# ======================================================================

# eco1 is the base with eco/eco1.patch, and eco2 is eco1 with
# eco/eco2.patch. The base files are never changed by these rules.
ECO_TRACKED   := $(sort $(shell git ls-files) $(wildcard eco/*.patch))
ECO1_DIR      := $(BUILD)/eco1
ECO2_DIR      := $(BUILD)/eco2
ECO_PATCH     := patch -p1 --silent --batch --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: eco1-source eco2-source eco1-bench eco2-bench eco1-synth eco2-synth
.PHONY: eco1-edit eco2-edit eco1-patch eco2-patch

$(eval $(call stage_signature,eco-source,$(ECO_TRACKED)))

# ======================================================================
# Source trees
# ======================================================================
eco1-source: $(ECO1_DIR)/source/.patched
eco2-source: $(ECO2_DIR)/source/.patched

$(ECO1_DIR)/source/.patched: $(OUT)/eco-source.sig
	rm -rf $(@D) && mkdir -p $(@D)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(@D)
	$(ECO_PATCH) -d $(@D) < eco/eco1.patch
	touch $@

$(ECO2_DIR)/source/.patched: $(ECO1_DIR)/source/.patched
	rm -rf $(@D) && mkdir -p $(@D)
	cp -a $(ECO1_DIR)/source/. $(@D)/
	rm $(@D)/.patched
	$(ECO_PATCH) -d $(@D) < eco/eco2.patch
	touch $@

# ======================================================================
# Bench
# ======================================================================
# The model's self-checks, then the sign-off bench check, both run inside
# the patched tree, whose design file names its own RTL, bench and cases.
# $(call eco_bench,DIR)
define eco_bench
	( cd $(1)/source && python3 -m unittest model/test_model.py )
	( cd $(1)/source && signoff run signoff/$(DESIGN).toml -j $(THREADS) --only bench \
	      --out $(abspath $(1))/bench )
endef

eco1-bench: $(ECO1_DIR)/source/.patched
	$(call eco_bench,$(ECO1_DIR))

eco2-bench: $(ECO2_DIR)/source/.patched
	$(call eco_bench,$(ECO2_DIR))

# ======================================================================
# Synthesis
# ======================================================================
# The patched RTL through the project's synthesis, for a cell count
# against build/kilsyth_vpll/synth. Use the same FLOW_THREADS for both.
# $(call eco_synth,DIR)
define eco_synth
	rm -rf $(1)/synth && mkdir -p $(1)/synth
	files=$$(cd $(1)/source && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
	$(call synthesize,$(1)/synth,$(LANES),$(SRAM_VIEWS),$(1)/source/$(FUNC_SDC),$$(printf '$(1)/source/%s ' $$files)) \
	    > $(1)/synth/synth.log 2>&1 || { tail -30 $(1)/synth/synth.log; exit 1; }
	grep -E '^(cells|registers) ' $(1)/synth/results.txt
endef

eco1-synth: $(ECO1_DIR)/source/.patched $(SRAM_LEFS) $(SRAM_LIBERTY)
	$(call eco_synth,$(ECO1_DIR))

eco2-synth: $(ECO2_DIR)/source/.patched $(SRAM_LEFS) $(SRAM_LIBERTY)
	$(call eco_synth,$(ECO2_DIR))

# ======================================================================
# Reworking a change
# ======================================================================
# ecoN-edit copies the tree below the change to ecoN/edit and merges the
# patch into it, leaving conflict marks where the base has moved. After
# the files there are mended and the cases regenerated, ecoN-patch writes
# eco/ecoN.patch from the difference.
# $(call eco_edit,DIR,PATCH,BELOW)
define eco_edit
	test ! -e $(1)/edit || { echo "$(1)/edit exists, remove it first"; exit 1; }
	mkdir -p $(1)/edit
	$(3)
	patch -p1 --batch --merge --no-backup-if-mismatch -d $(1)/edit < $(2) \
	    || echo "$(1)/edit: conflicts to mend, see the marks in the files above"
endef

# $(call eco_diff,DIR,PATCH,BELOW)
define eco_diff
	test -d $(1)/edit || { echo "$(1)/edit is missing, run the edit target first"; exit 1; }
	rm -rf $(1)/base && mkdir -p $(1)/base
	$(3)
	status=0
	( cd $(1) && LC_ALL=C diff -ruN -x .patched -x __pycache__ -x eco base edit ) > $(1)/diff.txt || status=$$?
	if (( status > 1 )); then exit 1; fi
	sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' $(1)/diff.txt > $(2)
	echo "$(2): $$(grep -c '^+++ ' $(2)) files"
endef

ECO1_BELOW_EDIT := git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO1_DIR)/edit
ECO1_BELOW_BASE := git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO1_DIR)/base
ECO2_BELOW_EDIT := cp -a $(ECO1_DIR)/source/. $(ECO2_DIR)/edit/ && rm $(ECO2_DIR)/edit/.patched
ECO2_BELOW_BASE := cp -a $(ECO1_DIR)/source/. $(ECO2_DIR)/base/

eco1-edit:
	$(call eco_edit,$(ECO1_DIR),eco/eco1.patch,$(ECO1_BELOW_EDIT))

eco2-edit: $(ECO1_DIR)/source/.patched
	$(call eco_edit,$(ECO2_DIR),eco/eco2.patch,$(ECO2_BELOW_EDIT))

eco1-patch:
	$(call eco_diff,$(ECO1_DIR),eco/eco1.patch,$(ECO1_BELOW_BASE))

eco2-patch: $(ECO1_DIR)/source/.patched
	$(call eco_diff,$(ECO2_DIR),eco/eco2.patch,$(ECO2_BELOW_BASE))
