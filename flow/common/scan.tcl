# Swaps every plain flop for the kit's scan flop of the same edge and drive,
# keeping its name and connections, with SE on the scan enable port. Flops whose
# names match the synchronizer pattern keep their plain master. Until the chains
# are stitched, SI takes the flop's own QN, so that no SI pin is left open as an
# unconstrained endpoint.
proc replace_scan_flops {synchronizers scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable] getNet]
  set replaced 0
  set kept 0
  set faults {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
      continue
    }
    set name [$inst getName]
    set synchronizer 0
    foreach pattern $synchronizers {
      if {[string match $pattern $name]} {
        set synchronizer 1
      }
    }
    if {$synchronizer} {
      incr kept
      continue
    }
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} {
      lappend faults "$name ($master) has no scan twin"
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
    incr replaced
  }
  foreach fault $faults {
    puts "scan: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] flops can't be made scan flops"
  }
  puts "scan: $replaced flops replaced, $kept synchronizer flops kept"
  return $replaced
}
