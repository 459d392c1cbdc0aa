set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan swap: port scan_en drives no net"
}

set swapped 0
set kept 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  # SDFHx keeps the QN output of DFFHQNx, so the function is unchanged.
  # The reset synchronizers' flops have an asynchronous reset and no twin,
  # so they stay off the chains.
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }

    # The twin has more pins, so the database will not swap masters in
    # place: the flop is made anew under its own name and nets.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
  } elseif {[regexp {^DFFASRHQN} $master_name]} {
    incr kept
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}

if {[llength $refused] > 0} {
  error "scan swap: no scan twin for [llength $refused] registers, such as [lindex $refused 0]"
}
puts "scan swap: $swapped flops swapped, $kept asynchronous flops kept off the chains"
