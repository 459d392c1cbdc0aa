#!/usr/bin/env tclsh

proc fail {text} {
  puts stderr "count_cells: $text"
  exit 1
}

set usage "usage: count_cells.tcl NETLIST \[-max_slvt_pct PCT\] \[-lef LEF ...\]"
set netlist [lindex $argv 0]
set limit ""
set lef_files {}
foreach {option value} [lrange $argv 1 end] {
  if {$option eq "-max_slvt_pct" && [string is double -strict $value]} {
    set limit $value
  } elseif {$option eq "-lef" && $value ne ""} {
    lappend lef_files $value
  } else {
    fail $usage
  }
}
if {$netlist eq ""} {
  fail $usage
}
if {![file readable $netlist]} {
  fail "cannot read $netlist"
}

# INSTANCES
set channel [open $netlist]
set text [read $channel]
close $channel
if {[regexp -all {(?m)^\s*module\s} $text] != 1} {
  fail "$netlist does not hold exactly one module"
}
set keywords {module endmodule input output inout wire assign supply0 supply1}
array set count {}
foreach {line cell} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
  if {$cell in $keywords} continue
  incr count($cell)
}
if {![array size count]} {
  fail "no cell instances found in $netlist"
}

# CLASSES
array set kind_count {}
array set vt_count {}
set standard 0
foreach cell [array names count] {
  set number $count($cell)
  if {[regexp {^fake(ram|regfile)} $cell]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    set kind physical
  } elseif {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $cell -> vt]} {
    fail "unknown cell $cell"
  } else {
    if {[regexp {^ICG} $cell]} {
      set kind clock_gate
    } elseif {[regexp {^(S?DFF|SDF|DHL|DLL)} $cell]} {
      set kind register
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set kind buffer_inverter
    } elseif {[regexp {^TIE} $cell]} {
      set kind tie
    } else {
      set kind logic
    }
    incr standard $number
    incr vt_count($vt) $number
  }
  incr kind_count($kind) $number
  set cell_kind($cell) $kind
}

# REPORT
puts [format "%-22s %8s %8s" item cells share]
foreach kind {register clock_gate logic buffer_inverter tie} {
  set number [expr {[info exists kind_count($kind)] ? $kind_count($kind) : 0}]
  puts [format "%-22s %8d %7.1f%%" $kind $number [expr {100.0 * $number / max($standard, 1)}]]
}
puts [format "%-22s %8d" standard_cells $standard]
foreach vt {L SL R SRAM} name {LVT SLVT RVT SRAM} {
  if {[info exists vt_count($vt)]} {
    puts [format "%-22s %8d %7.1f%%" vt_$name $vt_count($vt) [expr {100.0 * $vt_count($vt) / $standard}]]
  }
}
foreach kind {macro physical} {
  if {[info exists kind_count($kind)]} {
    puts [format "%-22s %8d" $kind $kind_count($kind)]
  }
}

# CONNECTIONS
# The netlist is flat. Registers, clock gates and macros keep their unit's
# instance name as the first part of their own, while the gates between
# them are numbered (_123_) and are placed in a unit by their connections.
set instances {}
array set port_direction {}
foreach statement [split $text ";"] {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(.*)$} $statement -> direction names]} {
    foreach name [split $names ","] {
      set port_direction([string trim $name]) $direction
    }
    continue
  }
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell name body]} {
    continue
  }
  if {$cell in $keywords} continue
  set inputs {}
  set outputs {}
  foreach {match pin expression} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(([^()]*)\)} $body] {
    foreach net [split [string map {"\{" " " "\}" " "} $expression] ","] {
      set net [string trim $net]
      if {$net eq "" || [regexp {^[0-9]*'[bhdoBHDO]} $net]} continue
      # ASAP7 outputs, and the macros' read data.
      if {[regexp {^(Y|Q|QN|CON|SN|GCLK|H|L)$|_out$} $pin]} {
        lappend outputs $net
      } else {
        lappend inputs $net
      }
    }
  }
  set name [string trimleft $name "\\"]
  set unit [expr {[regexp {^([^.]+)\.} $name -> prefix] ? $prefix : ""}]
  lappend instances [list $cell $unit $inputs $outputs]
}
set counted [tcl::mathop::+ {*}[lmap cell [array names count] {set count($cell)}]]
if {[llength $instances] != $counted} {
  fail "read the connections of [llength $instances] instances, but counted $counted"
}

array set driver {}
array set loads {}
set index 0
foreach instance $instances {
  lassign $instance cell unit inputs outputs
  foreach net $outputs {
    if {[info exists driver($net)]} {
      fail "net $net has more than one driver"
    }
    set driver($net) $index
  }
  foreach net $inputs {
    lappend loads($net) $index
  }
  incr index
}
foreach net [array names loads] {
  if {![info exists driver($net)]} {
    regexp {^([^\[]+)} $net -> port
    if {![info exists port_direction($port)] || $port_direction($port) eq "output"} {
      fail "net $net is read but has no driver"
    }
    set driver($net) port
  }
}

# UNITS
# A numbered gate goes to the unit that holds most of its loads, taken from
# the registers backwards. Gates that drive only ports take the unit of most
# of their drivers instead.
proc vote {units} {
  set tally [dict create]
  foreach unit $units {
    if {$unit ne ""} {
      dict incr tally $unit
    }
  }
  set best ""
  set most 0
  foreach unit [lsort [dict keys $tally]] {
    if {[dict get $tally $unit] > $most} {
      set best $unit
      set most [dict get $tally $unit]
    }
  }
  return $best
}

set owner [lmap instance $instances {lindex $instance 1}]
set numbered [lsearch -all -exact $owner ""]
array set pending {}
foreach index $numbered {
  set pending($index) 0
  foreach net [lindex $instances $index 3] {
    if {[info exists loads($net)]} {
      foreach load $loads($net) {
        if {[lindex $owner $load] eq ""} {
          incr pending($index)
        }
      }
    }
  }
}
set ready {}
foreach index $numbered {
  if {$pending($index) == 0} {
    lappend ready $index
  }
}
set order {}
array set unit_of {}
while {[llength $ready]} {
  set index [lindex $ready end]
  set ready [lrange $ready 0 end-1]
  lappend order $index
  set votes {}
  foreach net [lindex $instances $index 3] {
    if {[info exists loads($net)]} {
      foreach load $loads($net) {
        lappend votes [expr {[info exists unit_of($load)] ? $unit_of($load) : [lindex $owner $load]}]
      }
    }
  }
  set unit_of($index) [vote $votes]
  foreach net [lindex $instances $index 2] {
    set source $driver($net)
    if {$source ne "port" && [lindex $owner $source] eq "" && [incr pending($source) -1] == 0} {
      lappend ready $source
    }
  }
}
if {[llength $order] != [llength $numbered]} {
  fail "[expr {[llength $numbered] - [llength $order]}] gates lie on combinational loops"
}
foreach index [lreverse $order] {
  if {$unit_of($index) ne ""} continue
  set votes {}
  foreach net [lindex $instances $index 2] {
    set source $driver($net)
    if {$source ne "port"} {
      lappend votes [expr {[info exists unit_of($source)] ? $unit_of($source) : [lindex $owner $source]}]
    }
  }
  set unit_of($index) [vote $votes]
}
foreach index $numbered {
  lset owner $index [expr {$unit_of($index) eq "" ? "top" : $unit_of($index)}]
}

# AREA
array set cell_area {}
foreach lef $lef_files {
  if {![file readable $lef]} {
    fail "cannot read $lef"
  }
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      if {![info exists cell_area($macro)]} {
        set cell_area($macro) [expr {$width * $height}]
      }
      set macro ""
    }
  }
  close $channel
}

array set unit_cells {}
array set unit_registers {}
array set unit_macros {}
array set unit_area {}
set standard_area 0.0
foreach instance $instances unit $owner {
  set cell [lindex $instance 0]
  set kind $cell_kind($cell)
  foreach table {unit_cells unit_registers unit_macros} {
    if {![info exists ${table}($unit)]} {
      set ${table}($unit) 0
      set unit_area($unit) 0.0
    }
  }
  if {$kind eq "macro"} {
    incr unit_macros($unit)
    continue
  }
  if {$kind eq "physical"} continue
  incr unit_cells($unit)
  if {$kind eq "register"} {
    incr unit_registers($unit)
  }
  if {[llength $lef_files]} {
    if {![info exists cell_area($cell)]} {
      fail "no size for $cell in the LEF files"
    }
    set unit_area($unit) [expr {$unit_area($unit) + $cell_area($cell)}]
    set standard_area [expr {$standard_area + $cell_area($cell)}]
  }
}

set header [format "%-22s %8s %8s %9s %6s" unit cells share registers macros]
if {[llength $lef_files]} {
  append header [format " %9s" area_um2]
}
puts $header
set rows [lsort -integer -decreasing -index 1 [lmap unit [lsort [array names unit_cells]] {list $unit $unit_cells($unit)}]]
foreach unit [lmap row $rows {lindex $row 0}] {
  set line [format "%-22s %8d %7.1f%% %9d %6d" $unit $unit_cells($unit) \
    [expr {100.0 * $unit_cells($unit) / max($standard, 1)}] $unit_registers($unit) $unit_macros($unit)]
  if {[llength $lef_files]} {
    append line [format " %9.1f" $unit_area($unit)]
  }
  puts $line
}
if {[llength $lef_files]} {
  puts [format "%-22s %8s %8s %9s %6s %9.1f" standard_area "" "" "" "" $standard_area]
}

set slvt [expr {[info exists vt_count(SL)] ? 100.0 * $vt_count(SL) / $standard : 0.0}]
if {$limit ne "" && $slvt > $limit} {
  fail [format "SLVT share %.1f%% is over %s%%" $slvt $limit]
}
