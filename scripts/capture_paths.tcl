set report_tag CAPTURE_PATHS
source scripts/timing_setup.tcl
source flow/settings.tcl

# CAPTURE HOLD PATHS BY CLASS
set scenes [lmap scene [sta::scenes] { $scene name }]
set out $::env(CAPTURE_PATHS_OUT)
report_capture_paths $out "capture hold paths, $::env(CHECK_DB), corner $corner, parasitics $parasitics" $scenes 0.3
set channel [open $out]
set text [read $channel]
close $channel
puts $text
if {[string first "MISSED" $text] >= 0} {
    puts "CAPTURE PATHS FAIL: the path search missed the worst hold endpoint"
    exit 1
}
puts "CAPTURE PATHS DONE: mode $mode, corner $corner"
