# a wrong edit for the equivalence self-test: client 3's flag is set by client 4's rejection
read_db $::env(DATABASE)
set block [ord::get_db_block]
set gate [$block findInst u_regs.eco1_next3_gate]
set wrong [$block findNet u_datapath.u_gmp.eco1_reject4_n]
set pin [$gate findITerm B]
$pin disconnect
$pin connect $wrong
write_db $::env(OUT_DB)
