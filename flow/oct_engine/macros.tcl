source flow/common/open.tcl
source flow/common/checks.tcl

set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set site 0.054
set row 0.27
set keepout $::env(KEEPOUT)

# BANKS
# A bank's set and pair index come from its hierarchy name: two indices are read
# as set and bank, a single index 0 to 7 as bank number (set 0 holds banks 0 to 3).
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set name [$inst getName]
  set indices [regexp -all -inline {\d+} [string map {fakeram7_256x32 {}} $name]]
  if {[llength $indices] >= 2} {
    lassign [lrange $indices end-1 end] set_index pair_index
  } elseif {[llength $indices] == 1 && [lindex $indices 0] < 8} {
    set set_index [expr {[lindex $indices 0] / 4}]
    set pair_index [expr {[lindex $indices 0] % 4}]
  } else {
    error "bank $name: no set and bank index in its name"
  }
  if {[dict exists $banks $set_index,$pair_index]} {
    error "bank $name: set $set_index bank $pair_index is already [dict get $banks $set_index,$pair_index]"
  }
  dict set banks $set_index,$pair_index $name
}
if {[dict size $banks] != 8} {
  error "found [dict size $banks] fakeram7_256x32 banks, expected 8"
}

# BANK ROW
# The pairs sit flush with the south and east core edges, pair 0 to the west, and
# adjacent pairs are two keep-outs apart. The set 0 bank is mirrored so that its
# pins face the channel, and the set 1 bank keeps its pins on its west edge, facing
# the same channel. place_macro moves each macro by less than a track so that its
# pins lie on the M4 tracks.
set bank_width 8.36
set pair_step [expr {$bank_width + $::env(CHANNEL_WIDTH)}]
set pair_width [expr {$pair_step + $bank_width}]
set pair_pitch [expr {$pair_width + 2 * $keepout}]
for {set pair 0} {$pair < 4} {incr pair} {
  set set1_left [expr {$core_right - $bank_width - (3 - $pair) * $pair_pitch}]
  set set1_x [expr {$core_left + floor(($set1_left - $core_left) / $site) * $site}]
  set set0_x [expr {$set1_x - round($pair_step / $site) * $site}]
  place_macro -macro_name [dict get $banks 0,$pair] -location [list $set0_x $core_bottom] -orientation MY
  place_macro -macro_name [dict get $banks 1,$pair] -location [list $set1_x $core_bottom] -orientation R0
}

# STACK
# The stack macro stands in the west part above the bank row, beside the
# sequencer and the load pins, mirrored so that its pins face the logic.
set stacks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend stacks [$inst getName]
  }
}
if {[llength $stacks] != 1} {
  error "found [llength $stacks] fakeram7_64x28 macros, expected 1"
}
set stack_x [expr {$core_left + round(6.0 / $site) * $site}]
set stack_y [expr {$core_bottom + round(60.0 / $row) * $row}]
place_macro -macro_name [lindex $stacks 0] -location [list $stack_x $stack_y] -orientation MY

# KEEP-OUTS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    set margin [expr {round($keepout * $units)}]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    puts "macro [$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]"
  }
}

check_macros $keepout
write_db $::env(OUTPUT)
