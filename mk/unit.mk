# UNIT BENCHES
# Every bench in tb/unit/ runs on the RTL in the simulator with the kit's cell and SRAM models. The engine bench runs
# twice, on its behavioural context RAM and on the RAM wrapper with the kit's macro model.
UNIT_OUT ?= build/unit
UNIT_SECONDS = 120
UNIT_BENCHES := $(sort $(basename $(notdir $(wildcard tb/unit/*_tb.sv))))
UNIT_RUNS = $(UNIT_BENCHES) engine_tb_macro
UNIT_TARGETS = $(addprefix unit-run-,$(UNIT_RUNS))
unit_bench = $(if $(filter engine_tb_macro,$(1)),engine_tb,$(1))

UNIT_OPTIONS_engine_tb = --replace rtl/sram_256x32.v=tb/unit/sram_256x32_model.v
UNIT_OPTIONS_engine_tb_macro = --plusarg=+define+ENGINE_RAM0=u_engine.u_bank0.u_macro.mem \
    --plusarg=+define+ENGINE_RAM1=u_engine.u_bank1.u_macro.mem

.PHONY: unit unit-test $(UNIT_TARGETS)

# Some benches end in $fatal, some print BENCH FAIL and finish normally, so a run passes only when the simulator
# exits 0 and the log has a pass line and no failure line.
# $(1): log
unit_passed = grep -q -E '^(BENCH PASS|PASS( [a-z_]+)?|[a-z_]+: [0-9]+ passed, 0 failed)$$' $(1) \
    && ! grep -q -E '^(BENCH )?FAIL' $(1)

$(UNIT_TARGETS): unit-run-%:
	@rm -rf $(UNIT_OUT)/$* && mkdir -p $(UNIT_OUT)/$*
	@start=$$EPOCHREALTIME; \
	python3 scripts/sim_files.py --out $(UNIT_OUT)/$*/run.f --bench tb/unit/$(call unit_bench,$*).sv \
	    $(UNIT_OPTIONS_$*) > $(UNIT_OUT)/$*/run.log 2>&1 \
	    && timeout $(UNIT_SECONDS) $(call run_simulation,$(UNIT_OUT)/$*/run.f,$(call unit_bench,$*),$(UNIT_OUT)/$*/run.log); \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%.1f", end - start }'); \
	if [ $$status -eq 0 ] && $(call unit_passed,$(UNIT_OUT)/$*/run.log); then verdict=PASS; else verdict=FAIL; fi; \
	if [ $$status -eq 124 ]; then note=", stopped after $(UNIT_SECONDS) s"; else note=""; fi; \
	printf '%-20s %s %6s s%s\n' $* $$verdict $$seconds "$$note" | tee $(UNIT_OUT)/$*/verdict; \
	test $$verdict = PASS || tail -20 $(UNIT_OUT)/$*/run.log

unit: $(UNIT_TARGETS)
	@cat $(foreach run,$(UNIT_RUNS),$(UNIT_OUT)/$(run)/verdict) > $(UNIT_OUT)/verdicts.txt
	@echo "unit: $$(grep -c ' PASS ' $(UNIT_OUT)/verdicts.txt) of $(words $(UNIT_RUNS)) runs passed"
	@! grep -v ' PASS ' $(UNIT_OUT)/verdicts.txt > /dev/null

# BROKEN WRAPPERS
# $(1): case folder, $(2): sed script, $(3): wrapper modules that it edits
define unit_broken
rm -rf $(UNIT_OUT)/$(1) && mkdir -p $(UNIT_OUT)/$(1)
cp -r rtl $(UNIT_OUT)/$(1)/rtl
for name in $(3); do sed -f $(2) rtl/$$name.v > $(UNIT_OUT)/$(1)/rtl/$$name.v \
    && ! cmp -s rtl/$$name.v $(UNIT_OUT)/$(1)/rtl/$$name.v || exit 1; done
python3 scripts/sim_files.py --out $(UNIT_OUT)/$(1)/run.f --bench tb/unit/sram_wrapper_tb.sv --rtl-dir $(UNIT_OUT)/$(1)/rtl
! timeout $(UNIT_SECONDS) $(call run_simulation,$(UNIT_OUT)/$(1)/run.f,sram_wrapper_tb,$(UNIT_OUT)/$(1)/run.log)
endef

# BROKEN CORE RESET HANDLING
# The bench exits 0 on some failures, so a copy is caught only by a failed verdict and its own message.
# $(1): case folder, $(2): sed script, $(3): module that it edits, $(4): bench, $(5): options of the bench
define unit_reset_fault
rm -rf $(UNIT_OUT)/$(1) && mkdir -p $(UNIT_OUT)/$(1)
cp -r rtl $(UNIT_OUT)/$(1)/rtl
sed -f $(2) rtl/$(3).v > $(UNIT_OUT)/$(1)/rtl/$(3).v
! cmp -s rtl/$(3).v $(UNIT_OUT)/$(1)/rtl/$(3).v
python3 scripts/sim_files.py --out $(UNIT_OUT)/$(1)/run.f --bench tb/unit/$(4).sv --rtl-dir $(UNIT_OUT)/$(1)/rtl $(5)
timeout $(UNIT_SECONDS) $(call run_simulation,$(UNIT_OUT)/$(1)/run.f,$(4),$(UNIT_OUT)/$(1)/run.log); \
    ! { $(call unit_passed,$(UNIT_OUT)/$(1)/run.log); }
endef

# A gate enable taken a cycle late on every SRAM port, a ring port 1 clock driven from port 0's gate and a context
# RAM port 1 gate that is always enabled must each fail the wrapper bench with its own message, and ring gates held
# shut must fail the ring bank bench. An inverted bypass select must fail the ring's bypass reads and its reads
# outside scan mode, and nothing on the context RAM; dropping chip select from the context RAM's port 0 word must
# fail that port alone, with cs the only input that flips nothing. A host request kept through a core reset must fail the host port bench, and
# channel types cleared by the core reset or taken a cycle before the RAM takes row 9 the engine bench.
unit-test:
	$(call unit_broken,late,tests/cases/sram_enable_late.sed,sram_512x32 sram_256x32)
	grep -m 5 'in the first cycle after 500 idle cycles' $(UNIT_OUT)/late/run.log
	grep -q 'ring read in the first cycle after 500 idle cycles: row [0-9]* returned' $(UNIT_OUT)/late/run.log
	grep -q 'ring write in the first cycle after 500 idle cycles did not land' $(UNIT_OUT)/late/run.log
	grep -q 'context port 0 read in the first cycle after 500 idle cycles: row [0-9]* returned' $(UNIT_OUT)/late/run.log
	grep -q 'context port 1 read in the first cycle after 500 idle cycles: row [0-9]* returned' $(UNIT_OUT)/late/run.log
	grep -q 'context write in the first cycle after 500 idle cycles did not land' $(UNIT_OUT)/late/run.log
	$(call unit_broken,ring_port1,tests/cases/sram_ring_port1_clocked.sed,sram_512x32)
	grep 'ring port 1 clock is not held low' $(UNIT_OUT)/ring_port1/run.log
	$(call unit_broken,forced_on,tests/cases/clock_gate_forced_on.sed,sram_256x32)
	grep -m 1 'context port 1 clock rose in a cycle without an access' $(UNIT_OUT)/forced_on/run.log
	rm -rf $(UNIT_OUT)/ring_shut && mkdir -p $(UNIT_OUT)/ring_shut && cp -r rtl $(UNIT_OUT)/ring_shut/rtl
	sed -f tests/cases/gating_ring_macro.sed rtl/sram_512x32.v > $(UNIT_OUT)/ring_shut/rtl/sram_512x32.v
	! cmp -s rtl/sram_512x32.v $(UNIT_OUT)/ring_shut/rtl/sram_512x32.v
	python3 scripts/sim_files.py --out $(UNIT_OUT)/ring_shut/run.f --bench tb/unit/ring_bank_tb.sv --rtl-dir $(UNIT_OUT)/ring_shut/rtl
	timeout $(UNIT_SECONDS) $(call run_simulation,$(UNIT_OUT)/ring_shut/run.f,ring_bank_tb,$(UNIT_OUT)/ring_shut/run.log); \
	    ! { $(call unit_passed,$(UNIT_OUT)/ring_shut/run.log); }
	grep -m 1 'L1 read of word [0-9]* returned' $(UNIT_OUT)/ring_shut/run.log
	$(call unit_broken,select_inverted,tests/cases/bypass_select_inverted.sed,sram_512x32)
	grep -m 3 'ring bypass with' $(UNIT_OUT)/select_inverted/run.log
	grep -q 'ring bypass with wdata [0-9a-f]*, addr [0-9a-f]*, we [01], cs [01] returned' $(UNIT_OUT)/select_inverted/run.log
	grep -q 'ring read data held through scan mode: row 5 returned' $(UNIT_OUT)/select_inverted/run.log
	grep -q 'ring read in the first cycle after the bypass: row 8 returned' $(UNIT_OUT)/select_inverted/run.log
	grep -q 'wrong (ring [1-9][0-9]*, context port 0 0, port 1 0)$$' $(UNIT_OUT)/select_inverted/run.log
	! grep -q 'context .*returned' $(UNIT_OUT)/select_inverted/run.log
	$(call unit_broken,cs_dropped,tests/cases/bypass_cs_dropped.sed,sram_256x32)
	grep -m 3 -E 'context port 0 bypass with|flips no read-data bit' $(UNIT_OUT)/cs_dropped/run.log
	grep -q 'context port 0 bypass with wdata [0-9a-f]*, addr [0-9a-f]*, we [01], cs 1 returned' $(UNIT_OUT)/cs_dropped/run.log
	! grep -q 'context port 0 bypass with .* cs 0 returned' $(UNIT_OUT)/cs_dropped/run.log
	grep -q 'context bypass input cs flips no read-data bit in 34 of 34 backgrounds' $(UNIT_OUT)/cs_dropped/run.log
	test $$(grep -c 'flips no read-data bit' $(UNIT_OUT)/cs_dropped/run.log) -eq 1
	grep -q 'wrong (ring 0, context port 0 [1-9][0-9]*, port 1 0)$$' $(UNIT_OUT)/cs_dropped/run.log
	$(call unit_reset_fault,request_kept,tests/cases/host_port_request_kept.sed,host_port,host_port_tb)
	grep -m 1 'into a read of 000, next access raised in the reset: read of 003 returned 54524b31, expected 00000008' \
	    $(UNIT_OUT)/request_kept/run.log
	grep -m 1 'into a write of 002, .*: CAP_EPOCH reads [0-9a-f]*, expected 00000000' $(UNIT_OUT)/request_kept/run.log
	$(call unit_reset_fault,type_cleared,tests/cases/engine_type_cleared.sed,context_engine,engine_tb,$(UNIT_OPTIONS_engine_tb))
	grep -m 1 'after the core reset: record of ch 3 word 0 00000303 expected 00000323' $(UNIT_OUT)/type_cleared/run.log
	$(call unit_reset_fault,type_at_grant,tests/cases/engine_type_at_grant.sed,context_engine,engine_tb,$(UNIT_OPTIONS_engine_tb))
	grep -m 1 'core reset at grant +[0-9.]* ns: ch_type of ch 20 is 3 but row 9 holds 2' $(UNIT_OUT)/type_at_grant/run.log
	@echo "unit-test: the late enables, the clocked ring port 1, the forced-on context port 1 gate and the shut ring" \
	    "gates were caught, and so were the inverted bypass select, the dropped chip select, the request kept" \
	    "through a core reset, the channel types cleared by it and a type taken before its row"
