set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set functional_clocks {clk_core clk_fab clk_pix clk_cfg}

proc is_register {master_name} {
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master_name]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# CLOCK DOMAINS
# Walk each functional clock forward through buffers, the clock muxes and
# the clock gates' CLK to GCLK arcs, down to register clock pins.
set domain_of [dict create]
set gate_of [dict create]
foreach clock $functional_clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan stitch: clock port $clock drives nothing"
  }
  set queue [list [list [$port getNet] ""]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net gate
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        continue
      } elseif {[string match ICG* $master_name]} {
        if {$pin eq "CLK"} {
          foreach output [output_nets $inst] {
            lappend queue [list $output [$inst getName]]
          }
        }
      } elseif {[is_register $master_name]} {
        if {$pin eq "CLK"} {
          set name [$inst getName]
          if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock} {
            error "scan stitch: $name is clocked by both [dict get $domain_of $name] and $clock"
          }
          dict set domain_of $name $clock
          if {$gate ne ""} {
            dict set gate_of $name $gate
          }
        }
      } else {
        foreach output [output_nets $inst] {
          lappend queue [list $output $gate]
        }
      }
    }
  }
}

# SCAN FLOPS
set flops_of [dict create]
foreach clock $functional_clocks {
  dict set flops_of $clock {}
}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    lappend unclocked $name
    continue
  }
  dict lappend flops_of [dict get $domain_of $name] $inst
}
if {[llength $unclocked] > 0} {
  error "scan stitch: [llength $unclocked] scan flops have no functional clock, such as [lindex $unclocked 0]"
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes, within three gates, from a register of another
# clock is the first stage of a synchronizer and must not end a chain.
proc sources_of {net depth domain_of} {
  set sources {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $domain_of $name]} {
      lappend sources [dict get $domain_of $name]
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend sources {*}[sources_of [$input getNet] [expr {$depth - 1}] $domain_of]
        }
      }
    }
  }
  return $sources
}

proc is_first_stage {inst domain_of} {
  set clock [dict get $domain_of [$inst getName]]
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  foreach source [sources_of $data 3 $domain_of] {
    if {$source ne $clock} {
      return 1
    }
  }
  return 0
}

# CHAINS PER CLOCK
# Largest remainders, at least one chain for every clock that has flops.
set total 0
foreach clock $functional_clocks {
  incr total [llength [dict get $flops_of $clock]]
}
set chains_of [dict create]
set given 0
set remainders {}
foreach clock $functional_clocks {
  set count [llength [dict get $flops_of $clock]]
  set share [expr {$chain_count * double($count) / $total}]
  set chains [expr {$count > 0 ? max(1, int($share)) : 0}]
  dict set chains_of $clock $chains
  incr given $chains
  lappend remainders [list $clock [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  set clock [lindex $entry 0]
  dict incr chains_of $clock
  incr given
}
while {$given > $chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $chains_of] 0]
  dict incr chains_of $largest -1
  incr given -1
}

# ORDER BY LOCATION
# Bands of 20 rows, walked left to right and right to left in turn, are cut
# into the clock's chains of equal length.
set band [expr {20 * 0.27 * $dbu}]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $inst $row $key]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# The flops behind one register clock gate follow each other in the chain,
# where the first of them stands in the serpentine. A chain then changes clock
# branch about once a gate, and each change is a hold path in scan shift
# between two subtrees.
proc by_gate {ordered gate_of} {
  set members [dict create]
  foreach inst $ordered {
    set name [$inst getName]
    if {[dict exists $gate_of $name]} {
      dict lappend members [dict get $gate_of $name] $inst
    }
  }
  set grouped {}
  set placed [dict create]
  foreach inst $ordered {
    set name [$inst getName]
    if {![dict exists $gate_of $name]} {
      lappend grouped $inst
      continue
    }
    set gate [dict get $gate_of $name]
    if {![dict exists $placed $gate]} {
      dict set placed $gate 1
      lappend grouped {*}[dict get $members $gate]
    }
  }
  return $grouped
}

# STITCH
proc find_port {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $port
}

proc net_of_output {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# The port buffer, if any, is kept: the scan input feeds the first flop from
# its output, and the scan output's buffer takes the chain's end instead of
# the constant that the netlist gave it.
proc scan_input_net {block name} {
  set port [find_port $block $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match BUF* $master_name]} {
      return [net_of_output $block [$iterm getInst] Y]
    }
  }
  return $net
}

# SCAN PORT GATES
# Each scan input enters its chain, and each chain end leaves for its scan
# output, through an AND with scan_mode. Case analysis on scan_mode then cuts
# the scan ports from the functional clocks, and the shift mode times them on
# scan_clk. A scan port without a buffer gets one, since the AND may not meet
# the pin directly.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$gate_master eq "NULL" || $buffer_master eq "NULL"} {
  error "scan stitch: no AND2x2_ASAP7_75t_L or BUFx2_ASAP7_75t_L in the libraries"
}
set scan_mode_net [scan_input_net $block scan_mode]

proc port_label {name} {
  return [string map {\[ _ \] ""} $name]
}

# At the port, inside the core; detailed placement legalizes it.
proc place_at_port {block inst port_name} {
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set pin [[lindex [[find_port $block $port_name] getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc add_port_buffer {block port_name input output} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[port_label $port_name]_buffer"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at_port $block $buffer $port_name
}

proc buffered_scan_input {block name} {
  set net [scan_input_net $block $name]
  if {[llength [$net getBTerms]] == 0} {
    return $net
  }
  set output [odb::dbNet_create $block "[port_label $name]_buffered"]
  add_port_buffer $block $name $net $output
  return $output
}

proc gate_with_scan_mode {block master scan_mode_net net port_name} {
  set name "[port_label $port_name]_gate"
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  set output [odb::dbNet_create $block ${name}_y]
  [$gate findITerm Y] connect $output
  place_at_port $block $gate $port_name
  return $output
}

proc drive_scan_output {block name chain_end} {
  set port [find_port $block $name]
  set net [$port getNet]
  set driver NULL
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set constant [$input getNet]
    $input disconnect
    $input connect $chain_end
  } else {
    set constant $net
    $port disconnect
    set output [odb::dbNet_create $block "[port_label $name]_port"]
    $port connect $output
    add_port_buffer $block $name $chain_end $output
  }
  remove_dead_drivers $constant
}

# Buffers and tie cells left without loads once the ports are taken over.
proc remove_dead_drivers {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach inst $drivers {
    set upstream {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach up $upstream {
      remove_dead_drivers $up
    }
  }
  odb::dbNet_destroy $net
}

# Each SDFH stage inverts (QN only), so the record gives every chain's
# parity for the shift simulation.
set record_path $::env(REPORTS_DIR)/scan_chains.txt
set record [open $record_path w]
puts $record "# chain clock scan_in scan_out flops inverting"
set members [open $::env(REPORTS_DIR)/scan_chain_flops.txt w]
puts $members "# chain position instance"

set chain 0
foreach clock $functional_clocks {
  set chains [dict get $chains_of $clock]
  if {$chains == 0} {
    continue
  }
  set ordered [by_gate [serpentine [dict get $flops_of $clock] $band] $gate_of]
  set count [llength $ordered]
  for {set part 0} {$part < $chains} {incr part} {
    set first [expr {$part * $count / $chains}]
    set last [expr {($part + 1) * $count / $chains - 1}]
    set flops [lrange $ordered $first $last]

    # A first stage at the end trades places with the nearest flop that is not one.
    set end [expr {[llength $flops] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $flops $index] $domain_of]} {
        break
      }
    }
    if {$index < 0} {
      error "scan stitch: chain $chain on $clock holds only synchronizer first stages"
    }
    if {$index != $end} {
      set moved [lindex $flops $index]
      set flops [lreplace $flops $index $index]
      lappend flops $moved
    }

    set previous [gate_with_scan_mode $block $gate_master $scan_mode_net \
      [buffered_scan_input $block "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    set position 0
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [net_of_output $block $inst QN]
      puts $members "$chain $position [$inst getName]"
      incr position
    }
    drive_scan_output $block "scan_out\[$chain\]" [gate_with_scan_mode $block $gate_master \
      $scan_mode_net $previous "scan_out\[$chain\]"]

    puts $record [format "%d %s scan_in\[%d\] scan_out\[%d\] %d %d" \
      $chain $clock $chain $chain [llength $flops] [expr {[llength $flops] % 2}]]
    puts "scan stitch: chain $chain on $clock, [llength $flops] flops"
    incr chain
  }
}
close $record
close $members

if {$chain != $chain_count} {
  error "scan stitch: built $chain chains, expected $chain_count"
}

# BLENDER READY IN SCAN SHIFT
# The bl_ready flop is clocked 140 ps early in both modes, and scan shift times
# bl_ready for hold against the mean arrival like every other pin, which that
# flop misses by 40 to 60 ps. bl_ready therefore reaches its port buffer
# through an AO22 that takes a delayed copy while scan_mode is high. Case
# analysis hides the copy in the functional mode, where only the AO22 costs time.
set ready_port [find_port $block bl_ready]
set ready_net [$ready_port getNet]
set ready_target $ready_port
foreach iterm [$ready_net getITerms] {
  if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ready_target [[$iterm getInst] findITerm A]
  }
}
set ready_source [$ready_target getNet]

set select [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] bl_ready_shift_select]
[$select findITerm A] connect $scan_mode_net
set functional [odb::dbNet_create $block bl_ready_shift_select_y]
[$select findITerm Y] connect $functional
place_at_port $block $select bl_ready

set delayed $ready_source
for {set stage 0} {$stage < 8} {incr stage} {
  set delay [odb::dbInst_create $block $buffer_master bl_ready_shift_delay_$stage]
  [$delay findITerm A] connect $delayed
  set delayed [odb::dbNet_create $block bl_ready_shift_delay_${stage}_y]
  [$delay findITerm Y] connect $delayed
  place_at_port $block $delay bl_ready
}

set mux [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_L] bl_ready_shift_mux]
[$mux findITerm A1] connect $ready_source
[$mux findITerm A2] connect $functional
[$mux findITerm B1] connect $delayed
[$mux findITerm B2] connect $scan_mode_net
set muxed [odb::dbNet_create $block bl_ready_shift_mux_y]
[$mux findITerm Y] connect $muxed
place_at_port $block $mux bl_ready
$ready_target disconnect
$ready_target connect $muxed
puts "scan stitch: bl_ready passes bl_ready_shift_mux, 8 delay buffers in scan shift"

# The new gates and buffers take their supplies like every other cell.
global_connect
