#!/usr/bin/env tclsh

proc fail {text} {
  puts stderr "count_cells: $text"
  exit 1
}

lassign $argv netlist option limit
if {$netlist eq "" || ($option ne "" && $option ne "-max_slvt_pct") || ($option ne "" && ![string is double -strict $limit])} {
  fail "usage: count_cells.tcl NETLIST \[-max_slvt_pct PCT\]"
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

set slvt [expr {[info exists vt_count(SL)] ? 100.0 * $vt_count(SL) / $standard : 0.0}]
if {$option ne "" && $slvt > $limit} {
  fail [format "SLVT share %.1f%% is over %s%%" $slvt $limit]
}
