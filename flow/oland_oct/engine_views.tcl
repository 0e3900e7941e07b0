source flow/common/open.tcl

# CONSTRAINTS
# The views take the engine's functional mode with scan_en left free, so that
# the model also carries the scan ports' arcs for the top's shift mode. test_mode
# stays at 0, because the model has no conditions and would otherwise pass the
# resets straight through the synchronizer bypass in every mode. The model
# carries raw delays, which the top derates itself.
if {$::env(ENGINE_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(ENGINE_SDC)
unset_case_analysis [get_ports scan_en]

# write_timing_model would count the clock ports' driving cell into every arc.
set_drive 0 [get_ports {clk ring_clk}]

estimate_parasitics -placement

# VIEWS
# One corner a session, because with several loaded the fast view takes the slow
# clock-to-output and hides hold at the top.
file mkdir $::env(VIEWS)
set corner $::env(CORNER)
set view $::env(VIEWS)/oct_engine_$corner.lib
write_timing_model -library_name oct_engine_$corner $view
set file [open $::env(VIEWS)/oct_engine_${corner}_insertion.txt w]
foreach clock {clk ring_clk} {
  puts $file [format "%s %.2f" $clock [mean_clock_arrival $clock]]
}
close $file

# An engine without its tree gives clock tree paths from bare clock nets and
# clock gates with hundreds of loads (0.2 to 5.3 ns). They are set to zero
# while the engine's clocks are ideal, as the top's own are before its tree.
# Views from an engine with its tree keep them.
if {$::env(ENGINE_CLOCKS) eq "ideal"} {
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
  set count [regsub -all $pattern $text {\10.0\20.0\3} text]
  if {$count != 4} {
    error "engine views: $count clock tree paths found in $view, expected 4"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
if {$corner eq "slow"} {
  write_abstract_lef $::env(VIEWS)/oct_engine.lef
}
