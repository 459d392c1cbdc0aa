# HOLD TRIM
# Hold on the blender inputs is first repaired at placement estimates, where
# the port group's shallow tree reads later than it routes, and no later
# round takes a buffer back: on release 2.1 the 63 input paths carried 622
# hold buffers and kept a median of 33.3 ps of hold at FF at sign-off for a
# margin of 12 ps (run R24). On the routed and extracted database each input
# port that matches ECO_HOLD_TRIM_PORTS gives up hold buffers from the chain
# behind it while the worst hold slack through the port, over both modes and
# corners, stays at the margin or more after taking off each buffer's own
# delay at the fast corner and a guard for its wire.
set trim_guard 3.0
set trim_block [ord::get_db_block]

proc trim_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The single-load chain behind a port: every cell up to the first flop, macro
# or branch, and the hold buffers among them.
proc trim_chain {net} {
  set buffers {}
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
      break
    }
    if {[string match hold* [$inst getName]] && [string match BUF* [$master getName]]} {
      lappend buffers $inst
    }
    set net [trim_output_net $inst]
  }
  return $buffers
}

proc trim_port_slack {port} {
  set slacks {}
  foreach mode {func shift} {
    set_mode $mode
    lappend slacks [get_property [get_ports $port] slack_min]
  }
  set_mode func
  return [tcl::mathfunc::min {*}$slacks]
}

proc trim_buffer_delay {inst} {
  set name [$inst getName]
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}

set trim_removed 0
set trim_ports 0
foreach bterm [$trim_block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || ![string match $::env(ECO_HOLD_TRIM_PORTS) $port]} {
    continue
  }
  set buffers [trim_chain [$bterm getNet]]
  if {[llength $buffers] == 0} {
    continue
  }
  set slack [trim_port_slack $port]
  set taken {}
  foreach inst [lreverse $buffers] {
    set delay [trim_buffer_delay $inst]
    if {$slack - $delay - $trim_guard < $hold_margin} {
      break
    }
    set slack [expr {$slack - $delay}]
    lappend taken [$inst getName]
  }
  if {[llength $taken] > 0} {
    remove_buffers {*}$taken
    incr trim_removed [llength $taken]
    incr trim_ports
    puts [format "hold trim: %s gives up %d of %d hold buffers, %.1f ps of hold left by estimate" \
      $port [llength $taken] [llength $buffers] $slack]
  }
}
puts "hold trim: $trim_removed hold buffers taken off behind $trim_ports ports"

# FLOP INPUT CHAINS
# The same surplus lies on paths from the port flops into the main tree, and
# on any path whose chain of hold buffers was built at placement estimates.
# A chain that feeds one flop input alone, each buffer driving only the
# next, is on every path into that input and on no other path, so the
# input's own worst hold slack over both modes bounds what the chain may
# give up. The timer is asked again after each chain.
proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trim_input_chain {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    set driver [trim_driver $net]
    if {$loads != 1 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

proc trim_pin_slack {pin} {
  set slacks {}
  foreach mode {func shift} {
    set_mode $mode
    lappend slacks [get_property $pin slack_min]
  }
  set_mode func
  return [tcl::mathfunc::min {*}$slacks]
}

if {[info exists ::env(ECO_HOLD_TRIM_CHAINS)] && $::env(ECO_HOLD_TRIM_CHAINS)} {
  set chain_removed 0
  set chain_inputs 0
  set flop_names {}
  foreach inst [$trim_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flop_names [$inst getName]
    }
  }
  foreach name $flop_names {
    set inst [$trim_block findInst $name]
    foreach terminal {D SI} {
      set iterm [$inst findITerm $terminal]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set buffers [trim_input_chain $iterm]
      if {[llength $buffers] == 0} {
        continue
      }
      set slack [trim_pin_slack [get_pins "[$inst getName]/$terminal"]]
      set taken {}
      foreach buffer $buffers {
        set delay [trim_buffer_delay $buffer]
        if {$slack - $delay - $trim_guard < $hold_margin} {
          break
        }
        set slack [expr {$slack - $delay}]
        lappend taken [$buffer getName]
      }
      if {[llength $taken] > 0} {
        remove_buffers {*}$taken
        incr chain_removed [llength $taken]
        incr chain_inputs
      }
    }
  }
  puts "hold trim: $chain_removed hold buffers taken off the chains of $chain_inputs flop inputs"
}
