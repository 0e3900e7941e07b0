# Macros must be placed inside the core, on the manufacturing grid with their
# pins on the routing tracks, and clear of each other's keep-out.
proc check_macros {keepout} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set margin [expr {round($keepout * $units)}]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach iterm [lrange [$inst getITerms] 0 3] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set pin [$iterm getBBox]
      set tracks [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set positions [$tracks getGridY]
      } else {
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set positions [$tracks getGridX]
      }
      if {$centre ni $positions} {
        lappend faults "$name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      }
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set next [$other getBBox]
      if {[$box xMin] - $margin < [$next xMax] && [$next xMin] < [$box xMax] + $margin
          && [$box yMin] - $margin < [$next yMax] && [$next yMin] < [$box yMax] + $margin} {
        lappend faults "$name and [$other getName] overlap within the keep-out"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro found"
  }
  foreach fault $faults {
    puts "macro check: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro placement faults"
  }
  puts "macro check: [llength $macros] macros legal"
}

# Every supply pin of every instance must be on its own net, and each supply net
# must pass the grid check. Before legal placement the grid check is run with
# -floorplanning, because cells off their rows can't touch them yet.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        set wanted VDD
      } elseif {$type eq "GROUND"} {
        set wanted VSS
      } else {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        incr faults
        if {$faults <= 20} {
          puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
      }
    }
  }
  if {$faults} {
    error "$faults supply pins are not on their supply net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      error "power grid check of $net failed: $message"
    }
  }
  puts "supply check: every supply pin connected, VDD and VSS grids pass"
}

# check_setup must be clean: no unconstrained endpoint, unclocked register,
# missing port delay, loop or multiply clocked register.
proc check_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked paths"
  }
  puts "constraint check: check_setup is clean"
}
