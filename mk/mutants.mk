.PHONY: gating-mutants

# GATING MUTANTS
# Each mutant holds one clock gate's enable low in a copy of rtl/ and must fail the workload run. One that passes it
# goes through the other runs of design.json before it counts as a survivor. Spaces in a run's plusargs become @ here.
MUTANTS = $(BUILD)/checks/mutants
GATING_MUTANTS = ring_macro:sram_512x32 context_port1:sram_256x32 context_port0:sram_256x32
GATING_TARGETS = $(foreach pair,$(GATING_MUTANTS),gating-mutant-$(firstword $(subst :, ,$(pair))))
MUTANT_RUNS := $(shell python3 -c 'import json; runs = json.load(open("design.json"))["bench"]["plusargs"]; print(" ".join(sorted((run.replace(" ", "@") for run in runs), key=lambda run: run != "+test=workload")))')
MUTANT_RUN_NUMBERS = $(shell seq 1 $(words $(MUTANT_RUNS)))
mutant_file = $(word 2,$(subst :, ,$(filter $(1):%,$(GATING_MUTANTS))))

.PHONY: $(GATING_TARGETS)

# A run counts only once the bench has printed its test line, so a copy that does not compile is an error and not a
# catch. The simulator's exit status is not used, because a run that ends in $fatal has caught the mutant.
$(GATING_TARGETS): gating-mutant-%:
	@test "$(firstword $(MUTANT_RUNS))" = "+test=workload" || { echo "$@: design.json has no workload run"; exit 1; }
	rm -rf $(MUTANTS)/$* && mkdir -p $(MUTANTS)/$*
	cp -r rtl $(MUTANTS)/$*/rtl
	sed -f tests/cases/gating_$*.sed rtl/$(call mutant_file,$*).v > $(MUTANTS)/$*/rtl/$(call mutant_file,$*).v
	! cmp -s rtl/$(call mutant_file,$*).v $(MUTANTS)/$*/rtl/$(call mutant_file,$*).v
	@verdict=SURVIVED; $(foreach number,$(MUTANT_RUN_NUMBERS),test $$verdict = caught || { \
	    run="$(subst @, ,$(word $(number),$(MUTANT_RUNS)))"; \
	    python3 scripts/sim_files.py --out $(MUTANTS)/$*/run$(number).f --bench tb/trk_tb.sv --rtl-dir $(MUTANTS)/$*/rtl \
	        $(call ppm_plusargs,$(word $(number),$(MUTANT_RUNS))) || exit 1; \
	    $(call run_simulation,$(MUTANTS)/$*/run$(number).f,trk_tb,$(MUTANTS)/$*/run$(number).log); \
	    grep -q '^test ' $(MUTANTS)/$*/run$(number).log \
	        || { tail -20 $(MUTANTS)/$*/run$(number).log; echo "mutant $*: the bench did not start on $$run"; exit 1; }; \
	    result="bench passed"; \
	    { $(call bench_verdict,$(MUTANTS)/$*/run$(number).log); } > $(MUTANTS)/$*/run$(number).verdict \
	        || { result="bench failed"; verdict=caught; }; \
	    echo "mutant $* on $$run: $$result" >> $(MUTANTS)/$*/runs.txt; };) \
	echo "mutant $*: $$verdict" > $(MUTANTS)/$*/verdict
	@cat $(MUTANTS)/$*/runs.txt $(MUTANTS)/$*/verdict

gating-mutants: $(GATING_TARGETS)
	@cat $(foreach target,$(GATING_TARGETS),$(MUTANTS)/$(target:gating-mutant-%=%)/verdict)
	@! grep -q SURVIVED $(foreach target,$(GATING_TARGETS),$(MUTANTS)/$(target:gating-mutant-%=%)/verdict)
