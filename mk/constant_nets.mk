# CONSTANT NETS
.PHONY: constant-nets constant-nets-test
checks-test: constant-nets-test
CONSTANT_OUT ?= $(BUILD)/eco

# $(1): report, $(2): log, $(3): edit of the database
constant_nets = CONSTANT_REPORT=$(1) CONSTANT_EDIT=$(3) $(call run_timer,flow/constant_nets.tcl,$(2))

constant-nets: $(BUILD)/eco/$(TOP).odb
	mkdir -p $(CONSTANT_OUT)
	$(call constant_nets,$(CONSTANT_OUT)/constant_nets.txt,$(CONSTANT_OUT)/constant_nets.log) \
	    || { grep -E '^(FAIL|CONSTANT)' $(CONSTANT_OUT)/constant_nets.log || tail -20 $(CONSTANT_OUT)/constant_nets.log; exit 1; }
	grep -E '^(constant nets|worst|CONSTANT)' $(CONSTANT_OUT)/constant_nets.log

# The macro gates' test enables on one tie and a pair of inverters beside L5 bank 2, as in run 32, must fail on
# every gate.
constant-nets-test: $(BUILD)/eco/$(TOP).odb
	mkdir -p $(CONSTANT_OUT)
	! $(call constant_nets,$(CONSTANT_OUT)/constant_shared_tie.txt,$(CONSTANT_OUT)/constant_shared_tie.log,tests/cases/constant_shared_tie.tcl)
	grep -q '^FAIL macro_clock_tie_shared (tie): u_ring_l5.bank\[2\].u_sram/u_clk_gate.u_gate/SCE slew [0-9.]* ns over 0.6375 ns$$' \
	    $(CONSTANT_OUT)/constant_shared_tie.log
	test $$(grep -c '^FAIL macro_clock_tie_shared (tie): .*u_gate/SCE slew' $(CONSTANT_OUT)/constant_shared_tie.log) -eq 11
	@echo "constant-nets-test: the shared tie beside L5 bank 2 was caught"
