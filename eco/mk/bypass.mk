# SRAM TEST BYPASS (release 1.5)
# A functional ECO on release 1.4's routed database. Release 1.4's RTL and stages stay as they are, so $(BUILD) still
# holds its layout; the ECO has a build folder of its own. The RTL change is eco/sram_bypass.patch, applied to a copy
# of rtl/. The copy is synthesized with release 1.4's synthesis script and settings, the new cells of each SRAM
# wrapper are copied from that netlist into the routed database, and the changed nets are routed again.
.PHONY: bypass-rtl bypass-synth bypass bypass-gds bypass-views bypass-pictures signoff-bypass

BYPASS ?= build/bypass
BYPASS_PATCH = eco/sram_bypass.patch
BYPASS_RTL_FILES = $(addprefix $(BYPASS)/src/,$(RTL_FILES))
BYPASS_SIGNOFF_OUT = build/signoff/$(TOP)-bypass

# Keys, as for the main stages: each is a hash of its inputs and the key of the layout it starts from.
BYPASS_RTL_KEY := $(call hash,$(BYPASS_PATCH) $(RTL_FILES) design.json eco/design_json.py)
BYPASS_SYNTH_KEY := $(call hash,constraints/func.sdc $(SYNTH_TOOL_FILES) <(echo $(BYPASS_RTL_KEY) $(KIT_KEY) $(SYNTH_SETTINGS)))
BYPASS_ECO_KEY := $(call hash,eco/bypass_cells.py eco/bypass_stage.tcl flow/settings.tcl \
    <(echo $(BYPASS_SYNTH_KEY) $(FINISH_KEY)))
BYPASS_GDS_KEY := $(call hash,flow/stream.py <(echo $(BYPASS_ECO_KEY)))
BYPASS_VIEWS_KEY := $(call hash,flow/views.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc \
    <(echo $(BYPASS_ECO_KEY)))
BYPASS_STALE := $(foreach pair,src:$(BYPASS_RTL_KEY) synth:$(BYPASS_SYNTH_KEY) finish:$(BYPASS_ECO_KEY) \
    gds:$(BYPASS_GDS_KEY) views:$(BYPASS_VIEWS_KEY),\
    $(if $(filter $(lastword $(subst :, ,$(pair))),$(shell cat $(BYPASS)/$(firstword $(subst :, ,$(pair)))/key 2>/dev/null)),,\
        $(BYPASS)/$(firstword $(subst :, ,$(pair)))/key))
.PHONY: $(BYPASS_STALE)

# The patched copy of the RTL, and a design description that names it.
$(BYPASS)/src/key:
	rm -rf $(BYPASS)/src && mkdir -p $(BYPASS)/src
	cp -r rtl $(BYPASS)/src/rtl
	patch -p1 --no-backup-if-mismatch -d $(BYPASS)/src < $(BYPASS_PATCH)
	python3 eco/design_json.py design.json $(BYPASS)/src $(BYPASS)/src/design.json
	echo $(BYPASS_RTL_KEY) > $@

$(BYPASS)/synth/key: RTL_FILES := $(BYPASS_RTL_FILES)
$(BYPASS)/synth/key: | $(BYPASS)/src/key $(BUILD)/kit/key
	rm -rf $(BYPASS)/synth && mkdir -p $(BYPASS)/synth
	$(call run_synthesis,$(BYPASS)/synth)
	echo $(BYPASS_SYNTH_KEY) > $@

bypass-rtl: $(BYPASS)/src/key
bypass-synth: $(BYPASS)/synth/key

# THE ECO STAGE
# The edit list comes from the two synthesized netlists; the stage applies it to release 1.4's finished database.
$(BYPASS)/finish/key: | $(BYPASS)/synth/key $(BUILD)/finish/key
	rm -rf $(BYPASS)/finish && mkdir -p $(BYPASS)/finish
	python3 eco/bypass_cells.py $(BUILD)/synth/$(TOP).v $(BYPASS)/synth/$(TOP).v $(TOP) $(BYPASS)/finish/edits.txt \
	    > $(BYPASS)/finish/cells.log || { cat $(BYPASS)/finish/cells.log; exit 1; }
	tail -1 $(BYPASS)/finish/cells.log
	BYPASS_EDITS=$(BYPASS)/finish/edits.txt BYPASS_OUT=$(BYPASS)/finish \
	    $(call run_layout,eco/bypass_stage.tcl,$(BYPASS)/finish/stage.log)
	grep '^bypass:' $(BYPASS)/finish/stage.log
	echo $(BYPASS_ECO_KEY) > $@

bypass: $(BYPASS)/finish/key

# GDS AND VIEWS
# As for release 1.4: the cells' and macros' own GDS replace their abstracts, and the views are written one session
# for each corner.
$(BYPASS)/gds/key: | $(BYPASS)/finish/key
	rm -rf $(BYPASS)/gds && mkdir -p $(BYPASS)/gds
	klayout -zz -r flow/stream.py -rd def_file=$(BYPASS)/finish/$(TOP).def -rd gds_out=$(BYPASS)/gds/$(TOP).gds \
	    -rd map_file=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	    -rd lef_files="$(TECH_LEF) $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(foreach name,$(SRAM_NAMES),$(BUILD)/kit/$(name).lef)" \
	    -rd gds_files="$(CELL_GDS)" > $(BYPASS)/gds/stream.log 2>&1 || { tail -20 $(BYPASS)/gds/stream.log; exit 1; }
	echo $(BYPASS_GDS_KEY) > $@

$(BYPASS)/views/key: | $(BYPASS)/finish/key
	rm -rf $(BYPASS)/views && mkdir -p $(BYPASS)/views
	sed '/set_driving_cell/d' constraints/func.sdc > $(BYPASS)/views/func_undriven.sdc
	for role in slow typical fast; do VIEW_ROLE=$$role VIEW_DIR=$(BYPASS)/views VIEW_DB=$(BYPASS)/finish/$(TOP).odb \
	    $(call run_layout,flow/views.tcl,$(BYPASS)/views/$$role.log); done
	echo $(BYPASS_VIEWS_KEY) > $@

bypass-gds: $(BYPASS)/gds/key
bypass-views: $(BYPASS)/views/key $(BYPASS)/gds/key

# SIGN-OFF
# The ECO's own configuration, with release 1.4's build folder for the frozen comparison and the SRAM views. The own
# checks then run on the ECO's layout with the sign-off command's parasitics, whatever its verdict.
signoff-bypass: bypass-views bypass-gds
	rm -f $(BYPASS)/signoff.failed
	signoff run signoff/$(TOP)_bypass.toml -D build=$(BUILD) -D bypass=$(BYPASS) --out $(BYPASS_SIGNOFF_OUT) \
	    $(SIGNOFF_ARGS) || touch $(BYPASS)/signoff.failed
	$(MAKE) -k bypass-checks || touch $(BYPASS)/signoff.failed
	test ! -e $(BYPASS)/signoff.failed

# OWN CHECKS
# Release 1.4's timing, flush and gating checks run again with the ECO's database, netlist and parasitics.
.PHONY: bypass-checks bypass-held bypass-reset-x bypass-gating bypass-scan-def-check
BYPASS_CHECKS = $(BYPASS)/checks
bypass-checks: bypass-held bypass-reset-x bypass-gating bypass-scan-def-check bypass-capture-sim bypass-equiv observability

bypass-held: bypass-views
	$(MAKE) -k clock-trees gray gating-timing scan-flush CHECK_STAGE=bypass-views CHECKS=$(BYPASS_CHECKS) \
	    CHECK_DB=$(BYPASS)/finish/$(TOP).odb SCAN_STAGE=bypass-views SCAN_NETLIST=$(BYPASS)/views/$(TOP).v \
	    CHECK_SPEF_ss_100C_1v60=$(BYPASS_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    CHECK_SPEF_ff_n40C_1v95=$(BYPASS_SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef

bypass-reset-x: bypass-synth
	mkdir -p $(BYPASS_CHECKS)/reset
	python3 scripts/sim_files.py --out $(BYPASS_CHECKS)/reset/rtl.f --bench scripts/reset_x_tb.sv --rtl-dir $(BYPASS)/src/rtl
	$(call run_simulation,$(BYPASS_CHECKS)/reset/rtl.f,reset_x_tb,$(BYPASS_CHECKS)/reset/rtl.log) \
	    || { tail -20 $(BYPASS_CHECKS)/reset/rtl.log; exit 1; }
	grep '^RESET X PASS' $(BYPASS_CHECKS)/reset/rtl.log
	python3 scripts/sim_files.py --out $(BYPASS_CHECKS)/reset/synth.f --bench scripts/reset_x_tb.sv \
	    --netlist $(BYPASS)/synth/$(TOP).v
	$(call run_simulation,$(BYPASS_CHECKS)/reset/synth.f,reset_x_tb,$(BYPASS_CHECKS)/reset/synth.log) \
	    || { tail -20 $(BYPASS_CHECKS)/reset/synth.log; exit 1; }
	grep '^RESET X PASS' $(BYPASS_CHECKS)/reset/synth.log

bypass-gating: bypass-synth
	rm -rf $(BYPASS_CHECKS)/gating/workload && mkdir -p $(BYPASS_CHECKS)/gating/workload
	$(call gating_workload,$(BYPASS_CHECKS)/gating/workload,$(BYPASS)/src/rtl)
	python3 scripts/gating_report.py --netlist $(BYPASS)/synth/$(TOP).v --log $(BYPASS_CHECKS)/gating/workload/workload.log \
	    > $(BYPASS_CHECKS)/gating/report.txt; status=$$?; cat $(BYPASS_CHECKS)/gating/report.txt; exit $$status

# The ECO adds no flop, so release 1.4's scan definition must match the ECO's netlist as it stands.
bypass-scan-def-check: $(SCANDEF) bypass-views
	mkdir -p $(BYPASS_CHECKS)
	$(call scan_def_check,$(SCANDEF),$(BYPASS)/views/$(TOP).v,$(BYPASS)/finish/$(TOP).def,$(BYPASS_CHECKS)/scan_def.txt); \
	    status=$$?; cat $(BYPASS_CHECKS)/scan_def.txt; exit $$status

# REPORTS
# make bypass-reports REPORT_RUN="run N" writes the Gray report, the timing summary and the integration tables from the
# ECO's layout and its sign-off parasitics, in place of release 1.4's. It builds nothing, so make signoff comes first.
.PHONY: bypass-reports
bypass-reports:
	$(MAKE) --no-print-directory gray-report timing-summary REPORT_RUN="$(REPORT_RUN)" \
	    REPORT_DB=$(BYPASS)/finish/$(TOP).odb REPORT_SPEF_DIR=$(BYPASS_SIGNOFF_OUT)/parasitics REPORT_LOGS=$(BYPASS)/reports
	$(MAKE) --no-print-directory integration-tables INTEGRATION_RUN="$(REPORT_RUN)" \
	    INTEGRATION_DEF=$(BYPASS)/finish/$(TOP).def INTEGRATION_DB=$(BYPASS)/finish/$(TOP).odb \
	    CHECK_DB=$(BYPASS)/finish/$(TOP).odb SIGNOFF_OUT=$(BYPASS_SIGNOFF_OUT) INTEGRATION_LOGS=$(BYPASS_CHECKS)/integration

# PICTURES
# The cells that the ECO added, on release 1.4's layout, and the ECO's routed layout, placement and clock trees, which
# replace release 1.4's committed pictures.
bypass-pictures: bypass
	mkdir -p $(BYPASS)/pictures
	klayout -zz -r scripts/layout_pictures.py -rd def_file=$(BYPASS)/finish/$(TOP).def \
	    -rd start_def=$(BUILD)/finish/$(TOP).def \
	    -rd lef_files="$(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(foreach name,$(SRAM_NAMES),$(BUILD)/kit/$(name).lef)" \
	    -rd rtl_file=rtl/$(TOP).v -rd picture=added -rd png=$(BYPASS)/pictures/$(TOP)_bypass_cells.png \
	    -rd width=$(PICTURE_WIDTH) > $(BYPASS)/pictures/added.log 2>&1 || { tail -20 $(BYPASS)/pictures/added.log; exit 1; }
	convert $(BYPASS)/pictures/$(TOP)_bypass_cells.png -colors 48 -define png:exclude-chunk=date,time \
	    -set comment "Generated by make bypass-pictures (scripts/layout_pictures.py)" doc/$(TOP)_bypass_cells.png
	$(MAKE) --no-print-directory pictures PICTURE_DEF=$(BYPASS)/finish/$(TOP).def PICTURES=$(BYPASS)/pictures
	rm -rf $(BYPASS)/pictures/layout && mkdir -p $(BYPASS)/pictures/layout/finish
	ln -s $(abspath $(BUILD)/kit) $(BYPASS)/pictures/layout/kit
	ln -s $(abspath $(BYPASS)/finish/$(TOP).def) $(BYPASS)/pictures/layout/finish/$(TOP).def
	FLOW_BUILD=$(BYPASS)/pictures/layout QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_picture.tcl \
	    > $(BYPASS)/pictures/layout.log 2>&1 || { tail -20 $(BYPASS)/pictures/layout.log; exit 1; }
	convert $(BYPASS)/pictures/layout/finish/$(TOP).png -colors 48 doc/$(TOP)_layout.png

# Each own check of the ECO seen to fail on a broken input.
.PHONY: bypass-checks-test
bypass-checks-test: bypass-capture-sim-test bypass-equiv-test observability-test bypass-unit-test
