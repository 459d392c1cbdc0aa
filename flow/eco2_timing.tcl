# PRE-ROUTE TIMING OF THE SPARE MAP
# Release 1.2's placement with placement-estimated wires, once as it is and
# once with the spare map applied, so that each new path can be set beside
# the path it replaces.
set corner $::env(ECO2_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO2_DEF)
set block [ord::get_db_block]

# SPARE MAP
if {$::env(ECO2_APPLY)} {
  set channel [open $::env(ECO2_MAP)]
  foreach line [split [read $channel] \n] {
    set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} continue
    lassign $words action name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco2 timing: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco2 timing: no pin $name/$pin"
    }
    if {$action eq "disconnect"} {
      $iterm disconnect
    } elseif {$action eq "connect"} {
      set target [$block findNet $net]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $net]
      }
      $iterm disconnect
      $iterm connect $target
    } else {
      error "eco2 timing: cannot read '$line'"
    }
  }
  close $channel
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ECO2_SDC)
set_propagated_clock [all_clocks]

# PATHS
# Through each pin of the new cells in func. In shift, where a search through
# a pin does not end behind the clock selection, to each changed register.
set out [open $::env(ECO2_OUT) w]
proc worst_of {paths} {
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}
foreach {kind list} [list through $::env(ECO2_THROUGH) to $::env(ECO2_TO)] {
  foreach pin $list {
    foreach side {max min} {
      set pins [get_pins $pin]
      if {[llength $pins] == 0} {
        error "eco2 timing: no pin $pin"
      }
      set paths [find_timing_paths -$kind $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set worst [worst_of $paths]
      if {$worst eq ""} {
        puts $out "$kind $pin\t$side\t-\t-\t-"
      } else {
        puts $out [format "%s %s\t%s\t%.1f\t%s\t%s" $kind $pin $side [lindex $worst 0] {*}[lrange $worst 1 2]]
      }
    }
  }
}
close $out
