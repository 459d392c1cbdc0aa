set session $::env(HANDOFF_SESSION)
set corner $::env(HANDOFF_CORNER)
set out [open $::env(HANDOFF_OUT).partial w]
set interfaces {bl_* axi_* pn_* cfg_* scan_*}

proc emit {args} {
  puts $::out [join $args \t]
}

proc ps {time} {
  format %.3f [sta::time_sta_ui $time]
}

proc pin_name {pin} {
  if {$pin eq "NULL" || $pin eq ""} {
    return -
  }
  get_full_name $pin
}

# Worst setup and hold of the paths from an input port or to an output port.
# Clock ports and ports held by case analysis are left out: from scan_clk in
# shift every path would be searched, and from scan_mode, which selects the
# clocks ahead of the reference pins, the search does not end.
proc port_slacks {} {
  set clock_ports {}
  foreach port [all_inputs] {
    dict set clock_ports [get_full_name $port] 1
  }
  foreach port [all_inputs -no_clocks] {
    dict unset clock_ports [get_full_name $port]
  }
  foreach pattern $::interfaces {
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[dict exists $clock_ports $name]} continue
      if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} continue
      set direction [get_property $port direction]
      foreach {side check} {max setup min hold} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        foreach end $ends {
          if {[$end is_unconstrained]} continue
          if {$direction eq "input"} {
            set far [pin_name [$end pin]]
            set clock [get_property $end startpoint_clock]
          } else {
            set far [pin_name [get_property $end startpoint]]
            set clock [get_property $end endpoint_clock]
          }
          set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
          emit port $direction $check $name [ps [$end slack]] [$end check_role] $clock $far
        }
      }
    }
  }
}

# Worst slack of every check role, apart for port and register endpoints.
proc worst_slacks {} {
  foreach side {max min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} continue
      set pin [$end pin]
      set key "[$end check_role]\t[$pin is_top_level_port]"
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [pin_name $pin]]
      }
    }
    dict for {key value} $worst {
      emit worst $side $key [format %.3f [lindex $value 0]] [lindex $value 1]
    }
  }
}

proc setup_report {} {
  with_output_to_variable text { check_setup -verbose }
  set lines [lsearch -all -inline -not [split [string trim $text] \n] {}]
  emit check_setup [llength $lines]
  foreach line $lines {
    emit check_setup_line $line
  }
}

# LIBRARIES
source [file join [file dirname [info script]] .. flow read_libraries.tcl]
read_libraries $::env([string toupper $corner]_LIB_FILES) \
  [file join [file dirname $::env(HANDOFF_OUT)] libraries_[pid]]

if {$session eq "block"} {
  # FINAL LAYOUT WITH THE FLOW CONSTRAINTS
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)

  # MEAN ARRIVAL AND REFERENCE PINS
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] < 4} continue
    set pin [lindex $words 3]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    emit clock $name [format %.3f [mean_clock_arrival $name]] [pin_name $pin] $early $late
  }
} elseif {$session eq "views"} {
  # HAND-OFF NETLIST, PARASITICS AND CONSTRAINTS
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(DESIGN_NAME)
  read_spef $::env(HANDOFF_SPEF)
  puts "handoff timing: reading $::env(HANDOFF_SDC)"
  read_sdc $::env(HANDOFF_SDC)
  puts "handoff timing: constraints read"
  emit procedures [llength [info commands at_mean_arrival]] [namespace exists ::clock_arrival]
} elseif {$session eq "top"} {
  # TRIAL TOP ON THE TIMING VIEW
  read_liberty $::env(HANDOFF_LIBERTY)
  read_verilog $::env(HANDOFF_TOP_NETLIST)
  link_design handoff_top
  read_sdc $::env(HANDOFF_SDC)
} else {
  error "handoff timing: unknown session $session"
}

if {$session ne "top"} {
  setup_report
  worst_slacks
}
port_slacks

# TRIAL TOP CONSTRAINTS
# The top sees the block's clock pins ideal, so a budget that counts from the
# mean clock arrival moves by the block's mean insertion, later for inputs and
# earlier for outputs. Cell derates and exceptions are left out, because the
# timing view holds the block's own. The net derates stay: the timer counts a
# port's driving cell into the port's net, which the block's session derates,
# and without them the top read bl_sof's hold 1.3 ps later than the block.
if {$session eq "block" && [info exists ::env(HANDOFF_TOP_SDC)] && $::env(HANDOFF_TOP_SDC) ne ""} {
  set mean {}
  foreach clock [all_clocks] {
    dict set mean [get_name $clock] [mean_clock_arrival [get_name $clock]]
  }
  set written $::env(HANDOFF_TOP_SDC).written
  write_sdc -no_timestamp $written
  set channel [open $written]
  set lines [split [read $channel] \n]
  close $channel
  file delete $written
  set top [open $::env(HANDOFF_TOP_SDC) w]
  puts $top "# Written by scripts/handoff_timing.tcl from the block's constraints at the $corner corner."
  foreach line $lines {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load) } $line]} {
      puts $top $line
    } elseif {[regexp {^set_timing_derate -(early|late) ([0-9.]+)( -net_delay)?$} $line -> side factor]} {
      puts $top "set_timing_derate -$side $factor -net_delay"
    } elseif {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $line -> command delay rest]} {
      set referenced [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $rest {} rest]
      if {![regexp {get_clocks \{([^\}]*)\}.* -(min|max) .*get_ports \{([^\}]*)\}} $rest -> clock side port]} {
        error "handoff timing: cannot read '$line'"
      }
      if {$referenced} {
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set delay [expr {$delay + $sign * [dict get $mean $clock]}]
      }
      emit budget $port $command $side $clock $referenced $delay
      puts $top "$command $delay $rest"
    }
  }
  close $top
}

close $out
file rename -force $::env(HANDOFF_OUT).partial $::env(HANDOFF_OUT)
