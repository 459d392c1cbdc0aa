source $::env(SCRIPTS_DIR)/util.tcl
set step $::env(ECO3_STEP)
set nets_file $::env(ECO3_NETS)

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc read_kinds {} {
  set kinds [dict create]
  set file [open $::nets_file]
  while {[gets $file line] >= 0} {
    set words [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 2} {
      dict set kinds {*}$words
    }
  }
  close $file
  return $kinds
}

# Highest routing level of a wire, vias by their upper layer.
proc top_level {wire} {
  set top 0
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

if {$step eq "patch"} {
  read_db $::env(ECO3_START)
  set block [ord::get_db_block]
  set tech_top [[[ord::get_db_tech] findLayer $::env(ECO3_TOP_LAYER)] getRoutingLevel]
  set start_cells [llength [$block getInsts]]

  # SPARE MAP
  # Spare cells and their tie nets are dont_touch, which refuses any new
  # connection, so the flag is lifted for the edit and set again after it.
  set kinds [dict create]
  set touched [dict create]
  set lifted {}
  set file [open $::env(ECO3_MAP)]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set words [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} {
      continue
    }
    lassign $words verb inst_name pin net_name
    if {!(($verb eq "connect" && [llength $words] == 4) || ($verb eq "disconnect" && [llength $words] == 3))} {
      error "eco3: spare map line $number reads '$line'"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco3: spare map line $number names no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco3: spare map line $number names no pin $pin of $inst_name ([[$inst getMaster] getName])"
    }
    dict set touched $inst_name $inst
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend lifted inst $inst_name
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend lifted net [$old getName]
      }
      if {![dict exists $kinds [$old getName]] || [dict get $kinds [$old getName]] eq "gained"} {
        dict set kinds [$old getName] lost
      }
      $iterm disconnect
    }
    if {$verb eq "disconnect"} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      dict set kinds $net_name new
    } elseif {![dict exists $kinds $net_name]} {
      dict set kinds $net_name gained
    }
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend lifted net $net_name
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          error "eco3: spare map line $number gives $net_name a second driver, [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
    }
    $iterm connect $net
  }
  close $file

  # WIRING OF THE CHANGED NETS
  # A net that only gained loads keeps its wiring, and the router adds the
  # branches. A net that lost a pin is routed anew and one left with no pin
  # is deleted; either is refused if its wiring reaches above the top layer,
  # whose shapes must stay.
  dict for {name kind} $kinds {
    set net [$block findNet $name]
    if {$kind eq "lost" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      set kind removed
      dict set kinds $name removed
    }
    set wire [$net getWire]
    if {$kind in {lost removed} && $wire ne "NULL"} {
      if {[top_level $wire] > $tech_top} {
        error "eco3: $name lost a pin and has wiring above $::env(ECO3_TOP_LAYER), which a new route would change"
      }
      odb::dbWire_destroy $wire
    }
    if {$kind eq "removed"} {
      odb::dbNet_destroy $net
    }
  }
  foreach {what name} $lifted {
    set object [expr {$what eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object ne "NULL"} {
      $object setDoNotTouch 1
    }
  }

  # CHECKS
  dict for {name inst} $touched {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        error "eco3: input [[$iterm getMTerm] getName] of $name is left open"
      }
    }
  }
  dict for {name kind} $kinds {
    if {$kind eq "removed"} {
      continue
    }
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers != 1 || $loads == 0} {
      error "eco3: $name ($kind) has $drivers drivers and $loads loads"
    }
  }
  if {[llength [$block getInsts]] != $start_cells} {
    error "eco3: the map changed the cell count from $start_cells to [llength [$block getInsts]]"
  }

  # RECORDS
  # The changed nets by kind, and the flags of the start that a DEF does not
  # carry (dont_touch, and placement held as FIRM or LOCKED), for the final
  # database.
  set file [open $nets_file w]
  puts $file "# net kind"
  foreach kind {new gained lost removed} {
    dict for {name net_kind} $kinds {
      if {$net_kind eq $kind} {
        puts $file "$name $kind"
      }
    }
  }
  close $file
  set file [open $::env(ECO3_FLAGS) w]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[$inst isDoNotTouch] || $status in {FIRM LOCKED}} {
      puts $file "inst [$inst getName] $status [$inst isDoNotTouch]"
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $file "net [$net getName]"
    }
  }
  close $file
  puts "eco3: [dict size $kinds] changed nets: [join [lmap {name kind} $kinds {string cat "$name ($kind)"}] {, }]"
  write_def $::env(ECO3_PATCHED)
}

if {$step eq "route"} {
  read_views
  read_def $::env(ECO3_PATCHED)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set kinds [read_kinds]
  set start_cells [llength [$block getInsts]]

  # HELD WIRING
  # The router moves other nets' wires to make way, whatever their wire type
  # or dont_touch. Every net outside the change becomes special here, its
  # wires turned into special wires, so that it only stands in the way.
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  set held 0
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $kinds [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $walk begin $wire
      while {[$walk next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "eco3: $held nets held as special wiring, $held_shapes shapes"

  # CUTS ABOVE THE TOP LAYER
  # The router taps the kept wiring of a net above the top layer with new
  # vias, and routes anew a net with wire above its own top layer. So its top
  # layer stays at the highest kept wiring, and the cut layer over the top
  # layer is blocked around the change, open only within one cut spacing of
  # the cuts already there.
  set top_layer [$tech findLayer $::env(ECO3_TOP_LAYER)]
  set cut [$top_layer getUpperLayer]
  set spacing [expr {round($::env(ECO3_CUT_SPACING) * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set region [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
  set route_top [$top_layer getRoutingLevel]
  proc grow {region box} {
    lassign $region x1 y1 x2 y2
    list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]
  }
  dict for {name kind} $kinds {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set region [grow $region [$iterm getBBox]]
    }
    if {[$net getWire] ne "NULL"} {
      set region [grow $region [[$net getWire] getBBox]]
      set route_top [expr {max($route_top, [top_level [$net getWire]])}]
    }
  }
  set margin [expr {round($::env(ECO3_BLOCK_MARGIN) * [$block getDbUnitsPerMicron])}]
  lassign $region x1 y1 x2 y2
  set region [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
    [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
  lassign $region rx1 ry1 rx2 ry2

  set openings {}
  proc open_at {box} {
    lassign $::region rx1 ry1 rx2 ry2
    lassign $box x1 y1 x2 y2
    if {$x2 + $::spacing > $rx1 && $x1 - $::spacing < $rx2 && $y2 + $::spacing > $ry1 && $y1 - $::spacing < $ry2} {
      lappend ::openings [list [expr {$x1 - $::spacing}] [expr {$y1 - $::spacing}] [expr {$x2 + $::spacing}] [expr {$y2 + $::spacing}]]
    }
  }
  foreach net [$block getNets] {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          foreach part [$box getViaBoxes] {
            if {[$part getTechLayer] eq $cut} {
              open_at [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
            }
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $walk begin $wire
    while {[$walk next $shape]} {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq $cut} {
          open_at [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }

  # The region is cut into bands at the openings' edges, and each band is
  # blocked but for the openings that cross it.
  set edges [list $ry1 $ry2]
  foreach opening $openings {
    foreach y [list [lindex $opening 1] [lindex $opening 3]] {
      if {$y > $ry1 && $y < $ry2} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set blockages 0
  foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
    set spans {}
    foreach opening $openings {
      lassign $opening a b c d
      if {$b < $y2 && $d > $y1} {
        lappend spans [list $a $c]
      }
    }
    set x $rx1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a c
      if {$a > $x} {
        odb::dbObstruction_create $block $cut $x $y1 [expr {min($a, $rx2)}] $y2
        incr blockages
      }
      set x [expr {max($x, $c)}]
      if {$x >= $rx2} {
        break
      }
    }
    if {$x < $rx2} {
      odb::dbObstruction_create $block $cut $x $y1 $rx2 $y2
      incr blockages
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "eco3: %s blocked over (%.2f %.2f) (%.2f %.2f) um in %d rectangles, %d cuts left open" [$cut getName] \
    [expr {$rx1 / double($dbu)}] [expr {$ry1 / double($dbu)}] [expr {$rx2 / double($dbu)}] [expr {$ry2 / double($dbu)}] \
    $blockages [llength $openings]]

  # ROUTING
  set layers $::env(ECO3_BOTTOM_LAYER)-$::env(ECO3_TOP_LAYER)
  set_global_routing_layer_adjustment $layers $::env(ECO3_LAYER_ADJUSTMENT)
  set_routing_layers -signal $layers -clock $layers
  global_route
  set drc_file $::env(REPORTS_DIR)/7_eco3_route_drc.rpt
  detailed_route -output_drc $drc_file -bottom_routing_layer $::env(ECO3_BOTTOM_LAYER) \
    -top_routing_layer [[$tech findRoutingLayer $route_top] getName]
  if {[file exists $drc_file] && [file size $drc_file] > 0} {
    error "eco3: routing left violations, see $drc_file"
  }
  set antennas [check_antennas]
  if {$antennas > 0} {
    error "eco3: $antennas antenna violations after routing"
  }
  if {[llength [$block getInsts]] != $start_cells} {
    error "eco3: routing changed the cell count from $start_cells to [llength [$block getInsts]]"
  }
  write_def $::env(ECO3_ROUTED)
}

if {$step eq "final"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_views
  read_def $::env(ECO3_SPLICED)
  set block [ord::get_db_block]
  set kinds [read_kinds]

  # START FLAGS
  set file [open $::env(ECO3_FLAGS)]
  set restored 0
  while {[gets $file line] >= 0} {
    lassign [split $line] what name status dont_touch
    if {$what eq "inst"} {
      set inst [$block findInst $name]
      $inst setPlacementStatus $status
      $inst setDoNotTouch $dont_touch
    } else {
      [$block findNet $name] setDoNotTouch 1
    }
    incr restored
  }
  close $file
  puts "eco3: $restored flags of the start restored"

  # SUPPLY PINS LAST
  # The DEF lists the supply pins first, so a database read from it holds
  # them first and the abstract lists them first. They are made again, so
  # that they come last, as in the start database.
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set io [$bterm getIoType]
    set sig [$bterm getSigType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io
    $bterm setSigType $sig
    if {$special} {
      $bterm setSpecial
    }
    foreach pin $pins {
      lassign $pin status boxes
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }
  set last [lrange [lmap bterm [$block getBTerms] {$bterm getName}] end-1 end]
  if {$last ne {VDD VSS}} {
    error "eco3: the supply pins are not last ($last)"
  }
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)

  # CHECKS
  check_placement -verbose
  puts "eco3: placement check clean"
  set drc_file $::env(REPORTS_DIR)/7_eco3_final_drc.rpt
  drt::check_drc -output_file $drc_file
  set violations 0
  if {[file exists $drc_file]} {
    set file [open $drc_file]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  puts "eco3: $violations router violations in the final layout"
  if {$violations > 0} {
    error "eco3: the final layout has $violations router violations, see $drc_file"
  }
  set antennas [check_antennas]
  if {$antennas > 0} {
    error "eco3: $antennas antenna violations in the final layout"
  }

  # Written before extraction, which drops the router's patches.
  write_def $::env(ECO3_FINAL_DEF)
  write_db $::env(ECO3_FINAL_ODB)

  # NEW PATHS
  # Both modes from one extraction, as the release 1.1 stage times them.
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(ECO3_SDC)
  set spef $::env(RESULTS_DIR)/7_eco3_final.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_spef -name routed $spef
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef routed
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef routed
  read_sdc -mode shift $::env(ECO3_SHIFT_SDC)
  set_mode func

  # The paths through the driver of each new net.
  set outputs {}
  dict for {name kind} $kinds {
    if {$kind eq "new"} {
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend outputs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  set report $::env(REPORTS_DIR)/7_eco3_paths.rpt
  file delete $report
  foreach output $outputs {
    foreach {mode delay scene} {func max slow func min fast shift max shift_slow shift min shift_fast} {
      set paths [find_timing_paths -through [get_pins $output] -path_delay $delay -scenes [get_scenes $scene] \
        -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts "eco3: $output, $mode $delay at $scene, no constrained path"
        continue
      }
      set path [lindex $paths 0]
      puts [format "eco3: %s, %s %s at %s, slack %.1f ps, %s to %s" $output $mode $delay $scene \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      report_checks -through [get_pins $output] -path_delay $delay -scenes [get_scenes $scene] -fields {slew cap} >> $report
    }
  }
  foreach mode {func shift} {
    set scenes [get_scenes -modes $mode]
    puts [format "eco3: %s mode, worst setup %.1f ps, worst hold %.1f ps" $mode \
      [get_property [lindex [find_timing_paths -path_delay max -scenes $scenes -sort_by_slack] 0] slack] \
      [get_property [lindex [find_timing_paths -path_delay min -scenes $scenes -sort_by_slack] 0] slack]]
  }
}
