# CELL CLASSES
.PHONY: cell-classes cell-classes-test
CELL_OUT ?= $(BUILD)/reports
CELL_CLASSES ?= $(CELL_OUT)/cell_classes.rst
CELL_DB ?= $(BUILD)/finish/$(TOP).odb

# $(1): table, $(2): log, $(3): edit of the database
cell_classes = CELL_DB=$(CELL_DB) CELL_NETLIST=$(BUILD)/synth/$(TOP).v CELL_RTL=rtl/$(TOP).v CELL_TABLE=$(1) CELL_EDIT=$(3) \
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
