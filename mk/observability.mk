# CAPTURE OBSERVABILITY
# Cells whose output reaches no flop and no output port in capture mode, by class, on the routed netlist. The SRAM
# test bypass leaves no such cell in front of the macro pins. The check reads files alone, so that it never starts
# a stage.
.PHONY: observability observability-test
checks: observability
checks-test: observability-test

OBSERVABILITY = $(CHECKS)/observability
OBSERVABILITY_NETLIST = $(BUILD)/views/$(TOP).v

observability_inputs = for file in $(OBSERVABILITY_NETLIST) $(SLOW_LIB) $(SRAM_LIBS); do \
    test -e $$file || { echo "observability: $$file is missing"; exit 1; }; done

# $(1): netlist, $(2): report, $(3): further options
define observability_run
python3 scripts/observability.py --netlist $(1) --sdc constraints/capture.sdc \
    --liberty $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--liberty $(lib)) \
    --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(3) > $(2)
endef

observability:
	@$(observability_inputs)
	mkdir -p $(OBSERVABILITY)
	$(call observability_run,$(OBSERVABILITY_NETLIST),$(OBSERVABILITY)/layout.txt,--name "release 1.7"); \
	    status=$$?; cat $(OBSERVABILITY)/layout.txt; exit $$status

# One context bank's bypass select tied low must fail, with more cells in front of that bank's macro than the
# layout leaves there.
OBSERVABILITY_WRAPPER = u_engine/u_bank0
OBSERVABILITY_MACRO = $(OBSERVABILITY_WRAPPER)/u_macro
observability-test:
	@$(observability_inputs)
	rm -rf $(OBSERVABILITY)/tied && mkdir -p $(OBSERVABILITY)/tied
	python3 tests/cases/observability_bypass_tied.py $(OBSERVABILITY_NETLIST) $(OBSERVABILITY)/tied/$(TOP).v \
	    '$(OBSERVABILITY_WRAPPER)'
	! cmp -s $(OBSERVABILITY_NETLIST) $(OBSERVABILITY)/tied/$(TOP).v
	$(call observability_run,$(OBSERVABILITY_NETLIST),$(OBSERVABILITY)/tied/untied.txt,--report-only)
	! $(call observability_run,$(OBSERVABILITY)/tied/$(TOP).v,$(OBSERVABILITY)/tied/tied.txt,--name "bypass tied")
	grep -E '^(OBSERVABILITY|  $(OBSERVABILITY_MACRO) )' $(OBSERVABILITY)/tied/tied.txt
	grep -q '^OBSERVABILITY FAIL: [0-9]* cells in front of the SRAM macro pins reach no flop or output port in capture' \
	    $(OBSERVABILITY)/tied/tied.txt
	untied=$$(awk '$$1 == "$(OBSERVABILITY_MACRO)" { print $$2 }' $(OBSERVABILITY)/tied/untied.txt); \
	    tied=$$(awk '$$1 == "$(OBSERVABILITY_MACRO)" { print $$2 }' $(OBSERVABILITY)/tied/tied.txt); \
	    echo "cells in front of $(OBSERVABILITY_MACRO): $${untied:-0} in the layout, $$tied with the select tied"; \
	    test -n "$$tied" && test $$tied -gt $${untied:-0}
	@echo "observability-test: the tied bypass select of $(OBSERVABILITY_WRAPPER) was caught"
