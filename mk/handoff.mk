.PHONY: handoff handoff-lef handoff-lef-test handoff-liberty handoff-liberty-test handoff-sdc handoff-sdc-test \
    handoff-scandef

# HAND-OFF
# make handoff HANDOFF_RUN="run 15" packs what make signoff left in $(BUILD) and $(SIGNOFF_OUT), and checks the views.
# The timing models are written again from sign-off's parasitics, one session for each corner. The hand-off SDCs are
# the committed ones with sdc.tcl and the corner role resolved, one for each mode and corner, since both the SRAM
# derates and the reference pin of each port budget differ between the corners.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_OUT ?= $(HANDOFF_BUILD)/handoff
HANDOFF_RUN ?=
HANDOFF_CHECKS = $(HANDOFF_OUT)/checks
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_TIMED_CORNERS = ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES = func shift capture
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP).$(mode).$(corner).sdc))
HANDOFF_FILES = $(TOP).odb $(TOP).def $(TOP).gds $(TOP).lef $(TOP).v $(TOP).scandef $(HANDOFF_SDC) \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP)__$(corner).lib $(TOP).$(corner).spef)
SIGNOFF_OUT ?= build/signoff/$(TOP)
PYTHON_EXE ?= python3
LAYER_MAP = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

handoff:
	$(if $(strip $(HANDOFF_RUN)),,$(error handoff needs HANDOFF_RUN, the run that built $(BUILD), as in HANDOFF_RUN="run 15"))
	rm -rf $(HANDOFF_OUT) && mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_BUILD)/finish/$(TOP).odb $(HANDOFF_BUILD)/finish/$(TOP).def $(HANDOFF_BUILD)/gds/$(TOP).gds $(HANDOFF_OUT)/
	cp $(HANDOFF_BUILD)/views/$(TOP).lef $(HANDOFF_BUILD)/views/$(TOP).v $(SCANDEF) $(HANDOFF_OUT)/
	mkdir -p $(HANDOFF_OUT)/views
	sed '/set_driving_cell/d' constraints/func.sdc > $(HANDOFF_OUT)/views/func_undriven.sdc
	$(foreach pair,slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95,\
	    VIEW_ROLE=$(firstword $(subst :, ,$(pair))) VIEW_DIR=$(HANDOFF_OUT)/views VIEW_DB=$(HANDOFF_BUILD)/finish/$(TOP).odb \
	    VIEW_SPEF=$(SIGNOFF_OUT)/parasitics/$(lastword $(subst :, ,$(pair))).spef \
	    $(call run_layout,flow/views.tcl,$(HANDOFF_OUT)/views/$(firstword $(subst :, ,$(pair))).log);)
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/views/$(TOP)__$(corner).lib) $(HANDOFF_OUT)/
	$(foreach corner,$(HANDOFF_CORNERS),\
	    cp $(SIGNOFF_OUT)/parasitics/$(corner).spef $(HANDOFF_OUT)/$(TOP).$(corner).spef &&) true
	mkdir -p $(HANDOFF_CHECKS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    SDC_MODE=$(mode) SDC_CORNER=$(corner) SDC_DB=$(HANDOFF_BUILD)/finish/$(TOP).odb \
	    SDC_SPEF=$(SIGNOFF_OUT)/parasitics/$(corner).spef SDC_RUN="$(HANDOFF_RUN)" \
	    SDC_OUT=$(HANDOFF_OUT)/$(TOP).$(mode).$(corner).sdc SDC_PINS=$(HANDOFF_CHECKS)/pins_$(mode)_$(corner).txt \
	    $(call run_timer,scripts/handoff_sdc.tcl,$(HANDOFF_CHECKS)/sdc_$(mode)_$(corner).log) \
	    || { tail -20 $(HANDOFF_CHECKS)/sdc_$(mode)_$(corner).log; exit 1; };))
	cat $(HANDOFF_CHECKS)/pins_*.txt | tee $(HANDOFF_CHECKS)/reference_pins.txt
	cut -d ' ' -f 1,4,5 $(HANDOFF_CHECKS)/reference_pins.txt | sort -u | cut -d ' ' -f 1,2 | uniq -c | \
	    awk '{ print $$2, $$3 ": " $$1 " reference pins over $(words $(HANDOFF_CORNERS)) corners" }'
	python3 scripts/handoff_manifest.py --out $(HANDOFF_OUT) --run "$(HANDOFF_RUN)" $(HANDOFF_FILES)
	status=0; $(MAKE) --no-print-directory handoff-lef || status=1; \
	    $(MAKE) --no-print-directory handoff-liberty || status=1; \
	    $(MAKE) --no-print-directory handoff-sdc || status=1; \
	    $(MAKE) --no-print-directory handoff-scandef || status=1; exit $$status

# LEF AGAINST GDS
handoff-lef:
	mkdir -p $(HANDOFF_CHECKS)
	set -o pipefail; $(PYTHON_EXE) scripts/lef_gds.py --lef $(HANDOFF_OUT)/$(TOP).lef --gds $(HANDOFF_OUT)/$(TOP).gds \
	    --map $(LAYER_MAP) 2>&1 | tee $(HANDOFF_CHECKS)/lef_gds.txt

# A pin moved by 1.38 um must fail.
handoff-lef-test:
	mkdir -p $(HANDOFF_CHECKS)
	python3 tests/cases/lef_move_pin.py $(HANDOFF_OUT)/$(TOP).lef $(HANDOFF_CHECKS)/moved_pin.lef host_ack 0 1.38
	! $(PYTHON_EXE) scripts/lef_gds.py --lef $(HANDOFF_CHECKS)/moved_pin.lef --gds $(HANDOFF_OUT)/$(TOP).gds \
	    --map $(LAYER_MAP) > $(HANDOFF_CHECKS)/moved_pin.txt 2>&1
	grep -q '^  pin host_ack: LEF met3 .* has no pin shape in the GDS' $(HANDOFF_CHECKS)/moved_pin.txt
	grep -q '^LEF GDS FAIL' $(HANDOFF_CHECKS)/moved_pin.txt
	@echo "handoff-lef-test: the moved pin was caught"

# LIBERTY AGAINST FLAT TIMING
# Both sessions read the committed functional SDC without its drivers, as the views stage wrote the models from it.
# $(1): corner, $(2): session name, $(3): settings of the session
view_timing = VIEW_CORNER=$(1) VIEW_SDC=$(HANDOFF_CHECKS)/func_undriven.sdc VIEW_OUT=$(HANDOFF_CHECKS)/$(2)_$(1).csv \
    $(3) $(call run_timer,scripts/port_timing.tcl,$(HANDOFF_CHECKS)/$(2)_$(1).log) \
    || { tail -20 $(HANDOFF_CHECKS)/$(2)_$(1).log; exit 1; }
# The model is timed as the one cell of a wrapper. $(1): corner, $(2): session name, $(3): Liberty
model_timing = python3 scripts/liberty_wrapper.py $(3) $(HANDOFF_CHECKS)/$(2)_$(1).v $(TOP)_view && \
    $(call view_timing,$(1),$(2),VIEW_LIB=$(3) VIEW_LEF=$(HANDOFF_OUT)/$(TOP).lef \
        VIEW_WRAPPER=$(HANDOFF_CHECKS)/$(2)_$(1).v VIEW_TOP=$(TOP)_view)

handoff-liberty:
	mkdir -p $(HANDOFF_CHECKS)
	sed '/set_driving_cell/d' constraints/func.sdc > $(HANDOFF_CHECKS)/func_undriven.sdc
	$(foreach corner,$(HANDOFF_TIMED_CORNERS),\
	    $(call view_timing,$(corner),flat,VIEW_DB=$(HANDOFF_OUT)/$(TOP).odb VIEW_SPEF=$(HANDOFF_OUT)/$(TOP).$(corner).spef);\
	    $(call model_timing,$(corner),model,$(HANDOFF_OUT)/$(TOP)__$(corner).lib);)
	set -o pipefail; python3 scripts/liberty_flat.py $(foreach corner,$(HANDOFF_TIMED_CORNERS),\
	    --corner $(corner) $(HANDOFF_CHECKS)/model_$(corner).csv $(HANDOFF_CHECKS)/flat_$(corner).csv) \
	    2>&1 | tee $(HANDOFF_CHECKS)/liberty_flat.txt

# One late arc of res_valid, scaled by 1.25, must fail. The unscaled model's figures stand in for flat timing here,
# so that nothing else can fail.
handoff-liberty-test:
	mkdir -p $(HANDOFF_CHECKS)
	sed '/set_driving_cell/d' constraints/func.sdc > $(HANDOFF_CHECKS)/func_undriven.sdc
	python3 tests/cases/liberty_scale_arc.py $(HANDOFF_OUT)/$(TOP)__ss_100C_1v60.lib $(HANDOFF_CHECKS)/scaled.lib \
	    res_valid 1.25
	$(call model_timing,ss_100C_1v60,unscaled,$(HANDOFF_OUT)/$(TOP)__ss_100C_1v60.lib)
	$(call model_timing,ss_100C_1v60,scaled,$(HANDOFF_CHECKS)/scaled.lib)
	sed 's/,model,/,flat,/' $(HANDOFF_CHECKS)/unscaled_ss_100C_1v60.csv > $(HANDOFF_CHECKS)/reference_ss_100C_1v60.csv
	! python3 scripts/liberty_flat.py --corner ss_100C_1v60 $(HANDOFF_CHECKS)/scaled_ss_100C_1v60.csv \
	    $(HANDOFF_CHECKS)/reference_ss_100C_1v60.csv > $(HANDOFF_CHECKS)/scaled.txt 2>&1
	grep -q '^FAIL ss_100C_1v60 res_valid late rise at 0.05 ns slew' $(HANDOFF_CHECKS)/scaled.txt
	grep -q '^LIBERTY FAIL: 2 figures' $(HANDOFF_CHECKS)/scaled.txt
	@echo "handoff-liberty-test: the scaled arc was caught"

# HAND-OFF SDC AGAINST THE COMMITTED CONSTRAINTS
# Each hand-off SDC is read in a session that may not source sign-off's sdc.tcl, and the committed SDC in another on
# the same files. The worst setup and hold slack, overall and from or to each port, must agree within 5 ps.
# $(1): mode, $(2): corner, $(3): handoff or committed, $(4): SDC, $(5): session name, $(6): further settings
sdc_session = ( SDC_MODE=$(1) SDC_CORNER=$(2) SDC_KIND=$(3) SDC_FILE=$(4) SDC_DB=$(HANDOFF_OUT)/$(TOP).odb \
    SDC_SPEF=$(HANDOFF_OUT)/$(TOP).$(2).spef SDC_FIGURES=$(HANDOFF_CHECKS)/$(5).tsv $(6) \
    $(call run_timer,scripts/handoff_sdc_check.tcl,$(HANDOFF_CHECKS)/$(5).log) \
    || { tail -5 $(HANDOFF_CHECKS)/$(5).log; exit 1; }; \
    grep -E '^(FAIL|committed|handoff|largest|HANDOFF SDC)' $(HANDOFF_CHECKS)/$(5).log; \
    ! grep -E '$(UNMATCHED_CONSTRAINT)' $(HANDOFF_CHECKS)/$(5).log \
    || { echo "HANDOFF SDC FAIL: a constraint of $(4) matches nothing"; exit 1; } )
# $(1): mode, $(2): corner
sdc_check = $(call sdc_session,$(1),$(2),committed,constraints/$(1).sdc,committed_$(1)_$(2)) && \
    $(call sdc_session,$(1),$(2),handoff,$(HANDOFF_OUT)/$(TOP).$(1).$(2).sdc,handoff_$(1)_$(2),\
        SDC_REFERENCE=$(HANDOFF_CHECKS)/committed_$(1)_$(2).tsv)

handoff-sdc:
	mkdir -p $(HANDOFF_CHECKS)
	status=0; $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call sdc_check,$(mode),$(corner)) || status=1;)) exit $$status

# A reference pin on a register that does not exist, and a file that still sources sign-off's sdc.tcl, must both fail.
handoff-sdc-test:
	mkdir -p $(HANDOFF_CHECKS)
	$(call sdc_session,func,ss_100C_1v60,committed,constraints/func.sdc,committed_func_ss_100C_1v60)
	$(foreach case,missing_register sourced,\
	    sed -f tests/cases/handoff_sdc_$(case).sed $(HANDOFF_OUT)/$(TOP).func.ss_100C_1v60.sdc \
	        > $(HANDOFF_CHECKS)/$(case).sdc && \
	    ! cmp -s $(HANDOFF_OUT)/$(TOP).func.ss_100C_1v60.sdc $(HANDOFF_CHECKS)/$(case).sdc && \
	    ! $(call sdc_session,func,ss_100C_1v60,handoff,$(HANDOFF_CHECKS)/$(case).sdc,$(case),\
	        SDC_REFERENCE=$(HANDOFF_CHECKS)/committed_func_ss_100C_1v60.tsv) &&) true
	grep -q "pin 'u_host.host_rdata_spare.* not found" $(HANDOFF_CHECKS)/missing_register.log
	grep -q '^HANDOFF SDC FAIL: .* still holds .source /opt/signoff/sdc.tcl.$$' $(HANDOFF_CHECKS)/sourced.log
	@echo "handoff-sdc-test: the missing register and the sourced sdc.tcl were caught"

# SCAN DEFINITION AGAINST THE NETLIST
# The chains of the hand-off netlist, traced from each scan_out, must match the definition, named as in the hand-off DEF.
handoff-scandef:
	mkdir -p $(HANDOFF_CHECKS)
	$(call scan_def_check,$(HANDOFF_OUT)/$(TOP).scandef,$(HANDOFF_OUT)/$(TOP).v,$(HANDOFF_OUT)/$(TOP).def,$(HANDOFF_CHECKS)/scan_def.txt); \
	    status=$$?; cat $(HANDOFF_CHECKS)/scan_def.txt; exit $$status

