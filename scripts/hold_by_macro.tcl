# Report: the hold buffers in front of each macro input. Each buffer named by
# the hold repair (hold<N>) is traced forward through the logic to the
# register and macro pins it feeds; a buffer that reaches a macro pin is
# counted under that macro and under the pin's bus name. Reads the database
# given as HOLD_ODB (or HOLD_DEF with the flow's LEFs).
# Written for the record of the macro inputs' hold buffers; a report, not a
# check.
if {[info exists ::env(HOLD_ODB)]} {
  read_db $::env(HOLD_ODB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $::env(HOLD_DEF)
}
set block [ord::get_db_block]
proc sequential {master} {
  set name [$master getName]
  return [expr {[$master isBlock] || [string match *DFF* $name] || [string match SDF* $name] \
    || [string match DLL* $name] || [string match DHL* $name] || [string match ICG* $name]}]
}
set memo [dict create]
proc macro_ends {net} {
  set id [$net getId]
  if {[dict exists $::memo $id]} { return [dict get $::memo $id] }
  dict set ::memo $id {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} bus
      lappend found [list [$inst getName] $bus]
    } elseif {![sequential $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[macro_ends [$output getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::memo $id $found
  return $found
}
set total 0
set per_macro [dict create]
set per_pin [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr total
  set ends {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ends {*}[macro_ends [$iterm getNet]]
    }
  }
  set ends [lsort -unique $ends]
  if {![llength $ends]} continue
  foreach macro [lsort -unique [lmap e $ends {lindex $e 0}]] {
    dict incr per_macro $macro
  }
  foreach e $ends {
    dict incr per_pin "[lindex $e 0] [lindex $e 1]"
  }
  dict incr per_macro "(any macro)"
}
if {$total == 0} {
  error "hold by macro: no hold buffer (hold<N>) in the layout"
}
puts "hold by macro: $total hold buffers"
foreach macro [lsort [dict keys $per_macro]] {
  puts [format "hold by macro: %-50s %5d" $macro [dict get $per_macro $macro]]
}
foreach key [lsort [dict keys $per_pin]] {
  puts [format "hold by macro pin: %-60s %5d" $key [dict get $per_pin $key]]
}
