read_db $::env(POWER_CELLS_ODB)
set block [ord::get_db_block]
set out [open $::env(POWER_CELLS_OUT) w]
fconfigure $out -buffersize 1000000

# PORTS
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    puts $out [join [list port [$bterm getName] [$bterm getIoType] - -] \t]
  } else {
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName] [$net getSigType]] \t]
  }
}

# CELLS AND PINS
# Supply pins are left out, and so are pins on no net.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out [join [list cell [$inst getName] [$master getName] [$master getType]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] [$net getName] [$mterm getSigType]] \t]
  }
}

# The reader takes a dump without this line as cut short.
puts $out "end [llength [$block getInsts]] cells"
close $out
