# a wrong edit for the equivalence self-test: the hold synchronizer takes the request flop's inverted
# output, ahead of the inverter that drives it
read_db $::env(DATABASE)
set block [ord::get_db_block]

set stage1 [$block findInst {u_reset.u_hold_sync.stage1$_DFF_P_}]
set pin [$stage1 findITerm D]
set inverter ""
foreach iterm [[$pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set inverter [$iterm getInst]
  }
}
if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]]} {
  error "equiv_bad: the hold synchronizer is not fed by an inverter"
}
set complement [[$inverter findITerm A] getNet]
$pin disconnect
$pin connect $complement
puts "equiv_bad: [$stage1 getName] now reads [$complement getName], the input of [$inverter getName]"
write_db $::env(OUT_DB)
