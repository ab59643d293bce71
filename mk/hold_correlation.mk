.PHONY: hold-correlation hold-correlation-test

# HOLD CORRELATION
# Hold slack at the fast corner with the sign-off SPEF against the flow's own extractions, one session for each mode.
# A report is written only when every session finishes.
HOLD_CORNER = ff_n40C_1v95
HOLD_MODES = func shift capture
HOLD_REPORTS ?= $(BUILD)/reports

# $(1): database, $(2): sign-off output folder, $(3): report folder, $(4): title
define hold_correlation
mkdir -p $(3)
rm -f $(3)/hold_correlation.rst $(foreach mode,$(HOLD_MODES),$(3)/hold_correlation_$(mode).rst)
$(foreach mode,$(HOLD_MODES),CHECK_DB=$(1) CHECK_MODE=$(mode) CHECK_CORNER=$(HOLD_CORNER) \
    CHECK_SPEF=$(2)/parasitics/$(HOLD_CORNER).spef HOLD_SIGNOFF_REPORT=$(2)/timing/$(mode)/$(HOLD_CORNER)/hold.rpt \
    HOLD_TABLE=$(3)/hold_correlation_$(mode).rst HOLD_TITLE="$(if $(filter $(mode),$(firstword $(HOLD_MODES))),$(4))" \
    $(call run_timer,scripts/hold_correlation.tcl,$(3)/hold_correlation_$(mode).log) \
    || { grep '^HOLD_CORRELATION FAIL' $(3)/hold_correlation_$(mode).log || tail -20 $(3)/hold_correlation_$(mode).log; exit 1; };)
cat $(foreach mode,$(HOLD_MODES),$(3)/hold_correlation_$(mode).rst) > $(3)/hold_correlation.rst
cat $(3)/hold_correlation.rst
endef

hold-correlation:
	$(call hold_correlation,$(BUILD)/finish/$(TOP).odb,$(SIGNOFF_OUT),$(HOLD_REPORTS),release 1.7)

# A missing sign-off report, a missing SPEF and a SPEF of another design must each stop the report.
HOLD_TEST = $(HOLD_REPORTS)/hold_correlation_test
hold-correlation-test:
	rm -rf $(HOLD_TEST) && mkdir -p $(HOLD_TEST)/signoff/timing/func/$(HOLD_CORNER)
	! $(MAKE) --no-print-directory hold-correlation SIGNOFF_OUT=tests/cases/no_signoff HOLD_REPORTS=$(HOLD_TEST)
	grep -q '^HOLD_CORRELATION FAIL: HOLD_SIGNOFF_REPORT tests/cases/no_signoff/timing/func/$(HOLD_CORNER)/hold.rpt does not exist' \
	    $(HOLD_TEST)/hold_correlation_func.log
	test ! -e $(HOLD_TEST)/hold_correlation.rst
	echo '  0.1000   slack (MET)' > $(HOLD_TEST)/signoff/timing/func/$(HOLD_CORNER)/hold.rpt
	! $(MAKE) --no-print-directory hold-correlation SIGNOFF_OUT=$(HOLD_TEST)/signoff HOLD_REPORTS=$(HOLD_TEST)
	grep -q '^HOLD_CORRELATION FAIL: CHECK_SPEF $(HOLD_TEST)/signoff/parasitics/$(HOLD_CORNER).spef does not exist' \
	    $(HOLD_TEST)/hold_correlation_func.log
	! CHECK_DB=$(BUILD)/finish/$(TOP).odb CHECK_MODE=func CHECK_CORNER=$(HOLD_CORNER) CHECK_SPEF=tests/cases/timing_foreign.spef \
	    HOLD_SIGNOFF_REPORT=$(HOLD_TEST)/signoff/timing/func/$(HOLD_CORNER)/hold.rpt HOLD_TABLE=$(HOLD_TEST)/foreign.rst \
	    $(call run_timer,scripts/hold_correlation.tcl,$(HOLD_TEST)/foreign.log)
	grep -q '^HOLD_CORRELATION FAIL: mode func, corner $(HOLD_CORNER), signoff parasitics leave .* drivers unannotated' \
	    $(HOLD_TEST)/foreign.log
	test ! -e $(HOLD_TEST)/foreign.rst
	@echo "hold-correlation-test: the missing report, the missing SPEF and the foreign SPEF were caught"
