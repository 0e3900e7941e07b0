read_db $::env(INPUT)

# SHAPES FOR THE PICTURE
# One line a shape: kind, then the box in database units. Supply pins and wiring
# are left out.
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
