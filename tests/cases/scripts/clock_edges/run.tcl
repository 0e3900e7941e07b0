# The clock edge step of the trim ECO (flow/oland_oct/trim_eco_procs.tcl) on
# one BUFx2 that drives twelve flops 35 to 57 um away (edge.v), at SS with
# placement estimates. The BUFx2 gives about 121 ps at the farthest flop.
#   CASE=sized:       limit 62 ps. The net must be found over the limit, and
#                     the driver must take the smallest size of the list that
#                     brings the edge within it, with the edge then within.
#   CASE=within:      limit 200 ps. No net over the limit, no change.
#   CASE=unreachable: limit 1 ps. No size brings the edge within it; the
#                     driver must be left as BUFx2 and the step must say so.
#   CASE=before:      the trim ECO as it was before the step: the net over
#                     the limit is found and nothing is sized. The checks of
#                     CASE=sized must then fail.
set here tests/cases/scripts/clock_edges
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $here/edge.v
link_design edge
initialize_floorplan -die_area {0 0 80 20} -core_area {2 2 78 18} -site asap7sc7p5t
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc put {name x y} {
  set inst [$::block findInst $name]
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
}
put u_drv 5 2.16
for {set i 0} {$i < 12} {incr i} {
  put u_flop$i [expr {40 + 2 * $i}] [expr {2.16 + 1.08 * ($i % 2)}]
}
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
estimate_parasitics -placement

source flow/oland_oct/clocks.tcl
source flow/oland_oct/trim_eco_procs.tcl
take_trim_procs flow/oland_oct/trim.tcl {driver_of loads_of is_buffer}

# The edge sizes of the trim ECO's settings, in their order.
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set net [$block findNet ck]
set cell [$block findInst u_drv]
proc master {} {
  return [[$::cell getMaster] getName]
}
# The edge that each size gives, every size tried from BUFx2 up, and the
# driver set back to BUFx2.
proc size_edges {} {
  set edges [dict create]
  foreach size $::sizes {
    replace_cell u_drv $size
    sta::worst_slack_cmd max
    dict set edges $size [cell_slew $::cell]
  }
  replace_cell u_drv BUFx2_ASAP7_75t_L
  sta::worst_slack_cmd max
  return $edges
}

sta::worst_slack_cmd max
set start [cell_slew $cell]
puts [format "BUFx2 gives %.1f ps" $start]
switch $::env(CASE) {
  sized - before {
    set limit 62
    set edges [size_edges]
    set expected ""
    foreach size [lrange $sizes 1 end] {
      if {[dict get $edges $size] <= $limit} {
        set expected $size
        break
      }
    }
    if {$expected eq "" || $expected eq [lindex $sizes 1]} {
      error "the case should need a driver larger than the next size to meet $limit ps: [dict get $edges]"
    }
    set over [nets_over_edge [list $net] $limit]
    if {[llength $over] != 1} {
      error "net ck should be over $limit ps, not [llength $over] nets"
    }
    if {$::env(CASE) eq "sized"} {
      set edits 0
      foreach entry $over {
        lassign $entry over_net worst
        incr edits [size_edge_driver $over_net $worst $sizes $limit]
      }
    } else {
      set edits 0
    }
    set edge [cell_slew $cell]
    puts [format "driver %s, edge %.1f ps, %d edits; expected %s" [master] $edge $edits $expected]
    if {$edits != 1} {
      error "one driver should be sized, not $edits"
    }
    if {[master] ne $expected} {
      error "u_drv should be $expected, the smallest size within $limit ps, not [master]"
    }
    if {$edge > $limit} {
      error [format "the edge should be within %s ps, not %.1f ps" $limit $edge]
    }
  }
  within {
    set over [nets_over_edge [list $net] 200]
    if {[llength $over] != 0} {
      error "no net should be over 200 ps"
    }
    if {[master] ne "BUFx2_ASAP7_75t_L"} {
      error "u_drv should stay BUFx2, not [master]"
    }
  }
  unreachable {
    set over [nets_over_edge [list $net] 1]
    if {[llength $over] != 1} {
      error "net ck should be over 1 ps"
    }
    lassign [lindex $over 0] over_net worst
    set edits [size_edge_driver $over_net $worst $sizes 1]
    if {$edits != 0} {
      error "no size meets 1 ps, so nothing should be sized, not $edits"
    }
    if {[master] ne "BUFx2_ASAP7_75t_L"} {
      error "u_drv should be set back to BUFx2, not [master]"
    }
    if {abs([cell_slew $cell] - $start) > 0.01} {
      error [format "the edge should be back at %.1f ps, not %.1f ps" $start [cell_slew $cell]]
    }
  }
  default {
    error "unknown CASE $::env(CASE)"
  }
}
puts "clock edges case $::env(CASE) done"
