# SCAN CAPTURE OF THE ECO
# Release 1.4's capture simulation, on the ECO's routed netlist with the expected values from the patched synthesized
# netlist. The bypass gives every SRAM read port a known word in scan mode, so no flop may be unknown and every flop
# is compared after every capture. The chains are release 1.4's, as the ECO adds no flop.
.PHONY: bypass-capture-sim bypass-capture-sim-test

BYPASS_CAPTURE_SYNTH = $(BYPASS)/synth/$(TOP).v
BYPASS_CAPTURE_NETLIST = $(BYPASS)/views/$(TOP).v
BYPASS_CAPTURE = $(BYPASS_CHECKS)/capture

bypass-capture-sim: $(CAPTURE_SCANDEF)
	@$(call capture_inputs,$(BYPASS_CAPTURE_SYNTH) $(BYPASS_CAPTURE_NETLIST) $(CAPTURE_SCANDEF))
	$(call capture_netlist,$(BYPASS_CAPTURE),$(BYPASS_CAPTURE_SYNTH))
	$(call capture_expect,$(BYPASS_CAPTURE),$(BYPASS_CAPTURE),$(CAPTURE_SCANDEF),$(BYPASS_CAPTURE_NETLIST),--unknown-limit 0)
	rm $(BYPASS_CAPTURE)/synth.json
	$(call capture_files,$(BYPASS_CAPTURE),$(BYPASS_CAPTURE_NETLIST),$(BYPASS_CAPTURE)/capture.f)
	$(call run_simulation,$(BYPASS_CAPTURE)/capture.f,capture_tb,$(BYPASS_CAPTURE)/capture.log) \
	    || { grep -E '^(pattern|CAPTURE)' $(BYPASS_CAPTURE)/capture.log || tail -20 $(BYPASS_CAPTURE)/capture.log; exit 1; }
	grep -E '^(pattern|CAPTURE)' $(BYPASS_CAPTURE)/capture.log
	! grep -E '^pattern .* [1-9][0-9]* unknown' $(BYPASS_CAPTURE)/capture.log
	grep -q '^CAPTURE PASS' $(BYPASS_CAPTURE)/capture.log

# TESTS
# Release 1.4's rewired flop, swapped scan inputs and reordered chain must fail here as they do there. The inverted
# bypass select lets the deselected arrays' unknown words through in scan mode again. It must fail at the flops that
# release 1.4's expected values leave unknown, which are those that load read data. Every flop shown must be one of
# them, and each pattern must fail at as many flops as release 1.4 leaves unknown in it. Release 1.4's own expected
# values must fail the limit of no unknown flop.
BYPASS_CAPTURE_TEST = $(BYPASS_CHECKS)/capture_test
bypass-capture-sim-test: $(CAPTURE_SCANDEF)
	@$(call capture_inputs,$(BYPASS_CAPTURE_SYNTH) $(BYPASS_CAPTURE_NETLIST) $(BUILD)/synth/$(TOP).v $(CAPTURE_SCANDEF))
	$(call capture_netlist,$(BYPASS_CAPTURE_TEST),$(BYPASS_CAPTURE_SYNTH))
	$(call capture_expect,$(BYPASS_CAPTURE_TEST),$(BYPASS_CAPTURE_TEST),$(CAPTURE_SCANDEF),$(BYPASS_CAPTURE_NETLIST),--unknown-limit 0)

	python3 tests/cases/capture_d_rewired.py $(BYPASS_CAPTURE_NETLIST) $(BYPASS_CAPTURE_TEST)/rewired.v '$(CAPTURE_VICTIM)' '$(CAPTURE_DONOR)'
	$(call capture_files,$(BYPASS_CAPTURE_TEST),$(BYPASS_CAPTURE_TEST)/rewired.v,$(BYPASS_CAPTURE_TEST)/rewired.f)
	! $(call run_simulation,$(BYPASS_CAPTURE_TEST)/rewired.f,capture_tb,$(BYPASS_CAPTURE_TEST)/rewired.log)
	grep -E '^pattern [0-9]+ chain [0-9]+ position' $(BYPASS_CAPTURE_TEST)/rewired.log
	grep -q -F ' $(CAPTURE_VICTIM): expected' $(BYPASS_CAPTURE_TEST)/rewired.log
	test $$(grep -c -E '^pattern [0-9]+ chain [0-9]+ position' $(BYPASS_CAPTURE_TEST)/rewired.log) \
	    -eq $$(grep -c -F ' $(CAPTURE_VICTIM): expected' $(BYPASS_CAPTURE_TEST)/rewired.log)
	grep -q '^CAPTURE FAIL' $(BYPASS_CAPTURE_TEST)/rewired.log

	sed -f tests/cases/capture_scan_in_swapped.sed $(BYPASS_CAPTURE_NETLIST) > $(BYPASS_CAPTURE_TEST)/swapped.v
	! cmp -s $(BYPASS_CAPTURE_NETLIST) $(BYPASS_CAPTURE_TEST)/swapped.v
	$(call capture_files,$(BYPASS_CAPTURE_TEST),$(BYPASS_CAPTURE_TEST)/swapped.v,$(BYPASS_CAPTURE_TEST)/swapped.f)
	! $(call run_simulation,$(BYPASS_CAPTURE_TEST)/swapped.f,capture_tb,$(BYPASS_CAPTURE_TEST)/swapped.log)
	test $$(grep -c -E '^pattern [0-9]+ chain [25]: .* FAIL' $(BYPASS_CAPTURE_TEST)/swapped.log) \
	    -eq $$((2 * $$(head -1 $(BYPASS_CAPTURE_TEST)/chains.txt)))
	grep -q '^CAPTURE FAIL' $(BYPASS_CAPTURE_TEST)/swapped.log

	awk -f tests/cases/capture_scandef_swap.awk $(CAPTURE_SCANDEF) > $(BYPASS_CAPTURE_TEST)/reordered.scandef
	! cmp -s $(CAPTURE_SCANDEF) $(BYPASS_CAPTURE_TEST)/reordered.scandef
	$(call capture_expect,$(BYPASS_CAPTURE_TEST),$(BYPASS_CAPTURE_TEST)/reordered,$(BYPASS_CAPTURE_TEST)/reordered.scandef,$(BYPASS_CAPTURE_NETLIST),--unknown-limit 0)
	rm $(BYPASS_CAPTURE_TEST)/synth.json
	$(call capture_files,$(BYPASS_CAPTURE_TEST)/reordered,$(BYPASS_CAPTURE_NETLIST),$(BYPASS_CAPTURE_TEST)/reordered.f)
	! $(call run_simulation,$(BYPASS_CAPTURE_TEST)/reordered.f,capture_tb,$(BYPASS_CAPTURE_TEST)/reordered.log)
	grep -E '^pattern [0-9]+ chain 3 position [01] ' $(BYPASS_CAPTURE_TEST)/reordered.log
	grep -q '^CAPTURE FAIL' $(BYPASS_CAPTURE_TEST)/reordered.log

	$(call capture_netlist,$(BYPASS_CAPTURE_TEST)/release,$(BUILD)/synth/$(TOP).v)
	$(call capture_expect,$(BYPASS_CAPTURE_TEST)/release,$(BYPASS_CAPTURE_TEST)/release,$(CAPTURE_SCANDEF),$(BYPASS_CAPTURE_NETLIST))
	! python3 scripts/capture_expect.py --json $(BYPASS_CAPTURE_TEST)/release/synth.json --scandef $(CAPTURE_SCANDEF) \
	    --out $(BYPASS_CAPTURE_TEST)/limited --unknown-limit 0 > $(BYPASS_CAPTURE_TEST)/limited.log
	grep '^CAPTURE FAIL: [0-9]* flops unknown, over the limit of 0$$' $(BYPASS_CAPTURE_TEST)/limited.log
	rm $(BYPASS_CAPTURE_TEST)/release/synth.json
	python3 tests/cases/capture_bypass_select_inverted.py $(BYPASS_CAPTURE_NETLIST) $(BYPASS_CAPTURE_TEST)/inverted.v
	$(call capture_files,$(BYPASS_CAPTURE_TEST),$(BYPASS_CAPTURE_TEST)/inverted.v,$(BYPASS_CAPTURE_TEST)/inverted.f)
	! $(call run_simulation,$(BYPASS_CAPTURE_TEST)/inverted.f,capture_tb,$(BYPASS_CAPTURE_TEST)/inverted.log)
	grep -E '^pattern [0-9]+ chain [0-9]+: .* FAIL' $(BYPASS_CAPTURE_TEST)/inverted.log
	awk 'NR == FNR { read[$$1] = 1; next } /^pattern [0-9]+ chain [0-9]+ position / { shown++; sub(/:$$/, "", $$7); \
	    if (!($$7 in read)) { print "not a read-data flop: " $$7; stray++ } } END { exit !shown || stray }' \
	    $(BYPASS_CAPTURE_TEST)/release/unobserved.txt $(BYPASS_CAPTURE_TEST)/inverted.log
	awk '/^capture_expect: pattern / { unknown[$$3 + 0] = $$4 } /^pattern [0-9]+ chain [0-9]+: .* FAIL/ { failed[$$2] += $$(NF - 1) } \
	    END { for (pattern in unknown) if (failed[pattern] != unknown[pattern]) { wrong++; \
	    print "pattern " pattern ": " failed[pattern] + 0 " flops failed, " unknown[pattern] " unknown in release 1.4" } exit wrong }' \
	    $(BYPASS_CAPTURE_TEST)/release/expect.log $(BYPASS_CAPTURE_TEST)/inverted.log
	grep -q '^CAPTURE FAIL' $(BYPASS_CAPTURE_TEST)/inverted.log
	@echo "bypass-capture-sim-test: the rewired flop, the swapped scan inputs, the reordered chain, release 1.4's" \
	    "unknown flops and the inverted bypass select were caught"
