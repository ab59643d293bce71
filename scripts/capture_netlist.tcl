# Cell functions come from the Liberty file itself. The clock gates have no function there, and the SRAM macros
# are read as boxes, so both stay opaque and their outputs unknown.
yosys read_liberty -ignore_miss_func $::env(CAPTURE_LIBERTY)
yosys read_liberty -lib -nooverwrite $::env(CAPTURE_LIBERTY)
foreach macro $::env(CAPTURE_MACROS) {
    yosys read_liberty -lib $macro
}

yosys read_verilog $::env(CAPTURE_NETLIST)
yosys hierarchy -check -top trk
yosys write_json $::env(CAPTURE_JSON)
