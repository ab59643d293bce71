SHELL := /bin/bash
TOP = trk
BUILD ?= build/flow
THREADS ?= 4
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT = $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF = $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SLOW_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(BUILD)/kit/$(name).lib)
DONT_USE = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(RTL_FILES),)
$(error design.json gives no RTL files)
endif

export FLOW_BUILD = $(BUILD)
export FLOW_HOOKS = tools/hooks

include tools/tools.mk

.PHONY: all synth floorplan scan pdn place cts route eco finish gds views layout-picture signoff signoff-base ci-flow equiv early fpcheck fpcheck-test feeds ci clean
all: gds views

# STAGE KEYS
# A stage is redone when the content of its inputs or of an earlier stage's inputs changes. Each key is a hash of
# those files and the earlier key, and a stage whose key file holds another key is made phony.
hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
KIT_KEY := $(call hash,flow/kit.tcl flow/settings.tcl $(foreach name,$(SRAM_NAMES),$(KIT)/sky130_sram_macros/lef/$(name).lef $(KIT)/sky130_sram_macros/lib/$(name)_TT_1p8V_25C.lib))
SYNTH_KEY := $(call hash,$(RTL_FILES) constraints/func.sdc $(SYNTH_TOOL_FILES) <(echo $(KIT_KEY) $(SYNTH_SETTINGS)))
FLOORPLAN_KEY := $(call hash,flow/floorplan.tcl flow/settings.tcl $(LAYOUT_TOOL_FILES) <(echo $(SYNTH_KEY)))
SCAN_KEY := $(call hash,flow/scan.tcl flow/settings.tcl <(echo $(FLOORPLAN_KEY)))
PDN_KEY := $(call hash,flow/pdn.tcl flow/settings.tcl <(echo $(SCAN_KEY)))
PLACE_KEY := $(call hash,flow/place.tcl flow/bypass.tcl flow/stitch.tcl flow/picture.tcl flow/settings.tcl <(echo $(PDN_KEY)))
CTS_KEY := $(call hash,flow/cts.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc <(echo $(PLACE_KEY)))
ROUTE_KEY := $(call hash,flow/route.tcl flow/settings.tcl <(echo $(CTS_KEY)))
ECO_KEY := $(call hash,flow/eco.tcl flow/held_nets.tcl flow/antenna_check.tcl flow/constant_nets.tcl flow/settings.tcl <(echo $(ROUTE_KEY)))
FINISH_KEY := $(call hash,flow/finish.tcl flow/layout_picture.tcl flow/settings.tcl <(echo $(ECO_KEY)))
GDS_KEY := $(call hash,flow/stream.py <(echo $(FINISH_KEY)))
VIEWS_KEY := $(call hash,flow/views.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc <(echo $(FINISH_KEY)))
STALE := $(foreach pair,kit:$(KIT_KEY) synth:$(SYNTH_KEY) floorplan:$(FLOORPLAN_KEY) scan:$(SCAN_KEY) pdn:$(PDN_KEY) place:$(PLACE_KEY) \
    cts:$(CTS_KEY) route:$(ROUTE_KEY) eco:$(ECO_KEY) finish:$(FINISH_KEY) gds:$(GDS_KEY) views:$(VIEWS_KEY),\
    $(if $(filter $(lastword $(subst :, ,$(pair))),$(shell cat $(BUILD)/$(firstword $(subst :, ,$(pair)))/key 2>/dev/null)),,\
        $(BUILD)/$(firstword $(subst :, ,$(pair)))/key))
.PHONY: $(STALE)

# KIT COPIES
$(BUILD)/kit/key:
	rm -rf $(BUILD)/kit && mkdir -p $(BUILD)/kit
	tclsh flow/kit.tcl
	echo $(KIT_KEY) > $@

# STAGES
$(BUILD)/synth/key: | $(BUILD)/kit/key
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(call run_synthesis,$(BUILD)/synth)
	echo $(SYNTH_KEY) > $@

$(BUILD)/floorplan/key: | $(BUILD)/synth/key
	rm -rf $(BUILD)/floorplan && mkdir -p $(BUILD)/floorplan
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)
	echo $(FLOORPLAN_KEY) > $@

$(BUILD)/scan/key: | $(BUILD)/floorplan/key
	rm -rf $(BUILD)/scan && mkdir -p $(BUILD)/scan
	$(call run_layout,flow/scan.tcl,$(BUILD)/scan/scan.log)
	echo $(SCAN_KEY) > $@

$(BUILD)/pdn/key: | $(BUILD)/scan/key
	rm -rf $(BUILD)/pdn && mkdir -p $(BUILD)/pdn
	$(call run_layout,flow/pdn.tcl,$(BUILD)/pdn/pdn.log)
	echo $(PDN_KEY) > $@

$(BUILD)/place/key: | $(BUILD)/pdn/key
	rm -rf $(BUILD)/place && mkdir -p $(BUILD)/place
	$(call run_layout,flow/place.tcl,$(BUILD)/place/place.log)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/place/picture.log; exit 1; }
	echo $(PLACE_KEY) > $@

$(BUILD)/cts/key: | $(BUILD)/place/key
	rm -rf $(BUILD)/cts && mkdir -p $(BUILD)/cts
	$(call run_layout,flow/cts.tcl,$(BUILD)/cts/cts.log)
	echo $(CTS_KEY) > $@

$(BUILD)/route/key: | $(BUILD)/cts/key
	rm -rf $(BUILD)/route && mkdir -p $(BUILD)/route
	$(call run_layout,flow/route.tcl,$(BUILD)/route/route.log)
	echo $(ROUTE_KEY) > $@

$(BUILD)/eco/key: | $(BUILD)/route/key
	rm -rf $(BUILD)/eco && mkdir -p $(BUILD)/eco
	$(call run_layout,flow/eco.tcl,$(BUILD)/eco/eco.log)
	openroad -no_splash -exit flow/antenna_check.tcl > $(BUILD)/eco/antenna_check.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/antenna_check.log; exit 1; }
	echo $(ECO_KEY) > $@

$(BUILD)/finish/key: | $(BUILD)/eco/key
	rm -rf $(BUILD)/finish && mkdir -p $(BUILD)/finish
	$(call run_layout,flow/finish.tcl,$(BUILD)/finish/finish.log)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_picture.tcl > $(BUILD)/finish/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/finish/picture.log; exit 1; }
	echo $(FINISH_KEY) > $@

# The cells' and macros' own GDS replace their abstracts, streamed with the kit's layer map.
CELL_GDS = $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAM_NAMES),$(KIT)/sky130_sram_macros/gds/$(name).gds)
$(BUILD)/gds/key: | $(BUILD)/finish/key
	rm -rf $(BUILD)/gds && mkdir -p $(BUILD)/gds
	klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/finish/$(TOP).def -rd gds_out=$(BUILD)/gds/$(TOP).gds \
	    -rd map_file=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	    -rd lef_files="$(TECH_LEF) $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(foreach name,$(SRAM_NAMES),$(BUILD)/kit/$(name).lef)" \
	    -rd gds_files="$(CELL_GDS)" > $(BUILD)/gds/stream.log 2>&1 || { tail -20 $(BUILD)/gds/stream.log; exit 1; }
	echo $(GDS_KEY) > $@

# One session for each corner, so that no view mixes the corners' delays.
$(BUILD)/views/key: | $(BUILD)/finish/key
	rm -rf $(BUILD)/views && mkdir -p $(BUILD)/views
	sed '/set_driving_cell/d' constraints/func.sdc > $(BUILD)/views/func_undriven.sdc
	for role in slow typical fast; do VIEW_ROLE=$$role $(call run_layout,flow/views.tcl,$(BUILD)/views/$$role.log); done
	echo $(VIEWS_KEY) > $@

synth: $(BUILD)/synth/key
floorplan: $(BUILD)/floorplan/key
scan: $(BUILD)/scan/key
pdn: $(BUILD)/pdn/key
place: $(BUILD)/place/key
cts: $(BUILD)/cts/key
route: $(BUILD)/route/key
eco: $(BUILD)/eco/key
finish: $(BUILD)/finish/key
gds: $(BUILD)/gds/key
views: $(BUILD)/views/key $(BUILD)/gds/key

# The committed picture of the routed layout, in fewer colours to keep it small.
layout-picture: finish
	convert $(BUILD)/finish/$(TOP).png -colors 48 doc/$(TOP)_layout.png

# SIGN-OFF
signoff: signoff-base

# Every stage is redone whose inputs changed, so from a clean checkout this builds the whole layout first.
# The own checks run on the finished layout with the sign-off command's extracted parasitics, whatever its verdict;
# the target fails if either failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT = build/signoff/$(TOP)
SIGNOFF_ARGS ?=
signoff-base: gds views feeds
	rm -f $(BUILD)/signoff.failed
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || touch $(BUILD)/signoff.failed
	$(MAKE) -k checks CHECK_STAGE=finish SCAN_STAGE=views SCAN_NETLIST=$(BUILD)/views/$(TOP).v \
	    CHECK_SPEF_ss_100C_1v60=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    CHECK_SPEF_ff_n40C_1v95=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef || touch $(BUILD)/signoff.failed
	test ! -e $(BUILD)/signoff.failed

# CHECKS
# A constraint that matches nothing is only a warning to synthesis and the timer, so the logs are searched for it.
# The stages themselves stop on an illegal macro, an open supply pin or an unconstrained endpoint.
ci-flow: place
	@! grep -h -E '$(UNMATCHED_CONSTRAINT)' $(BUILD)/*/*.log || { echo "ci-flow: a constraint matches nothing"; exit 1; }
	@echo "ci-flow: synthesis through placement passed"

equiv: place
	$(call run_equivalence,$(realpath $(BUILD))/equiv,$(BUILD)/place/$(TOP).v)

early: place
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def

fpcheck: place
	python3 flow/fpcheck.py --build $(BUILD) --settings flow/settings.tcl
	$(MAKE) --no-print-directory fpcheck-test

# The power sources of the sign-off configuration follow the die, which follows the synthesized area.
feeds: pdn
	python3 flow/feeds.py $(BUILD) signoff/$(TOP).common.toml

# The flipped macro must fail the check.
fpcheck-test:
	sed -f tests/cases/fpcheck_flipped_macro.sed $(BUILD)/place/$(TOP).def > $(BUILD)/place/flipped.def
	! python3 flow/fpcheck.py --build $(BUILD) --settings flow/settings.tcl --placed $(BUILD)/place/flipped.def \
	    > $(BUILD)/place/flipped.txt 2>&1
	grep -q '^FAIL  orientation' $(BUILD)/place/flipped.txt
	@echo "fpcheck-test: the flipped macro was caught"

ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants
	python3 tests/cases/code_first_chips.py
	$(MAKE) unit unit-test
	$(MAKE) lane-ppm-test
	$(MAKE) ci-flow
	$(MAKE) scan-flush
	$(MAKE) reset-x
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) fpcheck

clean:
	rm -rf $(BUILD)

# OWN CHECKS
# What the sign-off command does not measure: a flush of every scan chain, outputs known after reset, clock
# insertion delay and skew, and the Gray pointers' spread and delay. Each has a test that feeds it a broken input.
include tools/checks.mk

# Hand-off, reports and pictures
include $(sort $(wildcard mk/*.mk))

.PHONY: checks checks-test scan-flush scan-flush-test reset-x reset-x-test clock-trees clock-trees-test gray gray-test
CHECKS = $(BUILD)/checks
CHECK_STAGE ?= cts
CHECK_DB ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).odb
CHECK_CORNERS = ss_100C_1v60 ff_n40C_1v95
SCAN_STAGE ?= place
SCAN_NETLIST ?= $(BUILD)/$(SCAN_STAGE)/$(TOP).v

# $(1): script, $(2): mode, $(3): corner, $(4): log, $(5): limits or edit settings
own_timing = CHECK_DB=$(CHECK_DB) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SPEF=$(CHECK_SPEF_$(3)) $(5) $(call run_timer,$(1),$(4))
show_timing = sed -n '/^database /,$$p' $(1) | grep -v '^\['; grep -q -E '^[A-Z]+ (PASS|FAIL|NOT MEASURED)' $(1) || tail -5 $(1)

checks: scan-flush reset-x clock-trees gray cell-count cell-count-bound gating gating-timing
checks-test: scan-flush-test reset-x-test clock-trees-test gray-test cell-count-test gating-test gating-timing-test

scan-flush: $(SCAN_STAGE)
	mkdir -p $(CHECKS)/scan
	python3 scripts/sim_files.py --out $(CHECKS)/scan/flush.f --bench scripts/scan_flush_tb.sv \
	    --netlist $(SCAN_NETLIST) --stitch $(BUILD)/place/place.log
	$(call run_simulation,$(CHECKS)/scan/flush.f,scan_flush_tb,$(CHECKS)/scan/flush.log) \
	    || { grep -E '^(chain|SCAN)' $(CHECKS)/scan/flush.log || tail -20 $(CHECKS)/scan/flush.log; exit 1; }
	grep -E '^(chain|SCAN)' $(CHECKS)/scan/flush.log
	grep -q '^SCAN FLUSH PASS' $(CHECKS)/scan/flush.log

# The cut chain must fail the flush.
scan-flush-test: $(SCAN_STAGE)
	mkdir -p $(CHECKS)/scan_cut
	python3 tests/cases/scan_cut_link.py $(SCAN_NETLIST) $(CHECKS)/scan_cut/$(TOP).v 3
	python3 scripts/sim_files.py --out $(CHECKS)/scan_cut/flush.f --bench scripts/scan_flush_tb.sv \
	    --netlist $(CHECKS)/scan_cut/$(TOP).v --stitch $(BUILD)/place/place.log
	! $(call run_simulation,$(CHECKS)/scan_cut/flush.f,scan_flush_tb,$(CHECKS)/scan_cut/flush.log)
	grep -q '^chain 3: .* FAIL: pattern never arrived' $(CHECKS)/scan_cut/flush.log
	@echo "scan-flush-test: the cut chain was caught"

reset-x: synth
	mkdir -p $(CHECKS)/reset
	python3 scripts/sim_files.py --out $(CHECKS)/reset/rtl.f --bench scripts/reset_x_tb.sv
	$(call run_simulation,$(CHECKS)/reset/rtl.f,reset_x_tb,$(CHECKS)/reset/rtl.log) || { tail -20 $(CHECKS)/reset/rtl.log; exit 1; }
	grep '^RESET X PASS' $(CHECKS)/reset/rtl.log
	python3 scripts/sim_files.py --out $(CHECKS)/reset/synth.f --bench scripts/reset_x_tb.sv --netlist $(BUILD)/synth/$(TOP).v
	$(call run_simulation,$(CHECKS)/reset/synth.f,reset_x_tb,$(CHECKS)/reset/synth.log) || { tail -20 $(CHECKS)/reset/synth.log; exit 1; }
	grep '^RESET X PASS' $(CHECKS)/reset/synth.log

# A result valid flop without its reset must fail.
reset-x-test:
	rm -rf $(CHECKS)/reset_unreset && mkdir -p $(CHECKS)/reset_unreset
	cp -r rtl $(CHECKS)/reset_unreset/rtl
	sed -f tests/cases/reset_x_valid_unreset.sed rtl/result_stream.v > $(CHECKS)/reset_unreset/rtl/result_stream.v
	! cmp -s rtl/result_stream.v $(CHECKS)/reset_unreset/rtl/result_stream.v
	python3 scripts/sim_files.py --out $(CHECKS)/reset_unreset/rtl.f --bench scripts/reset_x_tb.sv --rtl-dir $(CHECKS)/reset_unreset/rtl
	! $(call run_simulation,$(CHECKS)/reset_unreset/rtl.f,reset_x_tb,$(CHECKS)/reset_unreset/rtl.log)
	grep -q 'res_valid is x' $(CHECKS)/reset_unreset/rtl.log
	@echo "reset-x-test: the unreset valid flop was caught"

clock-trees: $(CHECK_STAGE)
	mkdir -p $(CHECKS)
	status=0; $(foreach mode,func shift capture,$(foreach corner,$(CHECK_CORNERS),\
	    $(call own_timing,scripts/clock_latency.tcl,$(mode),$(corner),$(CHECKS)/clocks_$(mode)_$(corner).log) || status=1; \
	    $(call show_timing,$(CHECKS)/clocks_$(mode)_$(corner).log);)) exit $$status

# Limits of 0.1 ns, a delay on one branch of the host tree, a delay on one result-stream register's clock and a ring
# macro's port 0 clock tied low must all fail.
clock-trees-test: $(CHECK_STAGE)
	mkdir -p $(CHECKS)
	! $(call own_timing,scripts/clock_latency.tcl,func,ss_100C_1v60,$(CHECKS)/clocks_tight.log,CHECK_LIMITS=tests/cases/clock_limits_tight.tcl)
	test $$(grep -c -E '^FAIL (core|l1|l5|host)_clk insertion delay .* over the limit of 0.10 ns' $(CHECKS)/clocks_tight.log) -eq 4
	! $(call own_timing,scripts/clock_latency.tcl,func,ss_100C_1v60,$(CHECKS)/clocks_branch.log,CHECK_EDIT=tests/cases/clock_branch_delay.tcl)
	grep -q '^FAIL host_clk skew .* to u_host.u_done_sync.u_stage1/CLK) is over' $(CHECKS)/clocks_branch.log
	! $(call own_timing,scripts/clock_latency.tcl,func,ss_100C_1v60,$(CHECKS)/clocks_result.log,CHECK_EDIT=tests/cases/clock_result_delay.tcl)
	grep -q '^FAIL result-stream register u_result/res_valid.*/CLK sees core_clk at .* outside 3.00 to 3.50 ns' $(CHECKS)/clocks_result.log
	! $(call own_timing,scripts/clock_latency.tcl,func,ss_100C_1v60,$(CHECKS)/clocks_macro.log,CHECK_EDIT=tests/cases/clock_macro_unclocked.tcl)
	grep -q '^FAIL core_clk does not reach macro clock pin u_ring_l5.bank\[2\].u_sram/u_macro/clk0' $(CHECKS)/clocks_macro.log
	@echo "clock-trees-test: the tight limits, the delayed branch, the late result-stream register and the tied macro clock were caught"

gray: $(CHECK_STAGE)
	mkdir -p $(CHECKS)
	status=0; $(foreach corner,$(CHECK_CORNERS),\
	    $(call own_timing,scripts/gray_pointers.tcl,func,$(corner),$(CHECKS)/gray_$(corner).log) || status=1; \
	    $(call show_timing,$(CHECKS)/gray_$(corner).log);) exit $$status

# Limits of 0.1 ns, a detour on one pointer bit and a delay on one first stage's clock must all fail. The delayed
# clock moves no data arrival, so it must fail the capture-referred spread alone.
gray-test: $(CHECK_STAGE)
	mkdir -p $(CHECKS)
	! $(call own_timing,scripts/gray_pointers.tcl,func,ss_100C_1v60,$(CHECKS)/gray_tight.log,CHECK_LIMITS=tests/cases/gray_limits_tight.tcl)
	grep -q '^FAIL L1 write pointer launch to capture .* over the limit of 0.10 ns' $(CHECKS)/gray_tight.log
	! $(call own_timing,scripts/gray_pointers.tcl,func,ss_100C_1v60,$(CHECKS)/gray_detour.log,CHECK_EDIT=tests/cases/gray_detour.tcl)
	grep -q '^FAIL L5 write pointer spread .* to u_l5_fifo.u_wr_gray_sync1.u_stage0/D) is over' $(CHECKS)/gray_detour.log
	! $(call own_timing,scripts/gray_pointers.tcl,func,ss_100C_1v60,$(CHECKS)/gray_capture.log,CHECK_EDIT=tests/cases/gray_capture_delay.tcl)
	grep -q '^FAIL L1 write pointer capture-referred spread .* (u_l1_fifo.u_wr_gray_sync1.u_stage0/D to .*) is over' $(CHECKS)/gray_capture.log
	test $$(grep -c '^FAIL' $(CHECKS)/gray_capture.log) -eq 1
	@echo "gray-test: the tight limits, the detour and the delayed capture clock were caught"
