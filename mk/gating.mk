# CLOCK GATING
# The workload run takes a counting copy of the gate wrapper in place of rtl/clock_gate.v, made by inserting
# scripts/clock_gate_count.vh before its endmodule.
.PHONY: gating gating-test
GATING_NETLIST = $(BUILD)/synth/$(TOP).v

# The check takes the netlist as it stands, so that it never starts synthesis.
gating_netlist = test -e $(GATING_NETLIST) || { echo "gating: $(GATING_NETLIST) is missing, run make synth first"; exit 1; }

# $(1): output folder, $(2): folder that stands in for rtl/
define gating_workload
awk '/^endmodule/ { while ((getline line < "scripts/clock_gate_count.vh") > 0) print line } { print }' \
    $(2)/clock_gate.v > $(1)/clock_gate_count.v
grep -q 'final' $(1)/clock_gate_count.v
python3 scripts/sim_files.py --out $(1)/workload.f --bench tb/trk_tb.sv --rtl-dir $(2) \
    --replace rtl/clock_gate.v=$(1)/clock_gate_count.v --plusarg=+test=workload
$(call run_simulation,$(1)/workload.f,trk_tb,$(1)/workload.log) || { tail -20 $(1)/workload.log; exit 1; }
endef

gating:
	@$(gating_netlist)
	rm -rf $(CHECKS)/gating/workload && mkdir -p $(CHECKS)/gating/workload
	$(call gating_workload,$(CHECKS)/gating/workload,rtl)
	python3 scripts/gating_report.py --netlist $(GATING_NETLIST) --log $(CHECKS)/gating/workload/workload.log \
	    > $(CHECKS)/gating/report.txt; status=$$?; cat $(CHECKS)/gating/report.txt; exit $$status

# A context RAM's port 1 gate that is always enabled must fail.
gating-test:
	@$(gating_netlist)
	rm -rf $(CHECKS)/gating/forced_on && mkdir -p $(CHECKS)/gating/forced_on
	cp -r rtl $(CHECKS)/gating/forced_on/rtl
	sed -f tests/cases/clock_gate_forced_on.sed rtl/sram_256x32.v > $(CHECKS)/gating/forced_on/rtl/sram_256x32.v
	! cmp -s rtl/sram_256x32.v $(CHECKS)/gating/forced_on/rtl/sram_256x32.v
	$(call gating_workload,$(CHECKS)/gating/forced_on,$(CHECKS)/gating/forced_on/rtl)
	! python3 scripts/gating_report.py --netlist $(GATING_NETLIST) --log $(CHECKS)/gating/forced_on/workload.log \
	    > $(CHECKS)/gating/forced_on/report.txt
	grep '^GATING' $(CHECKS)/gating/forced_on/report.txt
	grep -q '^GATING FAIL u_engine.u_bank0.u_clk_gate1 enabled in 1.000 of cycles' $(CHECKS)/gating/forced_on/report.txt
	@echo "gating-test: the forced-on port 1 gate was caught"

# ENABLE TIMING
# Setup and hold of every clock gate's enable, at both corners in both modes, from the layout of CHECK_STAGE.
.PHONY: gating-timing gating-timing-test
gating-timing: $(CHECK_STAGE)
	mkdir -p $(CHECKS)
	status=0; $(foreach mode,func shift capture,$(foreach corner,$(CHECK_CORNERS),\
	    $(call own_timing,scripts/gating_timing.tcl,$(mode),$(corner),$(CHECKS)/gating_$(mode)_$(corner).log) || status=1; \
	    $(call show_timing,$(CHECKS)/gating_$(mode)_$(corner).log);)) exit $$status

# A slack floor of 100 ns must fail every gate's setup.
gating-timing-test: $(CHECK_STAGE)
	mkdir -p $(CHECKS)
	! $(call own_timing,scripts/gating_timing.tcl,func,ss_100C_1v60,$(CHECKS)/gating_tight.log,CHECK_LIMITS=tests/cases/gating_limits_tight.tcl)
	grep -q '^FAIL clock gate enable .* setup slack .* is under 100.00 ns' $(CHECKS)/gating_tight.log
	@echo "gating-timing-test: the tight slack floor was caught"
