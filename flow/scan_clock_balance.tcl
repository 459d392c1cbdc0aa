set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY DOMAIN
# The stitch records the clock of every chain and the flops on it.
set clock_of [dict create]
set record [open $::env(SCAN_RECORD_DIR)/scan_chains.txt]
while {[gets $record line] >= 0} {
  if {![string match "#*" $line]} {
    dict set clock_of [lindex $line 0] [lindex $line 1]
  }
}
close $record
set flops_of [dict create]
set record [open $::env(SCAN_RECORD_DIR)/scan_chain_flops.txt]
while {[gets $record line] >= 0} {
  if {![string match "#*" $line]} {
    lassign $line chain position name
    dict lappend flops_of [dict get $clock_of $chain] [get_pins "$name/CLK"]
  }
}
close $record

proc mean_pin_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# SCAN CLOCK BRANCHES
# The mux input that scan_clk reaches through its buffers.
proc reaches_port {net port_name} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set scan_pin_of [dict create]
set clock_of_mux [dict create]
foreach inst [$block getInsts] {
  if {![string match *clock_mux.u_mux [$inst getName]]} {
    continue
  }
  set scan_pin NULL
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach clock {clk_core clk_fab clk_pix clk_cfg} {
      if {[reaches_port [$iterm getNet] $clock]} {
        dict set clock_of_mux [$inst getName] $clock
      }
    }
    if {[reaches_port [$iterm getNet] scan_clk]} {
      set scan_pin $iterm
    }
  }
  if {$scan_pin eq "NULL" || ![dict exists $clock_of_mux [$inst getName]]} {
    error "scan clock balance: [$inst getName] has no scan_clk or no functional clock input"
  }
  dict set scan_pin_of [dict get $clock_of_mux [$inst getName]] $scan_pin
}
if {[dict size $scan_pin_of] != 4} {
  error "scan clock balance: found scan_clk at [dict size $scan_pin_of] clock muxes, expected 4"
}

# SHIFT MODE ARRIVALS
# In scan shift every tree hangs from scan_clk. Flops of different trees then
# meet on the functional paths between domains, which stay timed for hold
# because the scan flop checks D whatever SE is. The earlier branches are
# delayed to the latest tree's mean, within 10 ps. That is the clk_core tree
# or one of the long branches along the core's edge, whichever the routed
# layout makes later. The shift mode must be the mode of commands here, with
# routed parasitics, because the placement estimate of the long scan_clk
# wires is 80 ps too slow.
set target 0.0
set latest ""
foreach clock {clk_core clk_fab clk_pix clk_cfg} {
  set mean [mean_pin_arrival [dict get $flops_of $clock]]
  if {$mean > $target} {
    set target $mean
    set latest $clock
  }
}
puts [format "scan clock balance: %s mean %.1f ps in scan shift, the latest" $latest $target]
foreach clock {clk_core clk_fab clk_pix clk_cfg} {
  set pin [dict get $scan_pin_of $clock]
  set mux [$pin getInst]
  lassign [$mux getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set before [mean_pin_arrival [dict get $flops_of $clock]]
  for {set step 0} {$step < 24} {incr step} {
    if {$target - [mean_pin_arrival [dict get $flops_of $clock]] <= 10.0} {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
      -load_pins [get_pins "[$mux getName]/[[$pin getMTerm] getName]"] -location $location \
      -buffer_name scan_clk_delay_$clock -net_name scan_clk_delay_$clock
    estimate_parasitics -placement
  }
  puts [format "scan clock balance: %s from %.1f to %.1f ps with %d buffers" \
    $clock $before [mean_pin_arrival [dict get $flops_of $clock]] $step]
}
