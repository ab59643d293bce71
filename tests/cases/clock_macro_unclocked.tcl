set macro [[ord::get_db_block] findInst {u_ring_l5.bank[2].u_sram/u_macro}]
set pin [$macro findITerm clk0]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect [[$macro findITerm clk1] getNet]
