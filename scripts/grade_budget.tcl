set start_time [clock seconds]
set lef_files [expr {[info exists ::env(LEF_FILES)] ? $::env(LEF_FILES) : [lmap name {
  asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef fakeregfile_128x64.lef
} { file join /opt/orfs/flow/platforms/asap7/lef $name }]}]
foreach name {DEF_FILE SPEF_FILE SDC_FILE LIB_FILES OUT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade_budget: $name is not set"
  }
}
set detail_limit [expr {[info exists ::env(DETAIL_SLACK)] ? $::env(DETAIL_SLACK) : 0.0}]

proc elapsed {step} {
  puts "grade_budget: $step at [expr {[clock seconds] - $::start_time}] s"
}

# DESIGN
suppress_message STA 1212
foreach file $lef_files { read_lef $file }
foreach file $::env(LIB_FILES) { read_liberty $file }
read_def $::env(DEF_FILE)

proc read_parasitics {file} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  if {$divider eq "/"} {
    read_spef $file
  } else {
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
  }
}
read_parasitics $::env(SPEF_FILE)
elapsed "design read"

# CONSTRAINTS
# The constraints measure the routed tree for their port budgets, as at sign-off.
set ::clock_tree_built 1
source $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again after the constraints. Nets whose reduced models were built while the
# constraints measured the tree would otherwise keep them and miss the port loads set after that.
read_parasitics $::env(SPEF_FILE)
elapsed "constraints read"

# OBJECTS
proc pins_of {cells pin_name} {
  set found {}
  foreach cell $cells {
    lappend found {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]
  }
  return $found
}
set banks [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
set regfiles [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]
set bank_clocks [pins_of $banks clk]
set regfile_clocks [concat [pins_of $regfiles rclk] [pins_of $regfiles wclk]]
set loop_cells [get_cells -quiet {u_write_buffer.u_admission.u_occupancy.* u_write_buffer.u_admission.wb_room*}]
set loop_starts [pins_of $loop_cells CLK]
set loop_ends [pins_of $loop_cells D]
proc input_ports {pattern} {
  get_ports -quiet -filter "direction == input" $pattern
}

# The register-to-register table takes one pass a clk_core unit, so that each start unit finds its own
# worst path to every endpoint rather than only the endpoint's overall worst.
set unit_clocks {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match fake* [get_property $cell ref_name]]} {
    dict lappend unit_clocks [lindex [split [get_full_name $cell] .] 0] $pin
  }
}

# The blender port group is every flop that a bl_* input reaches and the flop behind bl_ready.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set blender_cells {}
set blender_pins [concat [get_fanout -from [input_ports bl_*] -endpoints_only -flat] \
  [get_fanin -to [get_ports bl_ready] -startpoints_only -flat]]
foreach pin $blender_pins {
  if {![$pin is_top_level_port]} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      dict set blender_cells $cell 1
    }
  }
}
puts "grade_budget: [llength $banks] banks, [llength $regfiles] register files,\
  [llength $loop_starts] loop registers, [dict size $blender_cells] blender port flops,\
  [dict size $unit_clocks] clk_core units"

# OUTPUT
file mkdir [file dirname $::env(OUT_FILE)]
set out [open $::env(OUT_FILE) w]
proc emit {args} {
  puts $::out [join $args \t]
}
proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}
proc name_of {object} {
  expr {$object in {NULL {}} ? "-" : [get_full_name $object]}
}
proc clock_of {end property} {
  if {[catch {get_property $end $property} clock] || $clock in {NULL {}}} {
    return -
  }
  get_name $clock
}
proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  get_property [get_cells -of_objects $pin] ref_name
}
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}
}

emit run sdc $::env(SDC_FILE)
emit run spef $::env(SPEF_FILE)
emit run def $::env(DEF_FILE)
foreach clock [all_clocks] {
  emit clock [get_name $clock] [format %.2f [get_property $clock period]]
}

# PATH DETAIL
# Launch is the arrival at the launching clock pin, or at the input port with its external delay.
# Data delay runs from there to the endpoint, so a register's clock to output counts as a stage.
proc detail {end side} {
  set path [$end path]
  set start [get_property $end startpoint]
  set pins [$path pins]
  set at [lsearch -exact $pins $start]
  set launch_pin [lindex $pins [expr {$at + 1}]]
  set points [get_property $end points]
  set end_arrival [get_property [lindex $points end] arrival]
  if {[$start is_top_level_port] || $launch_pin eq ""} {
    set launch [get_property [lindex $points 0] arrival]
    set kind input
  } else {
    set launch [clock_arrival $launch_pin $side]
    set kind clock
  }
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend cells [cell_of $pin]
    }
  }
  set slvt [llength [lsearch -all -regexp $cells {_SL$}]]
  set lvt [llength [lsearch -all -regexp $cells {_L$}]]
  list $kind [format %.2f $launch] [ps [$end target_clk_delay]] [format %.2f [expr {$end_arrival - $launch}]] \
    [llength $cells] $slvt $lvt [join $cells ,]
}

# ENDPOINTS
# Every search frees the path ends of the one before, so each pass is written out before the next.
proc pass {label side args} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    set start [get_property $end startpoint]
    set slack [ps [$end slack]]
    set row [list path $label $side [$end check_role] [$end is_path_delay] $slack \
      [name_of $start] [name_of [$end pin]] [clock_of $end startpoint_clock] [clock_of $end endpoint_clock] \
      [cell_of $start] [cell_of [$end pin]]]
    if {$slack < $::detail_limit} {
      lappend row {*}[detail $end $side]
    }
    emit {*}$row
    incr count
  }
  elapsed "$label $side: $count path ends"
}

foreach side {max min} {
  pass all $side
  pass bank_read $side -from $bank_clocks
  if {[llength $regfile_clocks]} {
    pass regfile_read $side -from $regfile_clocks
  }
  pass loop $side -from $loop_starts -to $loop_ends
  dict for {unit pins} $unit_clocks {
    pass unit $side -from $pins
  }
  foreach family {bl axi pn cfg} {
    set ports [input_ports ${family}_*]
    if {[llength $ports]} {
      pass ${family}_in $side -from $ports
    }
  }
}

# CLOCK ARRIVAL
# Early and late rising arrival at each clk_core clock pin, tagged by group.
set core [get_clocks clk_core]
foreach pin [all_registers -clock $core -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "fakeram_256x128"} {
    set group banks
  } elseif {[dict exists $blender_cells [get_full_name $cell]]} {
    set group blender_ports
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set group main
  } else {
    set group $master
  }
  emit arrival $group [get_full_name $pin] [clock_arrival $pin min] [clock_arrival $pin max]
}
if {[info commands mean_clock_arrival] ne ""} {
  emit mean_clock_arrival clk_core [format %.2f [mean_clock_arrival clk_core]]
}

emit worst max [ps [sta::worst_slack_cmd max]]
emit worst min [ps [sta::worst_slack_cmd min]]
close $out

# REPORTS
# The worst path of each group, then the blender port paths.
foreach {side word} {max setup min hold} {
  set report [file rootname $::env(OUT_FILE)]_$word.rpt
  set options [list -path_delay $side -format full_clock_expanded -digits 2]
  report_checks {*}$options -group_path_count 1 > $report
  report_checks {*}$options -to [get_ports bl_ready] >> $report
  report_checks {*}$options -from [input_ports bl_*] >> $report
}
elapsed done
