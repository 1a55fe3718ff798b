# ======================================================================
# simulation.mk  Simulator runs of the X check and scan shift test
# ======================================================================

# Each recipe runs as one shell script (.ONESHELL in the Makefile)

SIMULATOR      ?= poppy
CHECK_DIR      ?= build/chk
SIM_SEED       ?= 1
SIM_THREADS    ?= $(or $(THREADS),2)

# Every source without a timescale of its own runs in nanoseconds
SIM_OPTIONS    := --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                  --cache $(CHECK_DIR)/cache

CELL_VERILOG   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_LEF       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef
SRAM_LEF       := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
SRAM_MODELS    := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# ======================================================================
# X check
# ======================================================================
# XCHECK_REPLACE names edited copies of RTL files, each used in place of
# the design file of the same name.
XCHECK_DIR     := $(CHECK_DIR)/xcheck
XCHECK_REPLACE ?=
XCHECK_DESIGN  := $(or $(RTL_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
XCHECK_RTL     := $(foreach file,$(XCHECK_DESIGN),$(or $(filter %/$(notdir $(file)),$(XCHECK_REPLACE)),$(file)))
XCHECK_FILES   := $(XCHECK_RTL) $(SRAM_MODELS) tests/xcheck/sky130_fd_sc_hd__sdlclkp_4.sv \
                  tb/ring_master.sv tests/xcheck/xcheck_tb.sv

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	start=$$(date +%s)
	$(SIMULATOR) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed $(SIM_SEED) $(SIM_OPTIONS) \
	    > $(XCHECK_DIR)/xcheck.log 2>&1 \
	    && grep -q '^CHECK PASS' $(XCHECK_DIR)/xcheck.log \
	    || { grep -E '^(ERROR|NOTE|CHECK)' $(XCHECK_DIR)/xcheck.log | tail -25; \
	         echo "xcheck: failed, see $(XCHECK_DIR)/xcheck.log"; exit 1; }
	grep '^NOTE' $(XCHECK_DIR)/xcheck.log
	echo "xcheck: CHECK PASS in $$(( $$(date +%s) - start )) s"

# ======================================================================
# Scan shift test
# ======================================================================
# The chains are read from the DEF of the latest laid-out stage, unless
# SCAN_DEF names another. The cell models take a unit delay on each flop,
# so a flop behind a clock gate or buffer never takes its neighbour's new
# value on the same edge.
SCAN_DIR       := $(CHECK_DIR)/scan
SCAN_STAGES    := final route cts place
SCAN_DEF       ?= $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),build/kilsyth_vpll/$(stage)/$(stage).def)))
SCAN_LEFS      := $(CELL_LEF)/sky130_fd_sc_hd.lef $(CELL_LEF)/sky130_ef_sc_hd.lef \
                  $(SRAM_LEF)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(SRAM_LEF)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SCAN_FILES     := $(SCAN_DIR)/netlist.v $(SRAM_MODELS) tests/scan/scan_shift_tb.sv \
                  $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v
CELL_DEFINES   := -DFUNCTIONAL -DUNIT_DELAY=\#1

.PHONY: scan-shift
scan-shift:
	test -n "$(SCAN_DEF)" || { echo "scan-shift: no scan-stitched DEF under build/kilsyth_vpll"; exit 1; }
	mkdir -p $(SCAN_DIR)
	start=$$(date +%s)
	python3 tests/scan/make_scan_test.py --def $(SCAN_DEF) --lef $(SCAN_LEFS) --out $(SCAN_DIR) \
	    > $(SCAN_DIR)/chains.log 2>&1 \
	    || { tail -25 $(SCAN_DIR)/chains.log; echo "scan-shift: chain trace failed on $(SCAN_DEF)"; exit 1; }
	printf '%s\n' $(SCAN_FILES) > $(SCAN_DIR)/files.f
	$(SIMULATOR) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb --seed $(SIM_SEED) $(SIM_OPTIONS) \
	    -nospecify $(CELL_DEFINES) +chains=$(SCAN_DIR)/chains.txt +seed=$(SIM_SEED) \
	    > $(SCAN_DIR)/scan_shift.log 2>&1 \
	    && grep -q '^CHECK PASS' $(SCAN_DIR)/scan_shift.log \
	    || { grep -E '^(ERROR|NOTE|CHECK)' $(SCAN_DIR)/scan_shift.log | tail -25; \
	         echo "scan-shift: failed on $(SCAN_DEF), see $(SCAN_DIR)/scan_shift.log"; exit 1; }
	grep '^NOTE' $(SCAN_DIR)/scan_shift.log
	echo "scan-shift: CHECK PASS on $(SCAN_DEF) in $$(( $$(date +%s) - start )) s"
