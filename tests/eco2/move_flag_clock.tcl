# Moves the flag register's clock pin to the root of the clk tree, for the window check's failing case.
read_db $::env(START_DB)
set block [ord::get_db_block]
set flag [$block findInst {u_sampler.tok_saturated_q$_DFF_P_}]
set root [$block findNet clknet_0_clk]
if {$flag eq "NULL" || $root eq "NULL"} {
  error "flag register or clock root not found"
}
set clock [$flag findITerm CLK]
$clock disconnect
$clock connect $root
write_db $::env(BROKEN_DB)
