/^CLOCKS /d
