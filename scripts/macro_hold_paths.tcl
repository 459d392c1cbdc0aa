# Report: the worst hold path into each data, address and enable bit of each
# macro at the corner of the libraries read (MACRO_HOLD_LIBS), with the
# launching register's early clock arrival, the macro's late clock arrival,
# the hold slack, the hold buffers (hold<N>) on the path, and the distance
# from the launching register to the macro pin. Written for the record of
# the macro inputs' hold buffers; a report, not a check.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach library $::env($::env(MACRO_HOLD_LIBS)) { read_liberty $library }
read_def $::env(MACRO_HOLD_DEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_HOLD_SDC)
read_spef $::env(MACRO_HOLD_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reported 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach bus {wdata_in wd_in waddr_in raddr_in addr_in wen_in ren_in we_in ce_in} {
    set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/${bus}*"]
    if {![llength $pins]} continue
    set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1000 -endpoint_path_count 1]
    set n 0; set sum_l 0.0; set sum_c 0.0; set sum_s 0.0; set sum_d 0.0; set nbuf 0; set worst 1e9
    set starts {}
    foreach path $paths {
      if {[get_property $path endpoint_clock] eq ""} {
        error "macro hold: a path into $name/$bus has no capture clock"
      }
      set slack [get_property $path slack]
      # The pins are looked up again by name: OpenROAD crashed reading the
      # arrival of the clock pin object that the path end returns (and then
      # on other path end properties, so the report runs in the layout tool).
      set sp [get_pins [get_full_name [get_property $path startpoint]]]
      set l [get_property $sp arrival_min_rise]
      set c [get_property [get_pins [get_full_name [get_property $path endpoint_clock_pin]]] arrival_max_rise]
      set launch [sta::sta_to_db_inst [$sp instance]]
      set end [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$launch eq "NULL" || $end eq "NULL"} {
        error "macro hold: no database object for a path into $name/$bus"
      }
      set box [$end getBBox]
      lassign [$launch getLocation] sx sy
      set d [expr {(abs($sx - ([$box xMin] + [$box xMax]) / 2) + abs($sy - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
      incr n
      set sum_l [expr {$sum_l + $l}]
      set sum_c [expr {$sum_c + $c}]
      set sum_s [expr {$sum_s + $slack}]
      set sum_d [expr {$sum_d + $d}]
      if {$slack < $worst} { set worst $slack }
      foreach point [get_property $path points] {
        if {[regexp {^hold[0-9]+/} [get_full_name [get_property $point pin]]]} { incr nbuf }
      }
      regsub {\[[0-9]+\].*$|\$.*$} [$launch getName] {} stem
      lappend starts $stem
    }
    if {$n == 0} continue
    incr reported
    # Each hold buffer on a path shows its input and output pin.
    puts [format "macro hold: %-44s %-8s bits %3d launch %6.1f capture %6.1f skew %5.1f slack %5.1f worst %5.1f hold buffers %4d distance %6.1f from %s" \
      $name $bus $n [expr {$sum_l / $n}] [expr {$sum_c / $n}] [expr {($sum_l - $sum_c) / $n}] \
      [expr {$sum_s / $n}] $worst [expr {$nbuf / 2}] [expr {$sum_d / $n}] [join [lsort -unique $starts] ,]]
  }
}
if {$reported == 0} {
  error "macro hold: no macro input was timed"
}
