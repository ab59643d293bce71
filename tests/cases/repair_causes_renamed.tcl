set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^rebuffer\d+$} [$inst getName]]} {
        $inst rename rebuffer900001
        break
    }
}
