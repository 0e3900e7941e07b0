source flow/common/corners.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
source flow/oland_oct/constraints.tcl

# HOLD BY THRESHOLD SWAPS ON THE ROUTED TOP
# The last change stage. The change stages time the top on the engines'
# views, whose clock-to-output arcs at FF read above the flat netlist's (on
# revision B's top in release 1.2, 321.9 ps from engine 3's clock pin to
# oc_data[4] on the view against 307.1 ps flat), so a top-level hold path
# that they leave over their margin can miss flat. This stage swaps cells on
# such paths for their RVT twins, chosen on the flat design by
# flow/oland_oct/hold_vt_select.tcl, and leaves every wire as it is: a twin
# has the same size, pins and metal as its LVT cell.
#  - HOLD_VT_STEP=extract writes the routed top's netlist and extracted
#    parasitics into HOLD_VT_WORK for the selection. The database is not
#    written here, since extraction drops the router's patches.
#  - HOLD_VT_STEP=swap reads the RVT LEF, makes the swaps that SWAPS lists on
#    the input database, reports the top's timing on the views with the
#    extracted parasitics of the extract step, and writes the database. With
#    no swap listed it writes nothing, and the rule copies its input.
set work $::env(HOLD_VT_WORK)
file mkdir $work

if {$::env(HOLD_VT_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/oland_oct.spef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $work/oland_oct.v
  puts "hold vt: netlist and parasitics written to $work"
  exit 0
}

# SWAPS
set swaps {}
set file [open $::env(SWAPS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "hold vt: unreadable line in $::env(SWAPS): $line"
  }
  lappend swaps $line
}
close $file
if {[llength $swaps] == 0} {
  puts "hold vt: no swap listed; the input's wires and markers are kept"
  exit 0
}

read_spef_each_corner $work/oland_oct.spef
source flow/oland_oct/constraints.tcl
read_spef_each_corner $work/oland_oct.spef
report_corner_timing $::env(LABEL)_before

set db [ord::get_db]
if {[$db findMaster [lindex $swaps 0 2]] eq "NULL"} {
  read_lef -library $::env(RVT_LEF)
}
foreach swap $swaps {
  lassign $swap name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold vt: no instance $name"
  }
  set old [$inst getMaster]
  set new [$db findMaster $to]
  if {[$old getName] ne $from || $new eq "NULL"} {
    error "hold vt: $name is [$old getName], not $from, or $to is not loaded"
  }
  # The twin must cover the same site span and carry the same pin shapes.
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "hold vt: $to differs in size from $from"
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      error "hold vt: $to has no pin [$mterm getName]"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set twin_shapes {}
    foreach mpin [$twin getMPins] {
      foreach box [$mpin getGeometry] {
        lappend twin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $twin_shapes]} {
      error "hold vt: pin [$mterm getName] of $to differs from $from"
    }
  }
  if {![$inst swapMaster $new]} {
    error "hold vt: $name could not take $to"
  }
  puts "hold vt: $name $from -> $to"
}

# TIMING ON THE VIEWS
# The swapped cells keep their nets, so the extracted parasitics still hold.
source flow/oland_oct/constraints.tcl
read_spef_each_corner $work/oland_oct.spef
report_corner_timing $::env(LABEL)
check_placement -verbose
file copy -force $::env(INPUT_MARKERS) $::env(REPORTS)/$::env(LABEL)_markers.txt
write_db $::env(OUTPUT)
puts "hold vt: [llength $swaps] cells swapped"
