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
