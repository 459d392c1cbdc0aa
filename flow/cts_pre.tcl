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
clock_tree_synthesis -clk_nets $lvt_roots -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -repair_clock_nets {*}$tool_args
set ::env(CTS_ARGS) [list -clk_nets [[dict get $roots clk_core] getName] \
  -buf_list $::env(CTS_CORE_BUF_LIST) -sink_clustering_enable -repair_clock_nets {*}$tool_args]
