set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# INTERFACES
# edge, pin layer, clock, then the port patterns in order. The panel pins
# are on M6, which passes over a bank that stands against the east edge.
set interfaces {
  west  M4 clk_core {bl_valid bl_ready bl_sof bl_eol bl_pixel* rst_core_n}
  east  M6 clk_pix  {pn_valid pn_ready pn_sof pn_eol pn_pixel* rst_pix_n}
  north M5 clk_fab  {axi_aw* axi_w* axi_b* rst_fab_n}
  south M5 clk_cfg  {cfg_req cfg_ack cfg_write cfg_addr* cfg_wdata* cfg_rdata* cfg_irq rst_cfg_n
                     scan_mode scan_en scan_in* scan_out*}
}

# Widest pin pitch in microns, and the share of an edge that an interface may take
set pitch_limit 1.0
set span_limit 0.8

set placed {}
foreach {edge layer clock patterns} $interfaces {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [get_ports $pattern] {
      set name [get_name $port]
      if {[lsearch -exact $placed $name] < 0 && [lsearch -exact $names $name] < 0} {
        lappend matches $name
      }
    }
    if {[llength $matches] == 0} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  # The clock pin goes in the middle, so that its mux and the root of its
  # tree stand at the centre of the interface.
  set middle [expr {[llength $names] / 2}]
  set names [linsert $names $middle $clock]

  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set track [expr {[$tech_layer getPitch] / double($dbu)}]
  if {$edge eq "west" || $edge eq "east"} {
    set length [expr {$die_y1 - $die_y0}]
    set centre [expr {($die_y0 + $die_y1) / 2.0}]
  } else {
    set length [expr {$die_x1 - $die_x0}]
    set centre [expr {($die_x0 + $die_x1) / 2.0}]
  }
  set count [llength $names]
  set steps [expr {int(min($pitch_limit, $span_limit * $length / $count) / $track)}]
  if {$steps < 2} {
    error "pins: $count pins do not fit on the $edge edge"
  }
  set pitch [expr {$steps * $track}]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]

  # West and east run top to bottom, north and south left to right.
  set index 0
  foreach name $names {
    if {$edge eq "west" || $edge eq "east"} {
      set y [expr {$die_y1 - ($first - $die_y0) - $index * $pitch}]
      set x [expr {$edge eq "west" ? $die_x0 : $die_x1}]
    } else {
      set x [expr {$first + $index * $pitch}]
      set y [expr {$edge eq "south" ? $die_y0 : $die_y1}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend placed $name
    incr index
  }
  puts "pins: $count on the $edge edge, $layer, pitch $pitch um"
}

# SCAN CLOCK
# In scan shift scan_clk feeds every tree through its clock mux, and the
# clk_core tree is the deepest. The pin therefore stands at the west end of
# the south edge, the point of that edge nearest the clk_core mux on the west
# edge. The other trees are delayed to clk_core's arrival in any case.
set scan_clock_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set scan_clock_x [expr {(([[$block getCoreArea] xMin] / $scan_clock_pitch) + 10) * $scan_clock_pitch / double($dbu)}]
place_pin -pin_name scan_clk -layer M5 -location [list $scan_clock_x $die_y0] -force_to_die_boundary
lappend placed scan_clk
puts "pins: scan_clk on the south edge at $scan_clock_x um"

set unplaced {}
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_name $port]] < 0} {
    lappend unplaced [get_name $port]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: no edge for [join $unplaced { }]"
}
