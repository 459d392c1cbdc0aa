set mode $::env(CLOCK_PLAN_MODE)
set corner $::env(CLOCK_PLAN_CORNER)
set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 150.0
set offset_tolerance 20.0
set faults {}

proc fault {message} {
  global faults
  lappend faults $message
  puts "clock plan: FAIL $message"
}

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set library_files [string toupper $corner]_LIB_FILES
if {![info exists ::env($library_files)]} {
  error "clock plan: no $library_files for corner $corner"
}
foreach library $::env($library_files) {
  read_liberty $library
}
read_def $::env(CLOCK_PLAN_DEF)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# The SDC propagates its clocks only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_PLAN_SDC)
read_spef $::env(CLOCK_PLAN_SPEF)

# PLANNED GROUPS
source $::env(CLOCK_PLAN_SCHEDULE)
if {![info exists clock_plan] || [dict size $clock_plan] == 0} {
  error "clock plan: $::env(CLOCK_PLAN_SCHEDULE) defines no clock_plan"
}

# A test case may damage the design or the plan here.
if {[info exists ::env(CLOCK_PLAN_DAMAGE)] && $::env(CLOCK_PLAN_DAMAGE) ne ""} {
  source $::env(CLOCK_PLAN_DAMAGE)
}

# Insertion and skew are tree delays, read without the SDC's OCV derates.
unset_timing_derate

# The timer passes no rising edge through an ICG whose SE is held at 1, which
# leaves the registers behind clock gates without an arrival in scan shift.
# scan_en is freed in every mode, since no clock arrival depends on it otherwise.
unset_case_analysis [get_ports scan_en]

# CLOCK SLEW LIMITS
# Read back from the timer, so that limits set in loops or procedures count too.
set written_sdc $::env(CLOCK_PLAN_OUT).sdc
write_sdc -no_timestamp $written_sdc
set slew_limits [dict create]
set sdc_file [open $written_sdc]
foreach line [split [read $sdc_file] \n] {
  if {![string match "set_max_transition *-clock_path*" $line]} {
    continue
  }
  if {![regexp {\s(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)\s} $line -> limit]
      || ![regexp {get_clocks \{([^\}]*)\}} $line -> clocks]} {
    error "clock plan: cannot read the limit and clocks of '$line'"
  }
  # Rise and fall limits may come on lines of their own, and the lower one holds.
  foreach clock $clocks {
    if {![dict exists $slew_limits $clock] || $limit < [dict get $slew_limits $clock]} {
      dict set slew_limits $clock $limit
    }
  }
}
close $sdc_file
file delete $written_sdc

# Without a limit in the constraints, every clock is held to the limit that
# sign-off sets on ASAP7 clock pins at the typical corner, here at each
# corner and mode.
if {[dict size $slew_limits] == 0} {
  foreach clock [all_clocks] {
    dict set slew_limits [get_name $clock] $::env(CLOCK_PLAN_SLEW_PS)
  }
}

# CLOCK TREES
proc is_register {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Walks from a net through buffers, inverters, muxes and the CLK to GCLK arc
# of clock gates, and returns the register and macro clock pins reached and
# every pin passed on the way.
proc trace_tree {start} {
  set sinks {}
  set pins {}
  set queue [list $start]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins $iterm
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend sinks $iterm
        lappend pins $iterm
      } elseif {[is_register $master_name]} {
        if {$pin_name eq "CLK"} {
          lappend sinks $iterm
          lappend pins $iterm
        }
      } elseif {[string match ICG* $master_name] && $pin_name ne "CLK"} {
        continue
      } else {
        lappend pins $iterm
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $sinks $pins]
}

# Each functional clock reaches its tree through one clock_mux, which passes
# scan_clk instead in scan shift.
set functional_clocks {clk_core clk_fab clk_pix clk_cfg}
set tree_root [dict create]
foreach inst [$block getInsts] {
  if {![string match *clock_mux.u_mux [$inst getName]]} {
    continue
  }
  set input_clock ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[lsearch -exact $functional_clocks [$bterm getName]] >= 0} {
        set input_clock [$bterm getName]
      }
    }
  }
  if {$input_clock eq ""} {
    error "clock plan: [$inst getName] is reached by no functional clock port"
  }
  dict set tree_root $input_clock [[$inst findITerm Y] getNet]
}
foreach clock $functional_clocks {
  if {![dict exists $tree_root $clock]} {
    error "clock plan: no clock_mux for $clock"
  }
}

# GROUP MEMBERS
# The clock schedule records each scheduled group's sinks.
set group_of [dict create]
set group_of_inst [dict create]
set member_count [dict create]
set record [open $::env(CLOCK_PLAN_GROUPS)]
foreach line [split [read $record] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  # Instance names keep the layout's escapes, so the line is not read as a list.
  if {![regexp {^(\S+)\s+(\S+)/([^/\s]+)$} [string trim $line] -> label inst_name pin_name]} {
    error "clock plan: cannot read '$line' in $::env(CLOCK_PLAN_GROUPS)"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    fault "group $label names $inst_name/$pin_name, which is not in the layout"
    continue
  }
  dict set group_of [[$inst findITerm $pin_name] getId] $label
  dict set group_of_inst [$inst getId] $label
  dict incr member_count $label
}
close $record

dict for {label entry} $clock_plan {
  set offset [dict get $entry offset]
  if {abs($offset) > $offset_limit} {
    fault "$label is planned $offset ps early, more than $offset_limit ps"
  }
  if {$offset != 0 && ![dict exists $member_count $label]} {
    fault "$label is planned $offset ps early but the layout records no sinks for it"
  }
}
dict for {label count} $member_count {
  if {![dict exists $clock_plan $label] || [dict get $clock_plan $label offset] == 0} {
    fault "the layout schedules $label, which has no offset in the plan"
  }
}

# MEASURE
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set result [open $::env(CLOCK_PLAN_OUT).partial w]
puts $result "run $mode $corner"
# A plan may give a group's offset at the fast corner as well, with its own
# tolerance. The fast corner is then judged against that figure.
proc expected_offset {entry corner} {
  if {$corner eq "fast" && [dict exists $entry fast_offset]} {
    return [dict get $entry fast_offset]
  }
  return [dict get $entry offset]
}
dict for {label entry} $clock_plan {
  puts $result "plan $label offset [expected_offset $entry $corner]"
}
set groups_seen [dict create]
set pins_of_tree [dict create]

foreach clock $functional_clocks {
  lassign [trace_tree [dict get $tree_root $clock]] sinks pins
  dict set pins_of_tree $clock $pins
  if {[llength $sinks] == 0} {
    fault "$clock reaches no register"
    continue
  }

  set all {}
  set outside {}
  set outside_flops {}
  set group_arrivals [dict create]
  set unclocked 0
  foreach iterm $sinks {
    set arrival [get_property [pin_of $iterm] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    lappend all $arrival
    set id [$iterm getId]
    if {[dict exists $group_of $id]} {
      dict lappend group_arrivals [dict get $group_of $id] $arrival
    } else {
      lappend outside $arrival
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend outside_flops $arrival
      }
    }
  }
  if {$unclocked > 0} {
    fault "$clock has $unclocked of [llength $sinks] register clock pins without a clock arrival"
  }
  if {[llength $outside_flops] == 0} {
    fault "$clock has no flops outside the scheduled groups"
    continue
  }

  # Insertion over every register clock pin, skew over those outside the groups
  set minimum [tcl::mathfunc::min {*}$all]
  set maximum [tcl::mathfunc::max {*}$all]
  set skew [expr {[tcl::mathfunc::max {*}$outside] - [tcl::mathfunc::min {*}$outside]}]
  set domain_mean [mean $outside_flops]
  puts $result [format "domain %s sinks %d min %.1f mean %.1f max %.1f skew %.1f flop_mean %.1f" \
    $clock [llength $all] $minimum [mean $all] $maximum $skew $domain_mean]
  puts [format "clock plan: %s %s %s insertion %.1f to %.1f ps (mean %.1f over %d pins), skew outside groups %.1f ps" \
    $mode $corner $clock $minimum $maximum [mean $all] [llength $all] $skew]
  if {$maximum > $insertion_limit} {
    fault [format "%s insertion reaches %.1f ps, over %.0f ps" $clock $maximum $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fault [format "%s skew outside the scheduled groups is %.1f ps, over %.0f ps" $clock $skew $skew_limit]
  }

  # Offsets count from the mean over the domain's other flops, as planned.
  # They are planned at the slow corner, so the fast corner only reports them.
  dict for {label arrivals} $group_arrivals {
    dict set groups_seen $label 1
    set entry [dict get $clock_plan $label]
    set planned [expected_offset $entry $corner]
    set achieved [expr {$domain_mean - [mean $arrivals]}]
    set difference [expr {$achieved - $planned}]
    set judged [expr {$corner eq "slow" || [dict exists $entry fast_offset]}]
    set tolerance $offset_tolerance
    if {$corner eq "fast" && [dict exists $entry fast_tolerance]} {
      set tolerance [dict get $entry fast_tolerance]
    }
    set within [expr {abs($difference) <= $tolerance}]
    puts $result [format "group %s clock %s pins %d latency %.1f planned %.1f achieved %.1f judged %d within %d" \
      $label $clock [llength $arrivals] [mean $arrivals] $planned $achieved $judged $within]
    puts [format "clock plan: %s %s %s planned %.1f ps early, achieved %.1f ps (%+.1f)" \
      $mode $corner $label $planned $achieved $difference]
    if {$judged && !$within} {
      fault [format "%s is %.1f ps early at the %s corner, %+.1f ps from its planned %.1f ps" \
        $label $achieved $corner $difference $planned]
    }
    if {[dict get $member_count $label] != [llength $arrivals]} {
      fault "$label has [dict get $member_count $label] recorded sinks, [llength $arrivals] of them on the $clock tree"
    }
  }
}
dict for {label count} $member_count {
  if {![dict exists $groups_seen $label]} {
    fault "no sink of $label lies on a functional clock tree"
  }
}

# HOLD BUFFERS BY CAUSE
# Each buffer named by the hold repair is traced forward through the logic to
# the endpoints it feeds and back to the start points of those paths. Each
# path gets one cause, and a buffer on paths of several causes is counted
# under the first of its causes in this order.
set hold_causes {}
dict for {label entry} $clock_plan {
  if {[dict get $entry offset] != 0} {
    lappend hold_causes $label
  }
}
lappend hold_causes scan between_trees other

# The bl_* ports are timed from the clk_core pin, against the blender port
# group's early clock.
set port_roles {scan_* scan bl_* blender_ports}

set domain_of [dict create]
dict for {clock pins} $pins_of_tree {
  foreach iterm $pins {
    dict set domain_of [[$iterm getInst] getId] $clock
  }
}

# A start or end point is a role (group label, scan, port or clock) and a
# functional clock.
proc port_end {name} {
  foreach {pattern role} $::port_roles {
    if {[string match $pattern $name]} {
      return [list $role ""]
    }
  }
  return {port ""}
}

proc register_end {inst} {
  set id [$inst getId]
  set group [expr {[dict exists $::group_of_inst $id] ? [dict get $::group_of_inst $id] : ""}]
  set domain [expr {[dict exists $::domain_of $id] ? [dict get $::domain_of $id] : ""}]
  return [list $group $domain]
}

proc is_sequential {master} {
  set name [$master getName]
  return [expr {[$master isBlock] || [is_register $name] || [string match ICG* $name]}]
}

set endpoint_memo [dict create]
proc endpoints_of {net} {
  set id [$net getId]
  if {[dict exists $::endpoint_memo $id]} {
    return [dict get $::endpoint_memo $id]
  }
  dict set ::endpoint_memo $id {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [port_end [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {![is_sequential [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[endpoints_of [$output getNet]]
        }
      }
    } elseif {$pin_name in {SI SE}} {
      lappend found {scan ""}
    } elseif {$pin_name in {CLK clk}} {
      lappend found {clock ""}
    } else {
      lappend found [register_end $inst]
    }
  }
  set found [lsort -unique $found]
  dict set ::endpoint_memo $id $found
  return $found
}

set startpoint_memo [dict create]
proc startpoints_of {net} {
  set id [$net getId]
  if {[dict exists $::startpoint_memo $id]} {
    return [dict get $::startpoint_memo $id]
  }
  dict set ::startpoint_memo $id {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [port_end [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend found {clock ""}
    } elseif {[is_sequential $master]} {
      lappend found [register_end $inst]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[startpoints_of [$input getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::startpoint_memo $id $found
  return $found
}

proc path_cause {start end} {
  lassign $start start_role start_domain
  lassign $end end_role end_domain
  foreach cause $::hold_causes {
    if {$cause eq $start_role || $cause eq $end_role} {
      return $cause
    }
  }
  if {$start_domain ne "" && $end_domain ne "" && $start_domain ne $end_domain} {
    return between_trees
  }
  return other
}

set dbu [$block getDbUnitsPerMicron]
set hold_tally [dict create]
foreach cause [concat $hold_causes untraced] {
  dict set hold_tally $cause {0 0.0 0}
}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set starts {}
  set ends {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend starts {*}[startpoints_of [$iterm getNet]]
    } elseif {[$iterm isOutputSignal]} {
      lappend ends {*}[endpoints_of [$iterm getNet]]
    }
  }
  set causes {}
  foreach start $starts {
    foreach end $ends {
      lappend causes [path_cause $start $end]
    }
  }
  set causes [lsort -unique $causes]
  set cause untraced
  foreach candidate $hold_causes {
    if {$candidate in $causes} {
      set cause $candidate
      break
    }
  }
  if {$cause eq "untraced"} {
    fault "[$inst getName] lies on no path from a start point to an endpoint"
  }
  lassign [dict get $hold_tally $cause] count total shared
  dict set hold_tally $cause [list [incr count] [expr {$total + $area}] \
    [expr {$shared + ([llength $causes] > 1)}]]
}
set summary {}
dict for {cause tally} $hold_tally {
  lassign $tally count total shared
  if {$cause ne "untraced" || $count > 0} {
    puts $result [format "hold %s buffers %d area %.3f shared %d" $cause $count $total $shared]
    lappend summary "$cause $count"
  }
}
puts "clock plan: $mode $corner hold buffers by cause: [join $summary {, }]"

# CLOCK SLEW
# Every pin from the clock ports to the register clock pins: port buffers,
# the clock muxes, tree buffers, clock gates and the sinks. A pin is held to
# the limits of the clocks that reach it in this mode.
if {[dict size $slew_limits] == 0} {
  puts $result "slew skipped"
  puts "clock plan: clock slew skipped, because the SDC sets no limit (set_max_transition -clock_path)"
} else {
  set tree_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock plan: cannot trace [get_name $clock] from [get_full_name $source]"
      }
      lassign [trace_tree [$port getNet]] sinks pins
      lappend tree_pins {*}$pins
    }
  }
  set worst [dict create]
  foreach iterm [lsort -unique $tree_pins] {
    set pin [pin_of $iterm]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $slew_limits $name]} {
        continue
      }
      if {![dict exists $worst $name]} {
        dict set worst $name [list 0.0 "" 0 0]
      }
      lassign [dict get $worst $name] worst_slew worst_pin count over
      incr count
      if {$slew > [dict get $slew_limits $name]} {
        incr over
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      dict set worst $name [list $worst_slew $worst_pin $count $over]
    }
  }
  dict for {name limit} $slew_limits {
    if {![dict exists $worst $name]} {
      fault "$name has a clock slew limit but reaches no tree pin in this mode"
      continue
    }
    lassign [dict get $worst $name] worst_slew worst_pin count over
    puts $result [format "slew %s limit %.1f worst %.1f pins %d over %d at %s" \
      $name $limit $worst_slew $count $over $worst_pin]
    puts [format "clock plan: %s %s %s clock slew at most %.1f ps over %d pins, limit %.1f ps" \
      $mode $corner $name $worst_slew $count $limit]
    if {$over > 0} {
      fault [format "%s clock slew is over %.1f ps at %d pins, worst %.1f ps at %s" \
        $name $limit $over $worst_slew $worst_pin]
    }
  }
}

# VERDICT
foreach message $faults {
  puts $result "fault $message"
}
puts $result "verdict [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]"
close $result
file rename -force $::env(CLOCK_PLAN_OUT).partial $::env(CLOCK_PLAN_OUT)

if {[llength $faults] > 0} {
  puts "clock plan: FAIL $mode $corner, [llength $faults] faults"
  exit 1
}
puts "clock plan: PASS $mode $corner"
