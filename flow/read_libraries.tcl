# The kit's clock gates pass their clock only "when (ENA) + (!ENA * SE)", and
# with scan_en held at 1 in scan shift the timer then passes no edge through
# them, which leaves every gated flop untimed. Sign-off drops that condition
# in its copy of the libraries, so timing sessions that must agree with it
# read such a copy of each sequential library, written into scratch.
proc read_libraries {libraries scratch} {
  file mkdir $scratch
  foreach library $libraries {
    if {[string match *_SEQ_* [file tail $library]] && ![string match *.gz $library]} {
      set channel [open $library]
      set text [read $channel]
      close $channel
      if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] > 0} {
        set library [file join $scratch [file tail $library]]
        set channel [open $library w]
        puts -nonewline $channel $text
        close $channel
      }
    }
    read_liberty $library
  }
  file delete -force $scratch
}

# The same copies for a session that reads the libraries by corner: each
# sequential library whose clock gates carry the condition is written into
# scratch without it, and the list comes back with the copies in place of
# the kit's files. The caller reads them and deletes scratch at its end.
proc copy_libraries {libraries scratch} {
  file mkdir $scratch
  set result {}
  foreach library $libraries {
    if {[string match *_SEQ_* [file tail $library]] && ![string match *.gz $library]} {
      set channel [open $library]
      set text [read $channel]
      close $channel
      if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] > 0} {
        set library [file join $scratch [file tail $library]]
        set channel [open $library w]
        puts -nonewline $channel $text
        close $channel
      }
    }
    lappend result $library
  }
  return $result
}
