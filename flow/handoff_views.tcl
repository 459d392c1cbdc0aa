source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(HANDOFF_CORNER)
set stem $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The views are written from the hand-off SPEF, which the open extractor
# makes as sign-off does, and not from the router's own extraction.
read_spef ${stem}_$corner.spef

# TIMING VIEW
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The router's own timing settings come from HANDOFF_TOOL_TCL, so that the
# arcs repeat sign-off's timing. With its defaults it took two inputs of one
# gate on the same net as switching together, and the hold arc of
# cfg_wdata[21] came out 16 ps above sign-off's path (release 1.2, SS).
if {![info exists ::env(HANDOFF_TOOL_TCL)]} {
  error "handoff views: HANDOFF_TOOL_TCL is not set (tools/tools.mk)"
}
eval $::env(HANDOFF_TOOL_TCL)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner ${stem}_$corner.lib.raw

# The writer leaves the SDC's derates out of the clock-to-output arcs, while
# its setup and hold arcs carry them (on R7 the top's output arrivals equalled
# the block's own without derates). Those arcs are scaled here by the global
# derates, late in the plain groups and early in those with an sdf_cond,
# which is exact only while cells and nets are derated alike.
set channel [open $::env(HANDOFF_SDC)]
set constraints [read $channel]
close $channel
foreach side {early late} {
  foreach kind {cell net} {
    if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+) -${kind}_delay *\$" $constraints -> factor($side,$kind)]} {
      error "handoff views: no global $side $kind derate in $::env(HANDOFF_SDC)"
    }
  }
  if {$factor($side,cell) != $factor($side,net)} {
    error "handoff views: $side derates of cells and nets differ, so the output arcs cannot be scaled"
  }
}

set channel [open ${stem}_$corner.lib.raw]
set lines [split [read $channel] \n]
close $channel
set scaled {}
set group {}
set arcs 0
proc scale_values {line factor} {
  set result ""
  while {[regexp -indices {[-0-9.]+} $line span]} {
    lassign $span first last
    set word [string range $line $first $last]
    append result [string range $line 0 [expr {$first - 1}]]
    append result [expr {[string is double -strict $word] ? [format %.2f [expr {$word * $factor}]] : $word}]
    set line [string range $line [expr {$last + 1}] end]
  }
  return $result$line
}
proc flush_group {} {
  upvar group group scaled scaled factor factor arcs arcs
  set text [join $group \n]
  if {[regexp {timing_type : (rising|falling)_edge;} $text]} {
    set side [expr {[string match *sdf_cond* $text] ? "early" : "late"}]
    set in_delay 0
    foreach line $group {
      if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
        set in_delay 1
      } elseif {$in_delay && [regexp {^\s*values\(|^\s*"} $line]} {
        set line [scale_values $line $factor($side,cell)]
      } elseif {[regexp {^\s*\}} $line]} {
        set in_delay 0
      }
      lappend scaled $line
    }
    incr arcs
  } else {
    lappend scaled {*}$group
  }
  set group {}
}
foreach line $lines {
  if {[regexp {^      timing\(\) \{} $line]} {
    set group [list $line]
  } elseif {[llength $group]} {
    lappend group $line
    if {[regexp {^      \}} $line]} {
      flush_group
    }
  } else {
    lappend scaled $line
  }
}
if {$arcs == 0} {
  error "handoff views: no clock-to-output arc in ${stem}_$corner.lib.raw"
}
set channel [open ${stem}_$corner.lib w]
puts -nonewline $channel [join $scaled \n]
close $channel
file delete ${stem}_$corner.lib.raw
puts "handoff views: $arcs clock-to-output arcs scaled by $factor(late,cell) and $factor(early,cell)"

# ABSTRACT
# The M9 straps are the supply pins, where the chip connects, so M9 is taken
# out of the obstructions that cover every layer the block uses.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef.full
  set channel [open $stem.lef.full]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {$layer eq "M9"}]
    }
    if {!$skip || !$in_obstruction} {
      lappend kept $line
    }
  }
  set channel [open $stem.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file delete $stem.lef.full
}
