# CLOCK TREES (specification, ns)
set insertion_limit [dict create core_clk 3.5 l1_clk 3.0 l5_clk 3.0 host_clk 3.0 scan_clk 3.0]
set skew_limit 0.6

# RESULT STREAM (specification, ns): core_clk at every result-stream register in function mode, at the corner where the
# neighbours' trees take 3.0 to 3.5 ns
set result_window {3.0 3.5}
set result_window_corner ss_100C_1v60
set result_registers_min 30

# GRAY POINTERS (specification, ns)
set gray_spread_limit 1.0
set gray_delay_limit 10.0

# CLOCK GATES (ns): setup and hold slack of every clock gate's enable, at each corner in both modes
set gating_slack_min 0.0
