.PHONY: gray-report timing-summary timing-summary-test capture-paths

# REPORT INPUTS
# A report names the run that built its database, so REPORT_RUN has no default.
REPORT_RUN ?=
REPORT_COMMIT = $(shell git describe --always --dirty)
REPORT_DB ?= $(BUILD)/finish/$(TOP).odb
REPORT_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
REPORT_LOGS ?= $(BUILD)/reports
GRAY_REPORT ?= doc/gray_report.rst
TIMING_SUMMARY ?= doc/timing_summary.rst
SUMMARY_MODES = func shift capture
SUMMARY_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# $(1): script, $(2): mode, $(3): corner, $(4): log
report_timing = CHECK_DB=$(REPORT_DB) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SPEF=$(REPORT_SPEF_DIR)/$(3).spef \
    $(call run_timer,$(1),$(4))
report_header = --run "$(REPORT_RUN)" --commit "$(REPORT_COMMIT)" --database $(REPORT_DB)
need_run = $(if $(REPORT_RUN),,$(error $@ needs REPORT_RUN, the run that built $(REPORT_DB), such as REPORT_RUN='run 15'))

# GRAY BUSES
# A pointer that fails its limits still goes into the report. The page is not written when a log has no verdict.
gray-report:
	$(need_run)
	mkdir -p $(REPORT_LOGS) $(dir $(GRAY_REPORT))
	$(foreach corner,$(CHECK_CORNERS),$(call report_timing,scripts/gray_pointers.tcl,func,$(corner),$(REPORT_LOGS)/gray_$(corner).log);) \
	tclsh scripts/gray_rst.tcl --out $(GRAY_REPORT) $(report_header) \
	    $(foreach corner,$(CHECK_CORNERS),--corner $(corner) $(REPORT_SPEF_DIR)/$(corner).spef $(REPORT_LOGS)/gray_$(corner).log)

# TIMING SUMMARY
# Every session runs, and the page is written with a failed session's groups as not measured before the target fails.
timing-summary:
	$(need_run)
	mkdir -p $(REPORT_LOGS) $(dir $(TIMING_SUMMARY))
	status=0; $(foreach mode,$(SUMMARY_MODES),$(foreach corner,$(SUMMARY_CORNERS),\
	    $(call report_timing,scripts/timing_summary.tcl,$(mode),$(corner),$(REPORT_LOGS)/timing_$(mode)_$(corner).log) || status=1;)) \
	tclsh scripts/timing_rst.tcl --out $(TIMING_SUMMARY) $(report_header) \
	    $(foreach mode,$(SUMMARY_MODES),$(foreach corner,$(SUMMARY_CORNERS),\
	        --session $(mode) $(corner) $(REPORT_SPEF_DIR)/$(corner).spef $(REPORT_LOGS)/timing_$(mode)_$(corner).log)) \
	    || status=1; exit $$status

# A folder without SPEF files must fail the whole summary, and a SPEF of another design must fail one session.
timing-summary-test:
	mkdir -p $(REPORT_LOGS)/test
	! $(MAKE) --no-print-directory timing-summary REPORT_RUN=test REPORT_SPEF_DIR=tests/cases/no_parasitics \
	    REPORT_LOGS=$(REPORT_LOGS)/test TIMING_SUMMARY=$(REPORT_LOGS)/test/timing_summary.rst
	grep -q '^SUMMARY FAIL: CHECK_SPEF tests/cases/no_parasitics/ss_100C_1v60.spef does not exist' \
	    $(REPORT_LOGS)/test/timing_func_ss_100C_1v60.log
	grep -q 'not measured' $(REPORT_LOGS)/test/timing_summary.rst
	! CHECK_DB=$(REPORT_DB) CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 CHECK_SPEF=tests/cases/timing_foreign.spef \
	    $(call run_timer,scripts/timing_summary.tcl,$(REPORT_LOGS)/test/timing_foreign.log)
	grep -q '^SUMMARY FAIL: mode func, corner ss_100C_1v60, .* drivers have no parasitics' $(REPORT_LOGS)/test/timing_foreign.log
	@echo "timing-summary-test: the missing and the foreign SPEF were caught"

# CAPTURE HOLD PATHS
# The capture mode's hold paths on the finished layout, by class, at both corners.
capture-paths:
	mkdir -p $(REPORT_LOGS)
	$(foreach corner,$(CHECK_CORNERS),CAPTURE_PATHS_OUT=$(REPORT_LOGS)/capture_paths_$(corner).txt \
	    $(call report_timing,scripts/capture_paths.tcl,capture,$(corner),$(REPORT_LOGS)/capture_paths_$(corner).log) \
	    || { tail -5 $(REPORT_LOGS)/capture_paths_$(corner).log; exit 1; };)
