# DATABASE
if {![info exists ::env(INPUT)] || ![file isfile $::env(INPUT)]} {
  puts "strap ends: FAIL, no database at '[expr {[info exists ::env(INPUT)] ? $::env(INPUT) : {}}]'"
  exit 1
}
if {[file extension $::env(INPUT)] eq ".def"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(INPUT)
} else {
  read_db $::env(INPUT)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# END ENCLOSURE RULES
# Cut layer, metal layer, enclosure in nm, kind and rule name, as the ASAP7
# KLayout deck codes them. An opposite rule holds when the metal covers the cut
# by the value on two opposite sides, so a cut as wide as its strap needs the
# value at both ends along the strap. A one-side rule needs it on any side.
# The deck's coding flags only cuts as wide as their metal, so the check, which
# holds every cut to the rule as written, can find more than the deck.
# V1.M1.EN.1 gives 5 nm on two opposite sides or a 5 nm end cap, which a strap
# meets wherever it meets the one-side 5 nm rule.
set rules {
  V1 M1  2 opposite V1.M1.EN.1
  V1 M1  5 one      V1.M1.EN.1
  V1 M2  5 one      V1.M2.EN.2
  V2 M2  5 opposite V2.M2.EN.1
  V2 M3  5 one      V2.M3.EN.2
  V3 M3  5 opposite V3.M3.EN.1
  V3 M4 11 opposite V3.M4.EN.2
  V4 M4 11 opposite V4.M4.EN.1
  V5 M5 11 opposite V5.M5.EN.1
  V6 M6 11 opposite V6.M6.EN.1
  V7 M7 11 opposite V7.M7.EN.1
  V8 M8 20 opposite V8.M8.EN.1
  V8 M9 20 opposite V8.M9.EN.2
  V9 M9 20 opposite V9.M9.EN.1
}

proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

# Every shape goes into the bins that it overlaps, keyed by net and layer.
set bin [expr {10 * $units}]
proc add_shape {index key x1 y1 x2 y2} {
  global bin
  upvar #0 $index shapes
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      lappend shapes($key/$bx/$by) [list $x1 $y1 $x2 $y2]
    }
  }
}

proc shapes_at {index key x y} {
  global bin
  upvar #0 $index shapes
  set name $key/[expr {$x / $bin}]/[expr {$y / $bin}]
  if {[info exists shapes($name)]} {
    return $shapes($name)
  }
  return {}
}

# Metal of one net and layer beyond one side of a cut, through every abutting
# shape that spans the whole cut, up to limit.
proc enclosure {key x1 y1 x2 y2 side limit} {
  switch $side {
    west  { set edge $x1 }
    east  { set edge $x2 }
    south { set edge $y1 }
    north { set edge $y2 }
  }
  set reach $edge
  while {abs($reach - $edge) < $limit} {
    if {$side in {west east}} {
      set candidates [shapes_at metal $key $reach [expr {($y1 + $y2) / 2}]]
    } else {
      set candidates [shapes_at metal $key [expr {($x1 + $x2) / 2}] $reach]
    }
    set next $reach
    foreach shape $candidates {
      lassign $shape mx1 my1 mx2 my2
      switch $side {
        west  { if {$my1 <= $y1 && $my2 >= $y2 && $mx2 >= $reach && $mx1 < $next} { set next $mx1 } }
        east  { if {$my1 <= $y1 && $my2 >= $y2 && $mx1 <= $reach && $mx2 > $next} { set next $mx2 } }
        south { if {$mx1 <= $x1 && $mx2 >= $x2 && $my2 >= $reach && $my1 < $next} { set next $my1 } }
        north { if {$mx1 <= $x1 && $mx2 >= $x2 && $my1 <= $reach && $my2 > $next} { set next $my2 } }
      }
    }
    if {$next == $reach} {
      break
    }
    set reach $next
  }
  return [expr {min(abs($reach - $edge), $limit)}]
}

# SUPPLY SHAPES
# Straps are the special wires other than pdngen's fill. Via metal joins the
# strap metal, as it does in the layout.
set via_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set net_name [$net getName]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        add_shape metal $net_name/$layer {*}$box
        if {[$shape getWireShapeType] ne "DRCFILL"} {
          lappend straps($layer) [list $net_name {*}$box]
          add_shape strap_index $net_name/$layer {*}$box
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
        set via_name block/[$via getName]
      } else {
        set via_name tech/[$via getName]
      }
      if {![info exists via_cuts($via_name)]} {
        set via_cuts($via_name) {}
        set via_metal($via_name) {}
        set via_layer($via_name) {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[$layer getType] eq "CUT"} {
            set via_layer($via_name) [$layer getName]
            lappend via_cuts($via_name) $corners
          } else {
            lappend via_metal($via_name) [list [$layer getName] {*}$corners]
          }
        }
      }
      lassign [$shape getViaXY] x y
      foreach metal_box $via_metal($via_name) {
        lassign $metal_box layer x1 y1 x2 y2
        add_shape metal $net_name/$layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
      }
      lappend vias [list $net_name $via_name $x $y]
      incr via_count
    }
  }
}
if {![info exists straps]} {
  puts "strap ends: FAIL, no VDD or VSS straps in $::env(INPUT)"
  exit 1
}

# CUTS NEAR STRAP ENDS
foreach {cut_layer metal_layer value kind rule} $rules {
  lappend layer_rules($cut_layer) [list $metal_layer [expr {round($value * $units / 1000.0)}] $kind $rule]
}
set violations 0
foreach via $vias {
  lassign $via net via_name x y
  set cut_layer $via_layer($via_name)
  if {![info exists layer_rules($cut_layer)] || [llength $via_cuts($via_name)] == 0} {
    continue
  }
  set cuts {}
  foreach cut $via_cuts($via_name) {
    lassign $cut x1 y1 x2 y2
    lappend cuts [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  set cx1 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
  set cy1 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
  set cx2 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
  set cy2 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]

  foreach layer_rule $layer_rules($cut_layer) {
    lassign $layer_rule metal_layer limit kind rule
    set key $net/$metal_layer

    # Carrying strap
    set strap {}
    foreach candidate [shapes_at strap_index $key [expr {($cx1 + $cx2) / 2}] [expr {($cy1 + $cy2) / 2}]] {
      lassign $candidate sx1 sy1 sx2 sy2
      if {$sx1 <= $cx1 && $sy1 <= $cy1 && $sx2 >= $cx2 && $sy2 >= $cy2} {
        set strap $candidate
        break
      }
    }
    if {$strap eq {}} {
      incr uncarried($metal_layer)
      continue
    }
    lassign $strap sx1 sy1 sx2 sy2
    set horizontal [expr {$sx2 - $sx1 >= $sy2 - $sy1}]
    if {$horizontal} {
      set ends {west east}
      set sides {south north}
      set gaps [list [expr {$cx1 - $sx1}] [expr {$sx2 - $cx2}] [expr {$cy1 - $sy1}] [expr {$sy2 - $cy2}]]
    } else {
      set ends {south north}
      set sides {west east}
      set gaps [list [expr {$cy1 - $sy1}] [expr {$sy2 - $cy2}] [expr {$cx1 - $sx1}] [expr {$sx2 - $cx2}]]
    }
    lassign $gaps start_gap end_gap side_gap other_side_gap
    if {$start_gap >= $limit && $end_gap >= $limit} {
      continue
    }
    incr near_end($metal_layer)
    if {$kind eq "opposite" && $side_gap >= $limit && $other_side_gap >= $limit} {
      continue
    }
    if {$kind eq "one" && max($start_gap, $end_gap, $side_gap, $other_side_gap) >= $limit} {
      continue
    }

    # Each cut against the merged metal
    set failing 0
    set worst {}
    foreach cut $cuts {
      lassign $cut x1 y1 x2 y2
      if {$horizontal} {
        set clear [expr {min($x1 - $sx1, $sx2 - $x2) >= $limit}]
      } else {
        set clear [expr {min($y1 - $sy1, $sy2 - $y2) >= $limit}]
      }
      if {$clear} {
        continue
      }
      set covers {}
      foreach side [concat $ends $sides] {
        lappend covers [enclosure $key $x1 $y1 $x2 $y2 $side $limit]
      }
      lassign $covers start end side other_side
      if {$kind eq "opposite"} {
        set holds [expr {($start >= $limit && $end >= $limit) || ($side >= $limit && $other_side >= $limit)}]
      } else {
        set holds [expr {max($start, $end, $side, $other_side) >= $limit}]
      }
      if {$holds} {
        continue
      }
      incr failing
      set short [expr {min($start, $end)}]
      if {$worst eq {} || $short < [lindex $worst 0]} {
        set end_name [lindex $ends [expr {$start <= $end ? 0 : 1}]]
        set worst [list $short $end_name $cut]
      }
    }
    if {$failing == 0} {
      continue
    }
    lassign $worst short end_name cut
    switch $end_name {
      west  { set end_at "x [microns $sx1]" }
      east  { set end_at "x [microns $sx2]" }
      south { set end_at "y [microns $sy1]" }
      north { set end_at "y [microns $sy2]" }
    }
    puts [format "%s %s %s strap (%s %s) (%s %s) %s end at %s: cut (%s %s) (%s %s) enclosed by %s um, %s um needed, %d of %d cuts" \
      $rule $metal_layer $net [microns $sx1] [microns $sy1] [microns $sx2] [microns $sy2] $end_name $end_at \
      {*}[lmap value $cut {microns $value}] [microns $short] [microns $limit] $failing [llength $cuts]]
    incr failed($metal_layer)
    incr violations
  }
}

# SUMMARY
puts [format "%-6s %7s %7s %15s %11s %10s" layer straps ends "vias near end" "not carried" violations]
foreach layer [lsort -dictionary -unique [concat [array names straps] [array names uncarried]]] {
  set count [expr {[info exists straps($layer)] ? [llength $straps($layer)] : 0}]
  puts [format "%-6s %7d %7d %15d %11d %10d" $layer $count [expr {2 * $count}] \
    [expr {[info exists near_end($layer)] ? $near_end($layer) : 0}] \
    [expr {[info exists uncarried($layer)] ? $uncarried($layer) : 0}] \
    [expr {[info exists failed($layer)] ? $failed($layer) : 0}]]
}
if {$violations > 0} {
  puts "strap ends: FAIL, $violations vias short of end enclosure in $::env(INPUT)"
  exit 1
}
puts "strap ends: PASS, $via_count supply vias in $::env(INPUT)"
