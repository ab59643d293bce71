# NETLIST EQUIVALENCE
# Two routed netlists are compared register by register, since an ECO keeps every register and its name. Unlike
# the comparison with the RTL, the control rule stays on, because both netlists have the same clock trees.
# The SRAMs are Liberty cells without functions, so they are compared at their pins and no boxes file is needed.
# Antenna diodes that only the revised netlist has are let off, as they only load a net.
# $(1): folder with no link in its path, $(2): golden netlist, $(3): revised netlist, $(4): equivalent or different
define run_netlist_equivalence
rm -rf $(1) && mkdir -p $(1)/in
cp $(SLOW_LIB) $(SRAM_LIBS) $(1)/in/
python3 tools/drop_scan_out.py $(2) $(1)/in/golden.v
python3 tools/drop_scan_out.py $(3) $(1)/in/revised.v
sed -e "s|@LIBS@|$(foreach lib,$(notdir $(SLOW_LIB) $(SRAM_LIBS)),'in/$(lib)',)|" -e 's|,]|]|' -e 's|@THREADS@|$(THREADS)|' \
    tools/bypass_equiv.yaml > $(1)/job.yaml
cd $(1) && { eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; }
sed -n 's/.*Found difference for PO: \(.*\) (index [0-9]*)$$/\1/p' $(1)/eqcheck.log > $(1)/differences.txt
sed -n 's/.*\] \(Verdict: .*\)/\1/p' $(1)/eqcheck.log | grep . || tail -30 $(1)/eqcheck.log
test $$(cat $(1)/exit_code) -eq $(if $(filter different,$(4)),1,0) \
    || { sed -n 's/.*\] diagnosis: //p' $(1)/eqcheck.log; exit 1; }
endef
