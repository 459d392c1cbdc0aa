# Clock nets are routed on M5 and above, whose resistance is a third of the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# Each tree starts at the output of its clock_mux.
set block [ord::get_db_block]
set roots [dict create]
foreach inst [$block getInsts] {
  if {[string match *clock_mux.u_mux [$inst getName]]} {
    set clock NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
          if {[string match clk_* [$bterm getName]]} {
            set clock [$bterm getName]
          }
        }
      }
    }
    dict set roots $clock [[$inst findITerm Y] getNet]
  }
}
foreach clock {clk_core clk_fab clk_pix clk_cfg} {
  if {![dict exists $roots $clock]} {
    error "clock tree: no clock_mux for $clock"
  }
}

# REGISTER CLOCK GATES
# The tree builder gives a net behind a clock gate a tree only when the net is
# listed, so each gate that drives flops adds its output net to its clock's
# list. The gates in front of the macros drive one pin each and stay unlisted.
proc clock_of_gate {gate roots} {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    dict for {clock root} $roots {
      if {$net eq $root} {
        return $clock
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock tree: clock gate [$gate getName] is reached from no clock_mux"
}

set gated_nets [dict create clk_core {} clk_fab {} clk_pix {} clk_cfg {}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set flops 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    dict lappend gated_nets [clock_of_gate $inst $roots] [$gated getName]
  }
}
dict for {clock nets} $gated_nets {
  puts "clock tree: $clock has [llength $nets] register clock gates"
}

# The clk_fab, clk_pix and clk_cfg trees use LVT buffers. The flow's own
# step then builds the clk_core tree in SLVT buffers, which keeps its
# insertion delay within the blender's output budget.
set lvt_roots {}
foreach clock {clk_fab clk_pix clk_cfg} {
  lappend lvt_roots [[dict get $roots $clock] getName]
}
# Options that only the flow's tool knows come from CTS_TOOL_ARGS.
set tool_args {}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  set tool_args $::env(CTS_TOOL_ARGS)
}
# GATED TREES
# Each register clock gate is sized up to drive its own tree, in its
# domain's tree cells, and the trees behind the gates are built before the
# root trees. A root tree is then balanced against the time behind each gate,
# which it takes as the gate's insertion delay. Built in the same call, the
# gated flops came out 95 ps after the others.
dict for {clock nets} $gated_nets {
  if {[llength $nets] == 0} {
    continue
  }
  set flavor [expr {$clock eq "clk_core" ? "SL" : "L"}]
  set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_$flavor]
  if {$gate_master eq "NULL"} {
    error "clock tree: no ICGx5_ASAP7_75t_$flavor in the libraries"
  }
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] swapMaster $gate_master
      }
    }
  }
  set buffers [expr {$clock eq "clk_core" ? $::env(CTS_CORE_BUF_LIST) : $::env(CTS_BUF_LIST)}]
  clock_tree_synthesis -clk_nets $nets -buf_list $buffers -sink_clustering_enable -repair_clock_nets {*}$tool_args
}

clock_tree_synthesis -clk_nets $lvt_roots -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -repair_clock_nets {*}$tool_args
set ::env(CTS_ARGS) [list -clk_nets [[dict get $roots clk_core] getName] \
  -buf_list $::env(CTS_CORE_BUF_LIST) -sink_clustering_enable -repair_clock_nets {*}$tool_args]
