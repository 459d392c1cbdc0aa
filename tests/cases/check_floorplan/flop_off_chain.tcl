# A functional flop in the middle of a chain loses its scan input, so it and
# the flops behind it fall off the chains.
# Expected: scan flops are on no chain
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare* [$inst getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
    break
  }
}
