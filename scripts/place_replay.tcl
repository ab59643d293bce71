# The placement script runs as it stands up to and including its global placement, so that the replay follows
# any change to those lines.
set head ""
set channel [open flow/place.tcl]
while {[gets $channel line] >= 0} {
    append head $line\n
    if {[regexp {^global_placement\s} $line]} {
        set found_placement 1
        break
    }
}
close $channel
if {![info exists found_placement]} {
    error "place replay: flow/place.tcl has no global_placement line"
}
eval $head

# INSTANCE NAMES
set channel [open $::env(REPLAY_NAMES) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $channel [$inst getName]
}
close $channel
puts "place replay: [llength [[ord::get_db_block] getInsts]] instance names written to $::env(REPLAY_NAMES)"
