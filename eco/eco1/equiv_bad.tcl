# a wrong edit for the equivalence self-test: read data bit 15 is taken from its register's inverted output,
# ahead of the inverter that drives its port buffer
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "equiv_bad: net [$net getName] has no driver"
}

set buffer [driver [[$block findBTerm {reg_rdata[15]}] getNet]]
set pin [$buffer findITerm A]
set inverter [driver [$pin getNet]]
if {![string match INV* [[$inverter getMaster] getName]]} {
  error "equiv_bad: reg_rdata\[15\]'s buffer is driven by [[$inverter getMaster] getName], not an inverter"
}
set complement [[$inverter findITerm A] getNet]

# the port buffer and its nets are dont_touch for the layout, which does not bind this copy
foreach object [list $buffer [$pin getNet] $complement] {
  $object setDoNotTouch 0
}
$pin disconnect
$pin connect $complement
puts "equiv_bad: [$buffer getName] now reads [$complement getName], the input of [$inverter getName]"
write_db $::env(OUT_DB)
