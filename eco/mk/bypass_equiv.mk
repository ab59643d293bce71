# SRAM BYPASS EQUIVALENCE
# With scan_mode and scan_en low, release 1.5's routed netlist must equal release 1.4's. The scan outputs are left
# out of both, and the rules depend on the two netlists alone, so that none starts a stage.
.PHONY: bypass-equiv bypass-equiv-test
include tools/bypass_equiv.mk

BYPASS_EQUIV = $(realpath $(BYPASS))/checks/equiv
BYPASS_NETLISTS = $(BUILD)/views/$(TOP).v $(BYPASS)/views/$(TOP).v

bypass-equiv: $(BYPASS_NETLISTS)
	$(call run_netlist_equivalence,$(BYPASS_EQUIV),$(BUILD)/views/$(TOP).v,$(BYPASS)/views/$(TOP).v,equivalent)
	@echo "bypass-equiv: the ECO's routed netlist equals release 1.4's with scan_mode low"

# A bypass multiplexer with its two data inputs swapped must differ at the register that loads its read-data bit.
BYPASS_SWAPPED_CELL = u_ring_l1.bank[0].u_sram/bypass__115_
BYPASS_SWAPPED_POINT = u_ring_l1.bank[0].read_word[22]
bypass-equiv-test: $(BYPASS_NETLISTS)
	mkdir -p $(dir $(BYPASS_EQUIV))
	python3 tests/cases/bypass_equiv_mux_swapped.py $(BYPASS)/views/$(TOP).v $(BYPASS_EQUIV)_swapped.v '$(BYPASS_SWAPPED_CELL)'
	$(call run_netlist_equivalence,$(BYPASS_EQUIV)_swapped,$(BUILD)/views/$(TOP).v,$(BYPASS_EQUIV)_swapped.v,different)
	grep -F '$(BYPASS_SWAPPED_POINT)' $(BYPASS_EQUIV)_swapped/differences.txt
	@echo "bypass-equiv-test: the swapped multiplexer was caught at $(BYPASS_SWAPPED_POINT)"
