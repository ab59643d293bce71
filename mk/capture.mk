# SCAN CAPTURE
# The chains are loaded, one capture edge is given in test mode and every flop is unloaded and compared with its
# next state evaluated from the synthesized netlist. The SRAM test bypass gives every read port a known word in scan
# mode, so no flop may be unknown. It depends on files alone, so that it never starts a stage.
.PHONY: capture-sim capture-sim-test
checks: capture-sim
checks-test: capture-sim-test

CAPTURE_SCANDEF = $(BUILD)/chains/$(TOP).scandef
CAPTURE_MACROS = $(foreach name,$(SRAM_NAMES),$(KIT)/sky130_sram_macros/lib/$(name)_TT_1p8V_25C.lib)

# $(1): input files
capture_inputs = for file in $(1); do \
    test -e $$file || { echo "capture-sim: $$file is missing"; exit 1; }; done

# $(1): output folder, $(2): synthesized netlist
define capture_netlist
rm -rf $(1) && mkdir -p $(1)
CAPTURE_LIBERTY=$(SLOW_LIB) CAPTURE_MACROS="$(CAPTURE_MACROS)" CAPTURE_NETLIST=$(2) \
    CAPTURE_JSON=$(1)/synth.json yosys -q -l $(1)/yosys.log -c scripts/capture_netlist.tcl > /dev/null \
    || { tail -20 $(1)/yosys.log; exit 1; }
endef

# $(1): netlist folder, $(2): folder for the expected values, $(3): chain order, $(4): routed netlist, $(5): options
define capture_expect
mkdir -p $(2)
python3 scripts/capture_expect.py --json $(1)/synth.json --scandef $(3) --routed $(4) --out $(2) $(5) \
    > $(2)/expect.log; status=$$?; cat $(2)/expect.log; exit $$status
endef

# $(1): folder with the expected values, $(2): routed netlist, $(3): argument file
capture_files = python3 scripts/sim_files.py --out $(3) --bench scripts/capture_tb.sv --netlist $(2) --plusarg=+capture=$(1)

capture-sim: $(CAPTURE_SCANDEF)
	@$(call capture_inputs,$(BUILD)/synth/$(TOP).v $(SCAN_NETLIST) $(CAPTURE_SCANDEF))
	$(call capture_netlist,$(CHECKS)/capture,$(BUILD)/synth/$(TOP).v)
	$(call capture_expect,$(CHECKS)/capture,$(CHECKS)/capture,$(CAPTURE_SCANDEF),$(SCAN_NETLIST),--unknown-limit 0)
	rm $(CHECKS)/capture/synth.json
	$(call capture_files,$(CHECKS)/capture,$(SCAN_NETLIST),$(CHECKS)/capture/capture.f)
	$(call run_simulation,$(CHECKS)/capture/capture.f,capture_tb,$(CHECKS)/capture/capture.log) \
	    || { grep -E '^(pattern|CAPTURE)' $(CHECKS)/capture/capture.log || tail -20 $(CHECKS)/capture/capture.log; exit 1; }
	grep -E '^(pattern|CAPTURE)' $(CHECKS)/capture/capture.log
	! grep -E '^pattern .* [1-9][0-9]* unknown' $(CHECKS)/capture/capture.log
	grep -q '^CAPTURE PASS' $(CHECKS)/capture/capture.log

# One flop loading another register's output in place of its logic must fail at that flop alone. Two swapped
# scan inputs must fail both chains in every pattern (the wrong load spreads to other chains too). The first two
# flops of chain 3 swapped in the chain order must fail there.
CAPTURE_VICTIM = u_capture/cap_complete$$_DFF_PN0_
CAPTURE_DONOR = u_capture/cap_state_l1[0]$$_DFF_PN0_
capture-sim-test: $(CAPTURE_SCANDEF)
	@$(call capture_inputs,$(BUILD)/synth/$(TOP).v $(SCAN_NETLIST) $(CAPTURE_SCANDEF))
	$(call capture_netlist,$(CHECKS)/capture_test,$(BUILD)/synth/$(TOP).v)
	$(call capture_expect,$(CHECKS)/capture_test,$(CHECKS)/capture_test,$(CAPTURE_SCANDEF),$(SCAN_NETLIST))

	python3 tests/cases/capture_d_rewired.py $(SCAN_NETLIST) $(CHECKS)/capture_test/rewired.v '$(CAPTURE_VICTIM)' '$(CAPTURE_DONOR)'
	$(call capture_files,$(CHECKS)/capture_test,$(CHECKS)/capture_test/rewired.v,$(CHECKS)/capture_test/rewired.f)
	! $(call run_simulation,$(CHECKS)/capture_test/rewired.f,capture_tb,$(CHECKS)/capture_test/rewired.log)
	grep -E '^pattern [0-9]+ chain [0-9]+ position' $(CHECKS)/capture_test/rewired.log
	grep -q -F ' $(CAPTURE_VICTIM): expected' $(CHECKS)/capture_test/rewired.log
	test $$(grep -c -E '^pattern [0-9]+ chain [0-9]+ position' $(CHECKS)/capture_test/rewired.log) \
	    -eq $$(grep -c -F ' $(CAPTURE_VICTIM): expected' $(CHECKS)/capture_test/rewired.log)
	grep -q '^CAPTURE FAIL' $(CHECKS)/capture_test/rewired.log

	sed -f tests/cases/capture_scan_in_swapped.sed $(SCAN_NETLIST) > $(CHECKS)/capture_test/swapped.v
	! cmp -s $(SCAN_NETLIST) $(CHECKS)/capture_test/swapped.v
	$(call capture_files,$(CHECKS)/capture_test,$(CHECKS)/capture_test/swapped.v,$(CHECKS)/capture_test/swapped.f)
	! $(call run_simulation,$(CHECKS)/capture_test/swapped.f,capture_tb,$(CHECKS)/capture_test/swapped.log)
	test $$(grep -c -E '^pattern [0-9]+ chain [25]: .* FAIL' $(CHECKS)/capture_test/swapped.log) \
	    -eq $$((2 * $$(head -1 $(CHECKS)/capture_test/chains.txt)))
	grep -q '^CAPTURE FAIL' $(CHECKS)/capture_test/swapped.log

	awk -f tests/cases/capture_scandef_swap.awk $(CAPTURE_SCANDEF) > $(CHECKS)/capture_test/reordered.scandef
	! cmp -s $(CAPTURE_SCANDEF) $(CHECKS)/capture_test/reordered.scandef
	$(call capture_expect,$(CHECKS)/capture_test,$(CHECKS)/capture_test/reordered,$(CHECKS)/capture_test/reordered.scandef,$(SCAN_NETLIST))
	rm $(CHECKS)/capture_test/synth.json
	$(call capture_files,$(CHECKS)/capture_test/reordered,$(SCAN_NETLIST),$(CHECKS)/capture_test/reordered.f)
	! $(call run_simulation,$(CHECKS)/capture_test/reordered.f,capture_tb,$(CHECKS)/capture_test/reordered.log)
	grep -E '^pattern [0-9]+ chain 3 position [01] ' $(CHECKS)/capture_test/reordered.log
	grep -q '^CAPTURE FAIL' $(CHECKS)/capture_test/reordered.log
	@echo "capture-sim-test: the rewired flop, the swapped scan inputs and the reordered chain were caught"
