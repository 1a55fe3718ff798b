# ======================================================================
# stand_in.mk  Fast stand-ins for the steps of make ci
# ======================================================================

SHELL   := /bin/bash
STEPS   := sram synth place early feed-check final signoff-ci xcheck \
           eco-margin route-check floorplan-check utilization-check clock-check scan-shift \
           equiv-final
FAIL    ?=
MISS    ?=
TRACE   ?= /dev/null
THREADS ?= 2

# Seconds taken by each step
delay_signoff-ci  := 4
delay_place       := 2
delay_early       := 2
delay_final       := 3
delay_equiv-final := 2

.PHONY: $(STEPS)
$(STEPS):
	@echo "$@ start $$(date +%s.%N)" >> $(TRACE)
	@echo "$@: stand-in, THREADS=$(THREADS)"
	@sleep $(or $(delay_$@),1)
	@echo "$@ end $$(date +%s.%N)" >> $(TRACE)
	@if [[ " $(FAIL) " == *" $@ "* ]]; then echo "$@: fails on purpose"; exit 1; fi
	@if [[ " $(MISS) " == *" $@ "* ]]; then echo "$@: MISS, a measured miss on purpose"; exit 1; fi
