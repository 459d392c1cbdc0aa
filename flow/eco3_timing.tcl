# PRE-ROUTE TIMING OF THE SPARE MAP
# Release 2.2's placement with placement-estimated wires, as it is and with
# the spare map applied, one corner and one mode a session.
set corner $::env(ECO3_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO3_DEF)
set block [ord::get_db_block]

# SPARE MAP
if {$::env(ECO3_APPLY)} {
  set channel [open $::env(ECO3_MAP)]
  foreach line [split [read $channel] \n] {
    set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} continue
    lassign $words action name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco3 timing: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco3 timing: no pin $name/$pin"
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
      error "eco3 timing: cannot read '$line'"
    }
  }
  close $channel
}

# Every net is estimated from the placement first. With ECO3_SPEF, release
# 2.2's extracted parasitics then replace the estimate on every net that the
# extraction holds, so that only the new nets keep an estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {[info exists ::env(ECO3_SPEF)] && $::env(ECO3_SPEF) ne ""} {
  read_spef $::env(ECO3_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO3_SDC)
set_propagated_clock [all_clocks]

# PATHS
# Through each listed pin and to each listed endpoint, the worst path of
# each kind; a pin that does not exist in this netlist is reported as such.
set out [open $::env(ECO3_OUT) w]
foreach {kind list} [list through $::env(ECO3_THROUGH) to $::env(ECO3_TO)] {
  foreach pattern $list {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $pattern]
    }
    if {[llength $pins] == 0} {
      puts $out "$kind $pattern\t-\tabsent\t-\t-"
      continue
    }
    foreach side {max min} {
      set paths [find_timing_paths -$kind $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts $out "$kind $pattern\t$side\tunconstrained\t-\t-"
        continue
      }
      set path [lindex $paths 0]
      puts $out [format "%s %s\t%s\t%.1f\t%s\t%s" $kind $pattern $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out
