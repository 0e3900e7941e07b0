# SENSOR BUS TRACKS
# No supply shape on M7 may come within one spacing of a reserved track.
proc check_sensor_tracks {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set spacing [$m7 getSpacing]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend reserved [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
    }
  }
  if {[llength $reserved] == 0} {
    error "no reserved M7 track in the design"
  }
  set reserved [lsort -integer -index 0 $reserved]
  set starts [lmap band $reserved {lindex $band 0}]
  set faults {}
  set shapes 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        set spans {}
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set x [lindex [$wire getViaXY] 0]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m7} {
              lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
            }
          }
        } elseif {[$wire getTechLayer] eq $m7} {
          lappend spans [list [$wire xMin] [$wire xMax]]
        }
        foreach span $spans {
          lassign $span west east
          incr shapes
          set last [lsearch -integer -bisect $starts [expr {$east - 1}]]
          if {$last >= 0 && [lindex $reserved $last 1] > $west} {
            lappend faults "$net at x [ord::dbu_to_microns $west] to [ord::dbu_to_microns $east]"
          }
        }
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] M7 supply shapes come near a reserved track, first [lrange $faults 0 4]"
  }
  puts "check_sensor_tracks: $shapes M7 supply shapes clear of [llength $reserved] reserved tracks"
}

# ENGINE GRID
# Every engine origin must lie on the 0.432 um by 2.16 um grid, where sites,
# rows and the M4 and M5 tracks meet, so that all of its pins stay on the top's
# tracks.
proc check_engine_grid {} {
  set block [ord::get_db_block]
  set step_x [ord::microns_to_dbu 0.432]
  set step_y [ord::microns_to_dbu 2.16]
  set faults {}
  set engines 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr engines
    lassign [$inst getOrigin] x y
    if {$x % $step_x != 0 || $y % $step_y != 0} {
      lappend faults "[$inst getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
  }
  if {$engines == 0} {
    error "no engine in the design"
  }
  if {[llength $faults]} {
    error "[llength $faults] engines off the 0.432 x 2.16 um grid: [join $faults {, }]"
  }
  puts "check_engine_grid: $engines engines on the grid"
}

# UNCONSTRAINED OUTPUTS
# check_setup reports registers without a timing check, but not an output port
# that has lost its output delay. Each output is checked here. An output whose
# paths a false path cuts still has its delay, and is not counted.
proc check_unconstrained_outputs {} {
  set faults {}
  foreach port [all_outputs] {
    foreach path_end [find_timing_paths -unconstrained -path_delay max -to $port] {
      if {[$path_end is_unconstrained] && ![$path_end is_output_delay]} {
        lappend faults [get_full_name $port]
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] unconstrained outputs in mode $::env(SIGNOFF_MODE): [lrange $faults 0 9]"
  }
  puts "check_unconstrained_outputs: every output constrained in mode $::env(SIGNOFF_MODE)"
}
