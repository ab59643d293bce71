# SCAN DEFINITION
# The chains are read from the stitched placement, before the later stages' repairs, and named as in the final DEF.
# Every rule here depends on files alone, so that none starts a stage.
.PHONY: scan-def scan-def-test scan-def-check scan-def-check-test
checks: scan-def-check
checks-test: scan-def-test scan-def-check-test

SCANDEF = $(BUILD)/chains/$(TOP).scandef
SCANDEF_LAYOUT = $(BUILD)/finish/$(TOP).def
SCANDEF_TESTS = $(CHECKS)/scandef
handoff: $(SCANDEF)

$(SCANDEF): $(BUILD)/place/$(TOP).odb $(BUILD)/place/place.log $(SCANDEF_LAYOUT) scripts/scan_def.tcl
	mkdir -p $(dir $@)
	SCANDEF_DB=$(BUILD)/place/$(TOP).odb SCANDEF_LOG=$(BUILD)/place/place.log SCANDEF_LAYOUT=$(SCANDEF_LAYOUT) \
	    SCANDEF_OUT=$@ $(call run_timer,scripts/scan_def.tcl,$(dir $@)scan_def.log) \
	    || { tail -5 $(dir $@)scan_def.log; exit 1; }
	grep -E '^(chain|scan def)' $(dir $@)scan_def.log

scan-def: $(SCANDEF)

# A place log that gives chain 3 one flop must stop the definition.
scan-def-test: $(BUILD)/place/$(TOP).odb $(BUILD)/place/place.log $(SCANDEF_LAYOUT)
	rm -rf $(SCANDEF_TESTS)/stitch && mkdir -p $(SCANDEF_TESTS)/stitch
	sed -f tests/cases/scan_def_stitch_count.sed $(BUILD)/place/place.log > $(SCANDEF_TESTS)/stitch/place.log
	! cmp -s $(BUILD)/place/place.log $(SCANDEF_TESTS)/stitch/place.log
	! SCANDEF_DB=$(BUILD)/place/$(TOP).odb SCANDEF_LOG=$(SCANDEF_TESTS)/stitch/place.log SCANDEF_LAYOUT=$(SCANDEF_LAYOUT) \
	    SCANDEF_OUT=$(SCANDEF_TESTS)/stitch/$(TOP).scandef \
	    $(call run_timer,scripts/scan_def.tcl,$(SCANDEF_TESTS)/stitch/scan_def.log)
	grep -q 'scan def: chain 3 has [0-9]* flops, the place log says 1$$' $(SCANDEF_TESTS)/stitch/scan_def.log
	test ! -e $(SCANDEF_TESTS)/stitch/$(TOP).scandef
	@echo "scan-def-test: the wrong stitch count was caught"

# $(1): definition, $(2): netlist, $(3): DEF, $(4): report
scan_def_check = python3 scripts/scan_def_check.py --definition $(1) --netlist $(2) --layout $(3) > $(4) 2>&1

scan-def-check: $(SCANDEF) $(SCAN_NETLIST)
	mkdir -p $(CHECKS)
	$(call scan_def_check,$(SCANDEF),$(SCAN_NETLIST),$(SCANDEF_LAYOUT),$(CHECKS)/scan_def.txt); \
	    status=$$?; cat $(CHECKS)/scan_def.txt; exit $$status

# Two swapped elements of chain 5 in the definition, and in the netlist a flop of chain 2 left out, an inverter
# added before a flop of chain 4 and the end of chain 3 tied low, must each fail that chain alone. A line that is not
# understood and a missing netlist must fail the whole check.
scan-def-check-test: $(SCANDEF) $(SCAN_NETLIST)
	rm -rf $(SCANDEF_TESTS)/check && mkdir -p $(SCANDEF_TESTS)/check
	python3 tests/cases/scan_def_swap.py $(SCANDEF) $(SCANDEF_TESTS)/check/swapped.scandef 5 100 101
	! $(call scan_def_check,$(SCANDEF_TESTS)/check/swapped.scandef,$(SCAN_NETLIST),$(SCANDEF_LAYOUT),$(SCANDEF_TESTS)/check/swapped.txt)
	grep -q '^chain 5: .*: FAIL element 100 is .* in the netlist and .* in the definition (2 elements differ)$$' \
	    $(SCANDEF_TESTS)/check/swapped.txt
	test $$(grep -c ': PASS$$' $(SCANDEF_TESTS)/check/swapped.txt) -eq 7
	python3 tests/cases/scan_def_relink.py $(SCAN_NETLIST) $(SCANDEF) $(SCANDEF_TESTS)/check/bypass.v 2 500 bypass
	! $(call scan_def_check,$(SCANDEF),$(SCANDEF_TESTS)/check/bypass.v,$(SCANDEF_LAYOUT),$(SCANDEF_TESTS)/check/bypass.txt)
	grep -q '^chain 2: .*: FAIL [0-9]* flops traced, the definition has length [0-9]* and' $(SCANDEF_TESTS)/check/bypass.txt
	grep -q '^SCAN DEF FAIL: 1 of [0-9]* chains differ; 1 scan flop on no traced chain' $(SCANDEF_TESTS)/check/bypass.txt
	python3 tests/cases/scan_def_relink.py $(SCAN_NETLIST) $(SCANDEF) $(SCANDEF_TESTS)/check/invert.v 4 17 invert
	! $(call scan_def_check,$(SCANDEF),$(SCANDEF_TESTS)/check/invert.v,$(SCANDEF_LAYOUT),$(SCANDEF_TESTS)/check/invert.txt)
	grep -q '^chain 4: .*: FAIL odd inversions on the links into ' $(SCANDEF_TESTS)/check/invert.txt
	test $$(grep -c ': PASS$$' $(SCANDEF_TESTS)/check/invert.txt) -eq 7
	python3 tests/cases/scan_cut_link.py $(SCAN_NETLIST) $(SCANDEF_TESTS)/check/cut.v 3
	! $(call scan_def_check,$(SCANDEF),$(SCANDEF_TESTS)/check/cut.v,$(SCANDEF_LAYOUT),$(SCANDEF_TESTS)/check/cut.txt)
	grep -q '^chain 3: FAIL traced back from scan_out\[3\] to a constant' $(SCANDEF_TESTS)/check/cut.txt
	sed -f tests/cases/scan_def_unparsed.sed $(SCANDEF) > $(SCANDEF_TESTS)/check/unparsed.scandef
	! cmp -s $(SCANDEF) $(SCANDEF_TESTS)/check/unparsed.scandef
	! $(call scan_def_check,$(SCANDEF_TESTS)/check/unparsed.scandef,$(SCAN_NETLIST),$(SCANDEF_LAYOUT),$(SCANDEF_TESTS)/check/unparsed.txt)
	grep -q "^SCAN DEF FAIL: .* line [0-9]* is not understood: '  + ORDERD'$$" $(SCANDEF_TESTS)/check/unparsed.txt
	! $(call scan_def_check,$(SCANDEF),$(SCANDEF_TESTS)/check/missing.v,$(SCANDEF_LAYOUT),$(SCANDEF_TESTS)/check/missing.txt)
	grep -q '^SCAN DEF FAIL: cannot read .*missing.v' $(SCANDEF_TESTS)/check/missing.txt
	@echo "scan-def-check-test: the swapped elements, the left-out flop, the added inverter, the cut chain, the" \
	    "line not understood and the missing netlist were caught"
