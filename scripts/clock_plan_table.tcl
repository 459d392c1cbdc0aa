if {$argc < 4} {
  puts "usage: tclsh clock_plan_table.tcl TABLE.rst CELL_MIX.txt LAYOUT.def RESULT.txt..."
  exit 2
}
set argv [lassign $argv table_path cell_mix_path layout_path]
set runs {}
set faults {}

# An input that is missing or cannot be read ends the run before the table is written.
proc stop {message} {
  puts "clock plan: FAIL $message"
  exit 1
}

proc number {value context} {
  if {![string is double -strict $value]} {
    stop "'$value' is not a number in $context"
  }
  return $value
}

# RESULTS OF EACH RUN
foreach path $argv {
  if {![file exists $path]} {
    stop "no result in $path, see [file rootname $path].log"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set run [dict create domains {} groups {} plans {} slews {} hold {} faults {} verdict ""]
  foreach line $lines {
    set words [split $line]
    switch -- [lindex $words 0] {
      run {
        dict set run mode [lindex $words 1]
        dict set run corner [lindex $words 2]
      }
      domain {
        set fields [lrange $words 2 end]
        if {[llength $fields] != 12} {
          stop "cannot read '$line' in $path"
        }
        foreach {key value} $fields {
          number $value $path
        }
        dict set run domains [lindex $words 1] [dict create {*}$fields]
      }
      group {
        set fields [lrange $words 2 end]
        if {[llength $fields] != 14} {
          stop "cannot read '$line' in $path"
        }
        foreach key {pins latency planned achieved judged within} {
          number [dict get $fields $key] $path
        }
        dict set run groups [lindex $words 1] [dict create {*}$fields]
      }
      plan {
        dict set run plans [lindex $words 1] [number [lindex $words 3] $path]
      }
      slew {
        if {[lindex $words 1] ne "skipped"} {
          dict set run slews [lindex $words 1] [dict create {*}[lrange $words 2 end]]
        }
      }
      hold {
        set fields [lrange $words 2 end]
        if {[llength $fields] != 6} {
          stop "cannot read '$line' in $path"
        }
        foreach key {buffers area shared} {
          number [dict get $fields $key] $path
        }
        dict set run hold [lindex $words 1] [dict create {*}$fields]
      }
      fault {
        dict lappend run faults [join [lrange $words 1 end]]
      }
      verdict {
        dict set run verdict [lindex $words 1]
      }
      default {
        stop "cannot read '$line' in $path"
      }
    }
  }
  if {![dict exists $run mode] || [dict get $run verdict] eq "" || [dict size [dict get $run domains]] == 0} {
    stop "$path is incomplete"
  }
  foreach message [dict get $run faults] {
    lappend faults "[dict get $run mode] [dict get $run corner]: $message"
  }
  lappend runs $run
}

# HOLD BUFFERS
if {![file exists $cell_mix_path]} {
  stop "no cell mix result in $cell_mix_path"
}
set file [open $cell_mix_path]
set cell_mix [dict create]
foreach line [split [string trim [read $file]] \n] {
  if {[llength [split $line]] != 2} {
    stop "cannot read '$line' in $cell_mix_path"
  }
  dict set cell_mix {*}[split $line]
}
close $file
foreach key {hold_buffers hold_buffer_area_um2 hold_buffer_pct standard_cell_area_um2} {
  if {![dict exists $cell_mix $key]} {
    stop "$cell_mix_path gives no $key"
  }
  number [dict get $cell_mix $key] $cell_mix_path
}

# HOLD BUFFERS BY CAUSE
# Every run traces the same layout, so the runs must agree, and together the
# causes must hold every buffer that the cell mix counts.
set hold_by_cause [dict get [lindex $runs 0] hold]
if {[dict size $hold_by_cause] == 0} {
  stop "[lindex $argv 0] gives no hold buffers by cause"
}
foreach run $runs path $argv {
  if {[dict get $run hold] ne $hold_by_cause} {
    stop "$path gives other hold buffers by cause than [lindex $argv 0]"
  }
}
set hold_count 0
set hold_area 0.0
dict for {cause tally} $hold_by_cause {
  incr hold_count [dict get $tally buffers]
  set hold_area [expr {$hold_area + [dict get $tally area]}]
}
if {[dict exists $hold_by_cause untraced]} {
  set untraced [dict get $hold_by_cause untraced buffers]
  set message "$untraced [expr {$untraced == 1 ? "hold buffer is" : "hold buffers are"}] on no traced path"
  puts "clock plan: FAIL $message"
  lappend faults $message
}
if {$hold_count != [dict get $cell_mix hold_buffers]
    || abs($hold_area - [dict get $cell_mix hold_buffer_area_um2]) > 0.01} {
  set message [format "hold buffers by cause add up to %d (%.2f um2), the cell mix counts %d (%.2f um2)" \
    $hold_count $hold_area [dict get $cell_mix hold_buffers] [dict get $cell_mix hold_buffer_area_um2]]
  puts "clock plan: FAIL $message"
  lappend faults $message
}

# TABLE
proc row {cells} {
  set text "   * - [lindex $cells 0]\n"
  foreach cell [lrange $cells 1 end] {
    append text "     - $cell\n"
  }
  return $text
}

proc list_table {title header rows} {
  set text ".. list-table:: $title\n   :header-rows: 1\n\n[row $header]"
  foreach cells $rows {
    append text [row $cells]
  }
  return "$text\n"
}

if {![file exists $layout_path]} {
  stop "no layout $layout_path"
}
set layout_time [clock format [file mtime $layout_path] -format "%Y-%m-%d %H:%M"]
set layout_name [file join [file tail [file dirname $layout_path]] [file tail $layout_path]]
set text ".. Generated by scripts/clock_plan_table.tcl from $layout_name of $layout_time.\n"
append text "   Do not edit. The clock plan target writes this file anew.\n\n"
append text "The delays are read at the register and macro clock pins of the routed\n"
append text "layout, with its extracted parasitics and without the OCV derates. In scan\n"
append text "shift every tree is clocked from ``scan_clk`` through its clock mux, and\n"
append text "counts from the ``scan_clk`` pin. Chains stay within one tree, so skew in\n"
append text "scan shift is taken within each tree.\n\n"

set rows {}
foreach clock {clk_core clk_fab clk_pix clk_cfg} {
  foreach run $runs {
    if {![dict exists $run domains $clock]} {
      continue
    }
    set domain [dict get $run domains $clock]
    lappend rows [list "``$clock``" [dict get $run mode] [dict get $run corner] \
      [format "%.0f / %.0f / %.0f" [dict get $domain min] [dict get $domain mean] [dict get $domain max]] \
      [format "%.0f" [dict get $domain skew]] [dict get $domain sinks]]
  }
}
append text [list_table "Insertion and skew" \
  {clock mode corner "insertion min / mean / max (ps)" "skew outside groups (ps)" "clock pins"} $rows]

set fast_judged 0
foreach run $runs {
  if {[dict get $run corner] eq "fast" && [dict exists $run groups]} {
    dict for {label group} [dict get $run groups] {
      if {[dict get $group judged]} {
        set fast_judged 1
      }
    }
  }
}
append text "Offsets count from the mean over the other flops of the domain. They are\n"
if {$fast_judged} {
  append text "planned at the slow corner and held there to 20 ps. At the fast corner\n"
  append text "every tree delay shrinks, and each group is judged against the offset\n"
  append text "and tolerance that the plan gives for that corner.\n\n"
} else {
  append text "judged at the slow corner, where they are planned, and the fast corner is\n"
  append text "shown for hold.\n\n"
}
set rows {}
set unscheduled {}
dict for {label first_plan} [dict get [lindex $runs 0] plans] {
  if {$first_plan == 0} {
    lappend unscheduled "``$label``"
    continue
  }
  foreach run $runs {
    set planned [dict get $run plans $label]
    if {![dict exists $run groups $label]} {
      lappend rows [list "``$label``" [format "%.0f" $planned] [dict get $run mode] [dict get $run corner] \
        "not measured" "" "" "no"]
      continue
    }
    set group [dict get $run groups $label]
    set difference [expr {[dict get $group achieved] - $planned}]
    if {[dict get $group judged]} {
      set verdict [expr {[dict get $group within] ? "yes" : "no"}]
    } else {
      set verdict "not judged"
    }
    lappend rows [list "``$label``" [format "%.0f" $planned] [dict get $run mode] [dict get $run corner] \
      [format "%.1f" [dict get $group latency]] [format "%.1f" [dict get $group achieved]] \
      [format "%+.1f" $difference] $verdict]
  }
}
append text [list_table "Scheduled offsets" \
  [list group "planned (ps early)" mode corner "group insertion (ps)" "achieved (ps early)" "difference (ps)" \
    [expr {$fast_judged ? "within tolerance" : "within 20 ps"}]] $rows]
if {[llength $unscheduled] > 0} {
  append text "Planned at 0 ps and left on the main tree: [join $unscheduled {, }].\n\n"
}

set rows {}
foreach run $runs {
  dict for {clock slew} [dict get $run slews] {
    lappend rows [list "``$clock``" [dict get $run mode] [dict get $run corner] \
      [format "%.1f" [dict get $slew worst]] [format "%.1f" [dict get $slew limit]] [dict get $slew over]]
  }
}
if {[llength $rows] == 0} {
  append text "The constraints set no clock slew limit (``set_max_transition -clock_path``),\n"
  append text "so the slew at the clock tree pins is not judged here.\n\n"
} else {
  append text [list_table "Clock slew" \
    {clock mode corner "worst slew (ps)" "limit (ps)" "pins over"} $rows]
}

append text [list_table "Hold buffers" \
  {"hold buffers" "area (um2)" "standard-cell area (um2)" "share (at most 10%)"} \
  [list [list [dict get $cell_mix hold_buffers] [format "%.1f" [dict get $cell_mix hold_buffer_area_um2]] \
    [format "%.1f" [dict get $cell_mix standard_cell_area_um2]] \
    [format "%.2f%%" [dict get $cell_mix hold_buffer_pct]]]]]

append text "Each hold buffer is traced forward through the logic to the endpoints that\n"
append text "it feeds and back to the start points of those paths. A path into or out\n"
append text "of a scheduled group's sinks belongs to that group, and the ``bl_*`` port\n"
append text "paths belong to ``blender_ports``. Scan paths end at an SI or SE pin or a\n"
append text "scan port, or start at a scan port. A path between flops or macros of\n"
append text "different functional trees is timed for hold only in scan shift, where\n"
append text "every tree hangs from ``scan_clk``. A buffer on paths of several causes is\n"
append text "counted once, under the first of them in the order of the table, and the\n"
append text "last column gives how many of a row's buffers also lie on paths of a\n"
append text "later cause.\n\n"
set cause_names {
  scan "scan paths"
  between_trees "functional paths between trees (scan shift)"
  other "other paths (same tree, ports, resets)"
  untraced "on no traced path"
}
set rows {}
dict for {cause tally} $hold_by_cause {
  if {[dict exists $cause_names $cause]} {
    set name [dict get $cause_names $cause]
  } else {
    set name [format "``%s`` (%.0f ps early)" $cause [dict get [lindex $runs 0] plans $cause]]
  }
  lappend rows [list $name [dict get $tally buffers] [format "%.1f" [dict get $tally area]] \
    [dict get $tally shared]]
}
lappend rows [list total $hold_count [format "%.1f" $hold_area] ""]
append text [list_table "Hold buffers by cause" \
  {cause buffers "area (um2)" "also on later causes"} $rows]

if {[llength $faults] > 0} {
  append text "Misses of this layout:\n\n"
  foreach message $faults {
    append text "- $message\n"
  }
  append text "\n"
}

set file [open $table_path w]
puts -nonewline $file [string trimright $text]\n
close $file
puts "clock plan: wrote $table_path"

if {[llength $faults] > 0} {
  puts "clock plan: FAIL, [llength $faults] faults"
  exit 1
}
puts "clock plan: PASS"
