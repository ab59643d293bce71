.PHONY: integration-tables integration-tables-test

# INTEGRATION TABLES
# make integration-tables INTEGRATION_RUN="run 15" writes the generated tables of the integration notes from the
# finished layout in $(BUILD) and the sign-off run in $(SIGNOFF_OUT). It builds nothing, so make signoff comes first.
INTEGRATION_RUN ?=
INTEGRATION_OUT ?= doc/integration_tables.rst
INTEGRATION_LOGS ?= $(CHECKS)/integration
INTEGRATION_DEF ?= $(BUILD)/finish/$(TOP).def
INTEGRATION_DB = $(BUILD)/finish/$(TOP).odb
INTEGRATION_COMMIT = $(shell git describe --always --dirty)
INTEGRATION_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
INTEGRATION_INPUTS = $(INTEGRATION_DEF) $(INTEGRATION_DB) $(SIGNOFF_OUT)/report.json \
    $(foreach corner,$(INTEGRATION_CORNERS),$(SIGNOFF_OUT)/parasitics/$(corner).spef) \
    $(foreach mode,func shift capture,$(foreach corner,$(INTEGRATION_CORNERS),$(SIGNOFF_OUT)/timing/$(mode)/$(corner)/sta.tsv))

# $(1): folder of the session logs, $(2): page
integration_tables = python3 scripts/integration_tables.py --run "$(INTEGRATION_RUN)" --commit "$(INTEGRATION_COMMIT)" \
    --def $(INTEGRATION_DEF) --database $(INTEGRATION_DB) --signoff $(SIGNOFF_OUT) --logs $(1) \
    --config signoff/$(TOP).common.toml --limits signoff/$(TOP).limits.toml --out $(2)

# The own checks time the finished layout with the sign-off parasitics.
integration-tables: CHECK_STAGE = finish
integration-tables: CHECK_SPEF_ss_100C_1v60 = $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
integration-tables: CHECK_SPEF_tt_025C_1v80 = $(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef
integration-tables: CHECK_SPEF_ff_n40C_1v95 = $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef

# A clock session that misses its limits still gives the figures, and the table states its verdict. A session that
# stops early leaves no verdict, and the generator rejects its log.
integration-tables:
	$(if $(strip $(INTEGRATION_RUN)),,$(error integration-tables needs INTEGRATION_RUN, the run that built $(BUILD), as in INTEGRATION_RUN="run 15"))
	@status=0; for file in $(INTEGRATION_INPUTS); do \
	    test -s $$file || { echo "integration-tables: $$file is missing or empty"; status=1; }; done; exit $$status
	rm -rf $(INTEGRATION_LOGS) && mkdir -p $(INTEGRATION_LOGS) $(dir $(INTEGRATION_OUT))
	$(foreach mode,func shift capture,$(foreach corner,$(INTEGRATION_CORNERS),\
	    $(call own_timing,scripts/clock_latency.tcl,$(mode),$(corner),$(INTEGRATION_LOGS)/clocks_$(mode)_$(corner).log) || true; \
	    $(call own_timing,scripts/interface_slack.tcl,$(mode),$(corner),$(INTEGRATION_LOGS)/interfaces_$(mode)_$(corner).log) \
	        || { tail -5 $(INTEGRATION_LOGS)/interfaces_$(mode)_$(corner).log; exit 1; };))
	$(call integration_tables,$(INTEGRATION_LOGS),$(INTEGRATION_OUT))

# A DEF without its PINS section, a sign-off folder without the typical corner's SPEF, a clock session that stopped
# before its verdict and a port path worse than the sign-off's worst into its endpoint must all fail, and none may write
# the page.
INTEGRATION_TEST = $(INTEGRATION_LOGS)_test
integration-tables-test: INTEGRATION_RUN = test
integration-tables-test:
	rm -rf $(INTEGRATION_TEST) && mkdir -p $(INTEGRATION_TEST)/signoff/parasitics
	sed -f tests/cases/def_drop_pins.sed $(INTEGRATION_DEF) > $(INTEGRATION_TEST)/no_pins.def
	! grep -q '^PINS ' $(INTEGRATION_TEST)/no_pins.def
	! $(MAKE) --no-print-directory integration-tables INTEGRATION_RUN=test INTEGRATION_DEF=$(INTEGRATION_TEST)/no_pins.def \
	    INTEGRATION_LOGS=$(INTEGRATION_TEST)/no_pins INTEGRATION_OUT=$(INTEGRATION_TEST)/no_pins.rst \
	    > $(INTEGRATION_TEST)/no_pins.txt 2>&1
	grep -q '^FAIL .*no_pins.def: no PINS section' $(INTEGRATION_TEST)/no_pins.txt
	test ! -e $(INTEGRATION_TEST)/no_pins.rst
	cp -r $(INTEGRATION_TEST)/no_pins $(INTEGRATION_TEST)/no_verdict
	sed -i -f tests/cases/clock_log_no_verdict.sed $(INTEGRATION_TEST)/no_verdict/clocks_shift_ss_100C_1v60.log
	! $(call integration_tables,$(INTEGRATION_TEST)/no_verdict,$(INTEGRATION_TEST)/no_verdict.rst) \
	    > $(INTEGRATION_TEST)/no_verdict.txt 2>&1
	grep -q '^FAIL .*/clocks_shift_ss_100C_1v60.log: no verdict' $(INTEGRATION_TEST)/no_verdict.txt
	test ! -e $(INTEGRATION_TEST)/no_verdict.rst
	cp -r $(INTEGRATION_TEST)/no_pins $(INTEGRATION_TEST)/port_worse
	sed -i -f tests/cases/interfaces_port_worse.sed $(INTEGRATION_TEST)/port_worse/interfaces_func_ss_100C_1v60.log
	! $(call integration_tables,$(INTEGRATION_TEST)/port_worse,$(INTEGRATION_TEST)/port_worse.rst) \
	    > $(INTEGRATION_TEST)/port_worse.txt 2>&1
	grep -q -E '^FAIL func ss_100C_1v60 result_in hold: our session finds -1.000 ns (.* worse than the sign-off|from the ports, the sign-off.s endpoint record)' \
	    $(INTEGRATION_TEST)/port_worse.txt
	test ! -e $(INTEGRATION_TEST)/port_worse.rst
	ln -s $(abspath $(SIGNOFF_OUT))/report.json $(abspath $(SIGNOFF_OUT))/timing $(INTEGRATION_TEST)/signoff/
	ln -s $(abspath $(SIGNOFF_OUT))/parasitics/ss_100C_1v60.spef $(abspath $(SIGNOFF_OUT))/parasitics/ff_n40C_1v95.spef \
	    $(INTEGRATION_TEST)/signoff/parasitics/
	! $(MAKE) --no-print-directory integration-tables INTEGRATION_RUN=test SIGNOFF_OUT=$(INTEGRATION_TEST)/signoff \
	    INTEGRATION_LOGS=$(INTEGRATION_TEST)/no_typical INTEGRATION_OUT=$(INTEGRATION_TEST)/no_typical.rst \
	    > $(INTEGRATION_TEST)/no_typical.txt 2>&1
	grep -q '^integration-tables: .*/parasitics/tt_025C_1v80.spef is missing or empty' $(INTEGRATION_TEST)/no_typical.txt
	test ! -e $(INTEGRATION_TEST)/no_typical.rst
	@echo "integration-tables-test: the DEF without pins, the missing SPEF, the unfinished session and the port path were caught"
