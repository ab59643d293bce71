.PHONY: lane-ppm lane-ppm-test

# LANE CLOCK OFFSETS
# The lane_ppm runs of design.json on the RTL in the simulator. Spaces in a run's plusargs become @ here.
PPM_OUT ?= build/bench-ppm
PPM_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", "@") for run in json.load(open("design.json"))["bench"]["plusargs"] if "+test=lane_ppm" in run.split()))')
PPM_NUMBERS = $(shell seq 1 $(words $(PPM_RUNS)))
ppm_plusargs = $(addprefix --plusarg=,$(subst @, ,$(1)))

# The bench ends every run with $finish(0), so its verdict is read from the log.
# $(1): log
bench_verdict = grep -E '^(lane periods|L[15] capture|ERROR|BENCH)' $(1); grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1)

lane-ppm:
	@test -n "$(PPM_RUNS)" || { echo "lane-ppm: design.json has no lane_ppm run"; exit 1; }
	rm -rf $(PPM_OUT)/runs && mkdir -p $(PPM_OUT)/runs
	status=0; $(foreach number,$(PPM_NUMBERS),\
	    echo "run $(number): $(subst @, ,$(word $(number),$(PPM_RUNS)))"; \
	    python3 scripts/sim_files.py --out $(PPM_OUT)/runs/$(number).f --bench tb/trk_tb.sv \
	        $(call ppm_plusargs,$(word $(number),$(PPM_RUNS))) || status=1; \
	    $(call run_simulation,$(PPM_OUT)/runs/$(number).f,trk_tb,$(PPM_OUT)/runs/$(number).log) || status=1; \
	    $(call bench_verdict,$(PPM_OUT)/runs/$(number).log) || status=1;) exit $$status

# A FIFO that drops its 65th word after each reset must fail the first lane_ppm run with lost words on both lanes.
lane-ppm-test:
	@test -n "$(PPM_RUNS)" || { echo "lane-ppm-test: design.json has no lane_ppm run"; exit 1; }
	rm -rf $(PPM_OUT)/drop && mkdir -p $(PPM_OUT)/drop
	cp -r rtl $(PPM_OUT)/drop/rtl
	sed -f tests/cases/lane_fifo_drop_word.sed rtl/lane_fifo.v > $(PPM_OUT)/drop/rtl/lane_fifo.v
	! cmp -s rtl/lane_fifo.v $(PPM_OUT)/drop/rtl/lane_fifo.v
	python3 scripts/sim_files.py --out $(PPM_OUT)/drop/run.f --bench tb/trk_tb.sv --rtl-dir $(PPM_OUT)/drop/rtl \
	    $(call ppm_plusargs,$(firstword $(PPM_RUNS)))
	$(call run_simulation,$(PPM_OUT)/drop/run.f,trk_tb,$(PPM_OUT)/drop/run.log) || { tail -20 $(PPM_OUT)/drop/run.log; exit 1; }
	grep -E '^(ERROR .* word (lost|doubled)|BENCH)' $(PPM_OUT)/drop/run.log
	grep -q '^BENCH FAIL' $(PPM_OUT)/drop/run.log
	grep -q '^ERROR .* L1 word lost: capture still open' $(PPM_OUT)/drop/run.log
	grep -q '^ERROR .* L5 word lost: capture still open' $(PPM_OUT)/drop/run.log
	@echo "lane-ppm-test: the dropped words were caught"
