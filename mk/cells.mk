# CELL CLASSES
.PHONY: cell-classes cell-classes-test cell-count cell-count-test cell-count-bound
CELL_OUT ?= $(BUILD)/reports
CELL_CLASSES ?= $(CELL_OUT)/cell_classes.rst
CELL_DB ?= $(BUILD)/finish/$(TOP).odb

# $(1): table, $(2): log, $(3): edit of the database, $(4): limit on the layout's standard cells
cell_classes = CELL_DB=$(CELL_DB) CELL_NETLIST=$(BUILD)/synth/$(TOP).v CELL_RTL=rtl/$(TOP).v CELL_TABLE=$(1) CELL_EDIT=$(3) \
    CELL_LIMIT=$(4) \
    $(call run_timer,scripts/cell_classes.tcl,$(2))

cell-classes: finish
	mkdir -p $(CELL_OUT) $(dir $(CELL_CLASSES))
	$(call cell_classes,$(CELL_CLASSES),$(CELL_OUT)/cell_classes.log) || { tail -20 $(CELL_OUT)/cell_classes.log; exit 1; }
	sed -n '/^database /,$$p' $(CELL_OUT)/cell_classes.log | grep -v '^\['

# A cell named by no step of the flow must fail.
cell-classes-test: finish
	mkdir -p $(CELL_OUT)
	! $(call cell_classes,$(CELL_OUT)/cell_classes_stray.rst,$(CELL_OUT)/cell_classes_stray.log,tests/cases/cell_classes_stray.tcl)
	grep -q '^FAIL instances in no class: 1,' $(CELL_OUT)/cell_classes_stray.log
	grep -q '^  stray_buffer (sky130_fd_sc_hd__buf_1)$$' $(CELL_OUT)/cell_classes_stray.log
	@echo "cell-classes-test: the stray cell was caught"

# LAYOUT CELL COUNT
# Release 1.1 holds the layout to about the synthesized cells plus 12% (plan, Size).
LAYOUT_CELL_LIMIT = 52000

cell-count: finish
	mkdir -p $(CELL_OUT)
	$(call cell_classes,$(CELL_OUT)/cell_count.rst,$(CELL_OUT)/cell_count.log,,$(LAYOUT_CELL_LIMIT)) \
	    || { grep '^CELL COUNT\|^FAIL' $(CELL_OUT)/cell_count.log; exit 1; }
	grep '^CELL COUNT' $(CELL_OUT)/cell_count.log

# A limit of 1,000 cells must fail.
cell-count-test: finish
	mkdir -p $(CELL_OUT)
	! $(call cell_classes,$(CELL_OUT)/cell_count_low.rst,$(CELL_OUT)/cell_count_low.log,,1000)
	grep -q '^CELL COUNT FAIL: [0-9]* standard cells in the layout, taps and fill aside, over the limit of 1000$$' \
	    $(CELL_OUT)/cell_count_low.log
	@echo "cell-count-test: the low limit was caught"

# LAYOUT CELL BOUND
# The 52,000 target is missed, so the layout is also held to its best routed figure with the SRAM test bypass:
# release 1.5's 59,898 standard cells (run 48), plus the 32 cells that the core reset fixes add in synthesis (the top
# level, which holds the host port, synthesizes to 40 cells more with them and the context engine to 8 fewer).
LAYOUT_CELL_BOUND = 59930

cell-count-bound: finish
	mkdir -p $(CELL_OUT)
	$(call cell_classes,$(CELL_OUT)/cell_bound.rst,$(CELL_OUT)/cell_bound.log,,$(LAYOUT_CELL_BOUND)) \
	    || { grep '^CELL COUNT\|^FAIL' $(CELL_OUT)/cell_bound.log; exit 1; }
	grep '^CELL COUNT' $(CELL_OUT)/cell_bound.log
