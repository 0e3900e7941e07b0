source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/clocks.tcl

set corner $::env(CORNERS)
set views $::env(VIEWS)

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/oland_oct_$corner.spef
read_spef $views/oland_oct_$corner.spef

# TIMING AT THIS CORNER
set ::clock_tree_built 1
source flow/oland_oct/constraints.tcl
report_corner_timing 6_final_$corner
report_flop_setup 6_final_$corner
if {$::env(SIGNOFF_MODE) eq "func"} {
  report_clock_balance clk 6_final_$corner
  report_clock_balance ring_clk 6_final_$corner
}
if {$corner eq "slow"} {
  write_sdc $views/oland_oct.sdc
}

# TIMING MODEL
# The chip derates the model by its own OCV, so the model carries raw delays,
# and the engines keep only what their models hold. No port keeps a driver,
# because write_timing_model adds the driving cell's delay to the arcs, which
# would make hold at the chip look easier than it is.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_drive 0 [all_inputs]
write_timing_model -library_name oland_oct_$corner $views/oland_oct_$corner.lib

# ABSTRACT
# The chip's sensor bus runs on the reserved M7 tracks, so the abstract must
# show them open. The obstructions that keep the top's router off them are
# removed first, since this session writes no database. The tool merges nearby
# shapes of a layer, and a merged M7 obstruction bridges the reserved tracks and
# would need the wide-metal spacing from the bus, so M7 comes from a second
# abstract written unmerged. The other layers stay merged, because unmerged
# every cell pin and wire on them is a rectangle of its own.
if {$corner eq "slow"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views/oland_oct.lef
  write_abstract_lef -bloat_factor 0 $views/oland_oct_exact.lef

  set file [open $views/oland_oct.lef]
  set merged [read $file]
  close $file
  set file [open $views/oland_oct_exact.lef]
  set exact [read $file]
  close $file
  file delete $views/oland_oct_exact.lef

  # M7 from the unmerged abstract
  set m7_pattern {\n\s*LAYER M7 ;\n(?:\s*RECT [^\n]*\n)*}
  set merged_obs [string first "\n  OBS\n" $merged]
  set exact_obs [string first "\n  OBS\n" $exact]
  if {$merged_obs < 0 || $exact_obs < 0
      || ![regexp -indices -start $merged_obs $m7_pattern $merged merged_m7]
      || ![regexp -start $exact_obs $m7_pattern $exact exact_m7]} {
    error "abstract: no M7 obstructions to replace in $views/oland_oct.lef"
  }
  set file [open $views/oland_oct.lef w]
  puts -nonewline $file [string replace $merged {*}$merged_m7 $exact_m7]
  close $file
}
