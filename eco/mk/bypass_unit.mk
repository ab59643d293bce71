# UNIT BENCHES ON THE BYPASS
# The wrapper bench's scan-mode section is a patch on a copy of the bench. The patched bench runs on the patched RTL,
# and so does every release 1.4 bench, with the options and verdicts of make unit.
.PHONY: bypass-unit bypass-unit-test

BYPASS_UNIT = $(BYPASS)/unit
BYPASS_UNIT_PATCH = eco/sram_wrapper_bypass_tb.patch
BYPASS_UNIT_BENCH = $(BYPASS_UNIT)/src/tb/unit/sram_wrapper_tb.sv
BYPASS_UNIT_RUNS = sram_wrapper_bypass $(UNIT_RUNS)
bypass_unit_top = $(if $(filter sram_wrapper_bypass,$(1)),sram_wrapper_tb,$(call unit_bench,$(1)))
bypass_unit_file = $(if $(filter sram_wrapper_bypass,$(1)),$(BYPASS_UNIT_BENCH),tb/unit/$(call unit_bench,$(1)).sv)

$(BYPASS_UNIT_BENCH): $(BYPASS_UNIT_PATCH) tb/unit/sram_wrapper_tb.sv
	rm -rf $(BYPASS_UNIT)/src && mkdir -p $(BYPASS_UNIT)/src/tb/unit
	cp tb/unit/sram_wrapper_tb.sv $(BYPASS_UNIT)/src/tb/unit/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BYPASS_UNIT)/src < $(BYPASS_UNIT_PATCH) \
	    || { rm -rf $(BYPASS_UNIT)/src; exit 1; }

bypass-unit-run-%: bypass-rtl $(BYPASS_UNIT_BENCH)
	@rm -rf $(BYPASS_UNIT)/$* && mkdir -p $(BYPASS_UNIT)/$*
	@start=$$EPOCHREALTIME; \
	python3 scripts/sim_files.py --out $(BYPASS_UNIT)/$*/run.f --bench $(call bypass_unit_file,$*) \
	    --rtl-dir $(BYPASS)/src/rtl $(UNIT_OPTIONS_$*) > $(BYPASS_UNIT)/$*/run.log 2>&1 \
	    && timeout $(UNIT_SECONDS) $(call run_simulation,$(BYPASS_UNIT)/$*/run.f,$(call bypass_unit_top,$*),$(BYPASS_UNIT)/$*/run.log); \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%.1f", end - start }'); \
	if [ $$status -eq 0 ] && $(call unit_passed,$(BYPASS_UNIT)/$*/run.log); then verdict=PASS; else verdict=FAIL; fi; \
	if [ $$status -eq 124 ]; then note=", stopped after $(UNIT_SECONDS) s"; else note=""; fi; \
	printf '%-20s %s %6s s%s\n' $* $$verdict $$seconds "$$note" | tee $(BYPASS_UNIT)/$*/verdict; \
	test $$verdict = PASS || tail -20 $(BYPASS_UNIT)/$*/run.log

# The runs are started from the recipe because mk/unit.mk, which sets UNIT_RUNS, is read after this file.
bypass-unit: bypass-rtl $(BYPASS_UNIT_BENCH)
	@$(MAKE) --no-print-directory $(addprefix bypass-unit-run-,$(BYPASS_UNIT_RUNS))
	@cat $(foreach run,$(BYPASS_UNIT_RUNS),$(BYPASS_UNIT)/$(run)/verdict) > $(BYPASS_UNIT)/verdicts.txt
	@echo "bypass-unit: $$(grep -c ' PASS ' $(BYPASS_UNIT)/verdicts.txt) of $(words $(BYPASS_UNIT_RUNS)) runs passed on the patched RTL"
	@! grep -v ' PASS ' $(BYPASS_UNIT)/verdicts.txt > /dev/null

# BROKEN BYPASS
BYPASS_UNIT_TEST = $(BYPASS)/unit_test

# $(1): case folder, $(2): RTL folder
define bypass_unit_fails
python3 scripts/sim_files.py --out $(BYPASS_UNIT_TEST)/$(1)/run.f --bench $(BYPASS_UNIT_BENCH) --rtl-dir $(2)
! timeout $(UNIT_SECONDS) $(call run_simulation,$(BYPASS_UNIT_TEST)/$(1)/run.f,sram_wrapper_tb,$(BYPASS_UNIT_TEST)/$(1)/run.log)
grep -q 'sram_wrapper_tb: [0-9]* errors$$' $(BYPASS_UNIT_TEST)/$(1)/run.log
endef

# $(1): case folder, $(2): sed script, $(3): wrapper module that it edits
define bypass_unit_broken
rm -rf $(BYPASS_UNIT_TEST)/$(1) && mkdir -p $(BYPASS_UNIT_TEST)/$(1)
cp -r $(BYPASS)/src/rtl $(BYPASS_UNIT_TEST)/$(1)/rtl
sed -f $(2) $(BYPASS)/src/rtl/$(3).v > $(BYPASS_UNIT_TEST)/$(1)/rtl/$(3).v
! cmp -s $(BYPASS)/src/rtl/$(3).v $(BYPASS_UNIT_TEST)/$(1)/rtl/$(3).v
$(call bypass_unit_fails,$(1),$(BYPASS_UNIT_TEST)/$(1)/rtl)
endef

# The inverted select must fail the ring's bypass reads and its reads outside scan mode, and nothing on the context
# RAM. Dropping chip select from port 0's word must fail that port alone, with cs the only input that flips nothing.
# Release 1.4 returns the held macro word in scan mode, so all 94 inputs of the two wrappers (43 and 51) must flip
# nothing, and every check outside scan mode must still pass.
bypass-unit-test: bypass-rtl $(BYPASS_UNIT_BENCH)
	$(call bypass_unit_broken,select_inverted,tests/cases/bypass_select_inverted.sed,sram_512x32)
	grep -m 3 'ring bypass with' $(BYPASS_UNIT_TEST)/select_inverted/run.log
	grep -q 'ring bypass with wdata [0-9a-f]*, addr [0-9a-f]*, we [01], cs [01] returned' $(BYPASS_UNIT_TEST)/select_inverted/run.log
	grep -q 'ring read data held through scan mode: row 5 returned' $(BYPASS_UNIT_TEST)/select_inverted/run.log
	grep -q 'ring read in the first cycle after the bypass: row 8 returned' $(BYPASS_UNIT_TEST)/select_inverted/run.log
	grep -q 'wrong (ring [1-9][0-9]*, context port 0 0, port 1 0)$$' $(BYPASS_UNIT_TEST)/select_inverted/run.log
	! grep -q 'context .*returned' $(BYPASS_UNIT_TEST)/select_inverted/run.log

	$(call bypass_unit_broken,cs_dropped,tests/cases/bypass_cs_dropped.sed,sram_256x32)
	grep -m 3 -E 'context port 0 bypass with|flips no read-data bit' $(BYPASS_UNIT_TEST)/cs_dropped/run.log
	grep -q 'context port 0 bypass with wdata [0-9a-f]*, addr [0-9a-f]*, we [01], cs 1 returned' $(BYPASS_UNIT_TEST)/cs_dropped/run.log
	! grep -q 'context port 0 bypass with .* cs 0 returned' $(BYPASS_UNIT_TEST)/cs_dropped/run.log
	grep -q 'context bypass input cs flips no read-data bit in 34 of 34 backgrounds' $(BYPASS_UNIT_TEST)/cs_dropped/run.log
	test $$(grep -c 'flips no read-data bit' $(BYPASS_UNIT_TEST)/cs_dropped/run.log) -eq 1
	grep -q 'wrong (ring 0, context port 0 [1-9][0-9]*, port 1 0)$$' $(BYPASS_UNIT_TEST)/cs_dropped/run.log

	rm -rf $(BYPASS_UNIT_TEST)/release && mkdir -p $(BYPASS_UNIT_TEST)/release
	$(call bypass_unit_fails,release,rtl)
	grep -m 3 -E '(ring|context port [01]) bypass with' $(BYPASS_UNIT_TEST)/release/run.log
	grep -q 'context port 1 bypass with' $(BYPASS_UNIT_TEST)/release/run.log
	test $$(grep -c 'flips no read-data bit in 34 of 34 backgrounds' $(BYPASS_UNIT_TEST)/release/run.log) -eq 94
	! grep -E 'returned [0-9a-fx]*, expected|did not land|clock rose|clock did not rise|not held low|selected in scan mode' \
	    $(BYPASS_UNIT_TEST)/release/run.log | grep -q -v ' bypass with '
	@echo "bypass-unit-test: the inverted bypass select, the dropped chip select and release 1.4's read data in scan" \
	    "mode were caught"
