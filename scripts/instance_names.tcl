read_db $::env(NAMES_DB)

set channel [open $::env(NAMES_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $channel [$inst getName]
}
close $channel
puts "instance names: [llength [[ord::get_db_block] getInsts]] from $::env(NAMES_DB) written to $::env(NAMES_OUT)"
