set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_MODE_SDC)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source [file join [file dirname [info script]] read_libraries.tcl]
read_libraries $::env([string toupper $corner]_LIB_FILES) [file join [file dirname $::env(HANDOFF_OUT)] libraries_[pid]]
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# FLOW CONSTRAINTS
set ::clock_tree_built 1
read_sdc $source_sdc

# REFERENCE PINS
# Sign-off reads the constraints with one corner loaded, and the register
# nearest the mean arrival differs from corner to corner, so each corner's
# file names the pin that this session, holding that corner alone, finds.
set channel [open $source_sdc]
set text [read $channel]
close $channel
set literal {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+([^\]\s]+)\]} $text] {
  set words [at_mean_arrival $clock]
  if {[llength $words] == 4} {
    set pin [get_full_name [lindex $words 3]]
    dict set literal $call "\{-clock $clock -reference_pin \{$pin\}\}"
    puts "handoff sdc: $clock $corner reference pin $pin"
  } else {
    dict set literal $call "\{-clock $clock\}"
    puts "handoff sdc: $clock $corner reaches no register, no reference pin"
  }
}

# HAND-OFF TEXT
# The sign-off command's SDC procedures are not part of the hand-off, so the
# line that sources them is dropped and every call is written out.
set lines [list "# Written by flow/handoff_sdc.tcl from [file tail $source_sdc] on the final layout at the $corner corner."]
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
    if {[file tail $sourced] ne "sdc.tcl"} {
      error "handoff sdc: $source_sdc sources $sourced, which the hand-off does not carry"
    }
    lappend lines "# Port delays count from the register clock pins named below, the nearest to the mean clock arrival at this corner."
    continue
  }
  lappend lines [string map $literal $line]
}
set result [join $lines \n]

# The hand-off layout has its tree built, and a session that reads the file
# sets no flag for it, so the clocks are propagated outright.
regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}} $result {\1} result
if {[regexp {at_mean_arrival|mean_clock_arrival|::clock_arrival|clock_tree_built} $result word]} {
  error "handoff sdc: $word is left in the hand-off constraints"
}

set channel [open $::env(HANDOFF_OUT) w]
puts $channel $result
close $channel
