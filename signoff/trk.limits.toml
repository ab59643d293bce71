kind = "block"
kit = "sky130hd"
# The requirements' planned size, about 38,000 cells.
cells = 38000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.2189
uncertainty_ns = [0.05, 0.3666]

[[timing.clock]]
name = ["l1_clk"]
modes = ["func"]
period_ns = 61.0948
uncertainty_ns = [0.05, 1.8329]

[[timing.clock]]
name = ["l5_clk"]
modes = ["func"]
period_ns = 24.4379
uncertainty_ns = [0.05, 0.7332]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 20.8333
uncertainty_ns = [0.05, 0.625]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["l1_data", "l1_epoch"]
modes = ["func"]
input_ns = [8.0, 33.0]
against = "pin"

[[timing.port]]
name = ["l5_data", "l5_epoch"]
modes = ["func"]
input_ns = [3.0, 12.0]
against = "pin"

[[timing.port]]
name = ["res_valid", "res_ready", "res_data", "res_last"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["host_req", "host_we", "host_addr", "host_wdata", "host_ack", "host_rdata"]
modes = ["func"]
input_ns = [0.0, 10.4]
output_ns = [0.0, 10.4]
load_ff = 20.0

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[[goal]]
figure = "bench_rotation_2ms_cycles"
max = 20000

[[goal]]
figure = "bench_rotation_qms_cycles"
max = 3000

# The outline frozen with the RTL: 46% starting utilization on a 3:2 rectangle gives a die of 3,096.72 by
# 2,064.48 um (6,393,116 um2). The window allows one placement site or row of snapping, no other outline.
[[goal]]
figure = "die_area_um2"
min = 6386000
max = 6400000
