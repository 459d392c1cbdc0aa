# CLOCK SLEW
# The tree builder can hang several large clock gates and the next level's
# buffers on one leaf net: on the first layout of release 2.5 a BUFx12f drove
# seven ICGx8DC of the token queue and three leaf buffers (54 fF), and their
# clock pins read 65.7 ps at SS against 60. Each tree buffer whose net has a
# load pin slower than ECO_CLOCK_SLEW_PS on the routed parasitics takes the
# next larger drive of its kind; the placer then makes room for it.
set slew_limit $::env(ECO_CLOCK_SLEW_PS)
set next_drive {BUFx12f BUFx16f BUFx16f BUFx24}
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$driver eq "NULL" || $worst <= $slew_limit} {
    continue
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_.*)$} $master_name -> drive suffix] || ![dict exists $next_drive $drive]} {
    puts [format "clock slew: %s reads %.1f ps, driven by %s, left as it is" [$net getName] $worst $master_name]
    continue
  }
  set larger [dict get $next_drive $drive]$suffix
  replace_cell $inst $larger
  incr resized
  puts [format "clock slew: %s read %.1f ps, %s from %s to %s" [$net getName] $worst [$inst getName] \
    $master_name $larger]
}
puts "clock slew: $resized tree buffers resized"
