# Three delay gates ahead of the res_valid register's clock pin take it past the result-stream window's upper end.
set delay_sink {u_result/res_valid$_DFF_PN0_}
source tests/cases/clock_branch_delay.tcl
