# SETUP REPAIR CAUSES
.PHONY: repair-causes repair-causes-replay repair-causes-test
CAUSE_OUT ?= $(BUILD)/causes
CAUSE_DB ?= $(BUILD)/finish/$(TOP).odb
CAUSE_SPEF ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
CAUSE_GPL_NAMES ?= $(CAUSE_OUT)/replay/names.txt
CAUSE_GPL_LOG = $(dir $(CAUSE_GPL_NAMES))place_replay.log
CAUSE_STAGES = pdn place cts route eco finish
CAUSE_STAGE_NAMES = $(foreach stage,$(CAUSE_STAGES),$(CAUSE_OUT)/names/$(stage).txt)

# The inputs are files, not stages, so that these targets never rebuild a layout they only read.
# $(1): output folder, $(2): log, $(3): edit of the database
repair_causes = CHECK_DB=$(CAUSE_DB) CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 CHECK_SPEF=$(CAUSE_SPEF) CHECK_EDIT=$(3) \
    CAUSE_OUT=$(1) CAUSE_NAMES=$(CAUSE_OUT)/names CAUSE_STAGES="$(CAUSE_STAGES)" CAUSE_GPL_NAMES=$(CAUSE_GPL_NAMES) \
    CAUSE_GPL_LOG=$(CAUSE_GPL_LOG) CAUSE_PLACE_LOG=$(BUILD)/place/place.log CAUSE_RTL=rtl/$(TOP).v \
    $(call run_timer,scripts/repair_causes.tcl,$(2))

$(CAUSE_OUT)/names/%.txt: $(BUILD)/%/$(TOP).odb
	mkdir -p $(dir $@)
	NAMES_DB=$< NAMES_OUT=$@ $(call run_timer,scripts/instance_names.tcl,$(@:.txt=.log)) || { tail -20 $(@:.txt=.log); exit 1; }

# Global placement repeats exactly only on the thread count that the replayed build placed with. Run 16 used eight.
CAUSE_REPLAY_THREADS ?= 8
$(CAUSE_GPL_NAMES): THREADS = $(CAUSE_REPLAY_THREADS)
$(CAUSE_GPL_NAMES): $(BUILD)/pdn/$(TOP).odb flow/place.tcl flow/settings.tcl
	mkdir -p $(dir $@)
	REPLAY_NAMES=$@ $(call run_timer,scripts/place_replay.tcl,$(CAUSE_GPL_LOG)) || { tail -20 $(CAUSE_GPL_LOG); exit 1; }
	grep 'GPL-0107' $(CAUSE_GPL_LOG)

repair-causes-replay: $(CAUSE_GPL_NAMES)

repair-causes: $(CAUSE_DB) $(CAUSE_SPEF) $(CAUSE_GPL_NAMES) $(CAUSE_STAGE_NAMES)
	mkdir -p $(CAUSE_OUT)
	$(call repair_causes,$(CAUSE_OUT),$(CAUSE_OUT)/repair_causes.log) || { tail -20 $(CAUSE_OUT)/repair_causes.log; exit 1; }
	cat $(CAUSE_OUT)/repair_causes.txt

# A repair buffer renamed after the last stage is in no stage database and must fail.
repair-causes-test: $(CAUSE_DB) $(CAUSE_SPEF) $(CAUSE_GPL_NAMES) $(CAUSE_STAGE_NAMES)
	mkdir -p $(CAUSE_OUT)/test
	! $(call repair_causes,$(CAUSE_OUT)/test,$(CAUSE_OUT)/test/repair_causes.log,tests/cases/repair_causes_renamed.tcl)
	grep -q '^REPAIR CAUSES FAIL: 1 setup repair cells are in no stage database' $(CAUSE_OUT)/test/repair_causes.log
	grep -q '^  rebuffer900001 (sky130_fd_sc_hd__' $(CAUSE_OUT)/test/repair_causes.log
	@echo "repair-causes-test: the renamed repair buffer was caught"
