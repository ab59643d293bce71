s|-reference_pin \[get_pins {u_host\.[^}]*}\]|-reference_pin [get_pins {u_host.host_rdata_spare$_DFFE_PP0P_/CLK}]|
