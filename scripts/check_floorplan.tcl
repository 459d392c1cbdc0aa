read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {message} {
  upvar #0 faults faults
  incr faults
  puts "check floorplan: FAIL $message"
}

proc um {value} {
  upvar #0 dbu dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# A test case may damage the design here.
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}

set core [$block getCoreArea]
set die [$block getDieArea]

# OUTLINE AND UTILIZATION
# The flow records the starting figure, before scan flops and taps; the
# placed figure (cells and macros, taps left out) is shown beside it.
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.5) > 0.01} {
  fault "outline is [um [$die dx]] x [um [$die dy]] um, not 3:2 with the long edges north and south"
}
if {![file exists $::env(CHECK_START)]} {
  fault "no record of the starting utilization"
} else {
  set record [open $::env(CHECK_START)]
  set start [string trim [read $record]]
  close $record
  puts "check floorplan: starting utilization $start%"
  if {![string is double -strict $start] || abs($start - 54.0) > 1.0} {
    fault "starting utilization $start% is not within 53% to 55%"
  }
}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "check floorplan: placed utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area / $dbu / $dbu}] \
  [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# MACROS AND KEEP-OUTS
# Pin edge from the pins themselves: west or east of the macro's centre.
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getBBox] xMax] < $centre} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  } elseif {$east > 0 && $west == 0} {
    return east
  }
  return mixed
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list $inst [[$inst getBBox] xMin]]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $found] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Mirrored pairs from west to east, pin edges facing a channel of 14 to 18 um.
proc check_pairs {label macros} {
  upvar #0 dbu dbu
  foreach {left right} $macros {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
      fault "$label [$left getName] ([$left getOrient]) and [$right getName] ([$right getOrient]) do not face each other"
    }
    set channel [expr {([$right_box xMin] - [$left_box xMax]) / double($dbu)}]
    if {$channel < 14.0 || $channel > 18.0} {
      fault "$label channel between [$left getName] and [$right getName] is $channel um"
    }
  }
}

set banks [macros_of $block fakeram_256x128]
set drain [macros_of $block fakeregfile_64x64]
set panel [macros_of $block fakeregfile_128x64]
if {[llength $banks] != 8 || [llength $drain] != 4 || [llength $panel] != 1} {
  fault "found [llength $banks] banks, [llength $drain] drain FIFO and [llength $panel] panel FIFO macros"
} else {
  check_pairs bank $banks
  check_pairs "drain FIFO" $drain

  set bank_bottom [[[lindex $banks 0] getBBox] yMin]
  set bank_top [[[lindex $banks 0] getBBox] yMax]
  foreach bank $banks {
    if {[[$bank getBBox] yMin] != $bank_bottom} {
      fault "bank [$bank getName] is not in the row of the others"
    }
  }
  if {($bank_bottom + $bank_top) / 2 >= ([$core yMin] + [$core yMax]) / 2} {
    fault "the bank row is not south of the centre"
  }
  foreach macro $drain {
    if {[[$macro getBBox] yMin] <= $bank_top} {
      fault "drain FIFO [$macro getName] is not north of the bank row"
    }
  }
  set panel_box [[lindex $panel 0] getBBox]
  if {[$core xMax] - [$panel_box xMax] > 0.5 * $dbu || [pin_side [lindex $panel 0]] ne "west"} {
    fault "panel FIFO is not on the east edge with its pins facing west"
  }
}

# No cell and no row within a macro's halo, and no row piece too short for a tap.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
proc overlaps {box keepout} {
  lassign $keepout name x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      fault "row [$row getName] enters the keep-out of [lindex $keepout 0]"
    }
  }
  if {[$box dx] < 14.0 * $dbu} {
    fault "row [$row getName] is [um [$box dx]] um long, too short for a tap"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        fault "[$inst getName] lies in the keep-out of [lindex $keepout 0]"
      }
    }
  }
}

# PINS
# Each interface on its edge, its middle within 5% of the edge's centre.
# scan_clk is left out of the middle: it stands within 5% of the west end of
# the south edge, nearest the clk_core clock mux.
set interfaces {
  west  {clk_core rst_core_n bl_*}
  east  {clk_pix rst_pix_n pn_*}
  north {clk_fab rst_fab_n axi_*}
  south {clk_cfg rst_cfg_n cfg_* scan_*}
}
foreach {edge patterns} $interfaces {
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch $edge {
      west  { set on [expr {[$box xMin] == [$die xMin]}] ; set position [$box yMin] }
      east  { set on [expr {[$box xMax] == [$die xMax]}] ; set position [$box yMin] }
      north { set on [expr {[$box yMax] == [$die yMax]}] ; set position [$box xMin] }
      south { set on [expr {[$box yMin] == [$die yMin]}] ; set position [$box xMin] }
    }
    if {!$on} {
      fault "port $name is not on the $edge edge"
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$layer < 1 || $layer > 7} {
      fault "port $name is not on M1 to M7"
    }
    if {$name eq "scan_clk"} {
      if {$position - [$die xMin] > 0.05 * [$die dx]} {
        fault "scan_clk is not at the west end of the south edge"
      }
      continue
    }
    if {$low eq "" || $position < $low} {
      set low $position
    }
    if {$high eq "" || $position > $high} {
      set high $position
    }
  }
  if {$low eq ""} {
    fault "no port on the $edge edge"
    continue
  }
  if {$edge eq "west" || $edge eq "east"} {
    set centre [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set length [$die dy]
  } else {
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set length [$die dx]
  }
  if {abs(($low + $high) / 2.0 - $centre) > 0.05 * $length} {
    fault "the $edge interface is not centred on its edge"
  }
}

# ROUTING LAYERS
# Signals up to M7, supplies on M8 and M9 with the block's supply pins on M9.
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fault "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        fault "net [$net getName] is routed above M7"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  if {[llength $layers] == 0 || [lsort -unique $layers] ne "M9"} {
    fault "supply $supply has no pins or pins off M9 ([lsort -unique $layers])"
  }
}

# SCAN CHAINS
# Clock domains by a walk from each functional clock port.
set functional_clocks {clk_core clk_fab clk_pix clk_cfg}
proc is_register {master_name} {
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master_name]
}
set domain_of [dict create]
foreach clock $functional_clocks {
  set queue [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $master_name]} {
        if {$pin eq "CLK"} {
          dict set domain_of [$inst getName] $clock
        }
        continue
      }
      if {[string match ICG* $master_name] && $pin ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Whether a net is the scan_mode port, directly or through buffers.
proc from_scan_mode {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_mode"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [from_scan_mode [$input getNet]]
      }
    }
  }
  return 0
}

# From a net, through buffers, inverters and the scan_mode gates at the
# chain ends, to the next scan input or the scan output port. Returns the
# instance (or port name) and the inversions.
proc next_stage {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master_name] && $pin eq "SI"} {
      lappend found [list $inst $inverted]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      lappend found {*}[next_stage [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^INV} $master_name]} {
      lappend found {*}[next_stage [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[regexp {^AND2} $master_name]} {
      set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
      if {$other ne "NULL" && [$other getNet] ne "NULL" && [from_scan_mode [$other getNet]]} {
        lappend found {*}[next_stage [[$inst findITerm Y] getNet] $inverted]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list [$bterm getName] $inverted]
    }
  }
  return $found
}

set on_chain [dict create]
set chains 0
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$port getNet]
  set inversions 0
  set length 0
  set clocks {}
  set ended 0
  while {!$ended} {
    set next [next_stage $net 0]
    if {[llength $next] != 1} {
      fault "chain $index forks or stops after $length flops"
      break
    }
    lassign [lindex $next 0] stage inverted
    set inversions [expr {$inversions + $inverted}]
    if {[string match scan_out* $stage]} {
      if {$stage ne "scan_out\[$index\]"} {
        fault "chain $index ends at $stage"
      }
      set ended 1
      break
    }
    set name [$stage getName]
    if {[dict exists $on_chain $name]} {
      fault "$name is on chain $index and on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $index
    if {[dict exists $domain_of $name]} {
      lappend clocks [dict get $domain_of $name]
    } else {
      lappend clocks none
    }
    incr length
    incr inversions
    set net [[$stage findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [lsearch -exact $functional_clocks [lindex $clocks 0]] < 0} {
    fault "chain $index runs on clocks {$clocks}"
  }
  if {$ended} {
    incr chains
    set chain_length($index) $length
    set chain_parity($index) [expr {$inversions % 2}]
    puts "check floorplan: chain $index on $clocks, $length flops, inverting $chain_parity($index)"
  }
}
if {$chains != 8} {
  fault "$chains complete scan chains, not 8"
}
set missing 0
foreach inst [$block getInsts] {
  # Spare flops stay off the chains.
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]
      && ![regexp {^spare[0-9]+_} [$inst getName]]} {
    incr missing
  }
  if {[regexp {^DFFASRHQN} [[$inst getMaster] getName]] && [dict exists $on_chain [$inst getName]]} {
    fault "reset synchronizer flop [$inst getName] is on a chain"
  }
}
if {$missing > 0} {
  fault "$missing scan flops are on no chain"
}

# scan_en reaches the scan flops and clock gates through a tree of buffers or
# inverter pairs.
set queue [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "check floorplan: scan_en tree of $buffers buffers, widest fanout $widest"
if {$buffers == 0 || $widest > 100} {
  fault "scan_en has no buffer tree (widest fanout $widest)"
}

# The stitch's record must agree with the chains as traced.
if {[info exists ::env(CHECK_CHAINS)] && [file exists $::env(CHECK_CHAINS)]} {
  set record [open $::env(CHECK_CHAINS)]
  while {[gets $record line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line index clock scan_in scan_out length parity
    if {![info exists chain_length($index)] || $chain_length($index) != $length
        || $chain_parity($index) != $parity} {
      fault "chain $index differs from its record ($length flops, inverting $parity)"
    }
  }
  close $record
} else {
  fault "no scan chain record"
}

if {$faults > 0} {
  puts "check floorplan: $faults faults"
  exit 1
}
puts "check floorplan: PASS"
