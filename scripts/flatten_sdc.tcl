#!/usr/bin/env tclsh

# The flow copies its SDC into its own folders, where the pieces that a mode file
# sources from constraints/ can't be found, so they are written in place.
proc expand {path} {
  set folder [file dirname [file normalize $path]]
  if {[catch {open $path} channel]} {
    puts stderr "flatten_sdc: cannot read $path"
    exit 1
  }
  set lines {}
  foreach line [split [read -nonewline $channel] \n] {
    if {[regexp {^\s*source\s+\$constraints/(\S+)\s*$} $line -> piece]} {
      lappend lines "# $piece" {*}[expand $folder/$piece]
    } else {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

lassign $argv source target
if {$source eq "" || $target eq ""} {
  puts stderr "usage: flatten_sdc.tcl MODE.sdc OUTPUT.sdc"
  exit 1
}
set lines [expand $source]
set channel [open $target w]
puts $channel "# Generated from $source by scripts/flatten_sdc.tcl."
puts $channel [join $lines \n]
close $channel
