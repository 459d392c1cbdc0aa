#!/usr/bin/env tclsh

# Scan outputs are taken off a copy of the netlist for the equivalence check: each named
# output leaves the port list and stays as a wire, so its drivers are kept but not compared.
proc fail {text} {
  puts stderr "remove_netlist_ports: $text"
  exit 1
}

set ports [lassign $argv netlist target]
if {$netlist eq "" || $target eq "" || ![llength $ports]} {
  fail "usage: remove_netlist_ports.tcl NETLIST OUTPUT PORT..."
}
if {[catch {open $netlist} channel]} {
  fail "cannot read $netlist"
}
set text [read $channel]
close $channel

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
  fail "no module header in $netlist"
}
lassign $header first last
set names [regsub -all {\s+} [string range $text $first $last] ""]
set kept {}
foreach name [split $names ,] {
  if {$name ni $ports} {
    lappend kept $name
  }
}
foreach port $ports {
  if {$port ni [split $names ,]} {
    fail "$port is no port of $netlist"
  }
  if {![regsub "(?m)^(\\s*)output(\\s+(?:\\\[\[^\]\]+\\\]\\s*)?$port\\s*;)" $text {\1wire\2} text]} {
    fail "no output declaration of $port in $netlist"
  }
}
set text [string replace $text $first $last [join $kept ", "]]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
