set_dont_use [split $::env(DONT_USE) ,]
read_sdc $::env(SDC_FILE)

# OpenSTA passes no clock through a clock gate whose test enable is held at 1,
# which leaves the registers behind it untimed in shift mode. Before the tree,
# each gate output then gets an ideal clock of the shift period for the flow's
# own analysis, since a generated clock there stalls check_setup. Once the tree
# is built, such a clock would start at the gate with no latency, so the flow
# holds test_mode at 0 instead. The gates then pass the clock with its latency,
# and with the resets held inactive the synchronizer bypass changes nothing
# else. Sign-off times the gates as they are.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_case_analysis 0 [get_ports test_mode]
  } else {
    set shift_period [get_property [get_clocks clk] period]
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
      set name [get_full_name $gate]
      create_clock -name gated_$name -period $shift_period [get_pins $name/GCLK]
      set_clock_uncertainty -setup 30 [get_clocks gated_$name]
      set_clock_uncertainty -hold 10 [get_clocks gated_$name]
    }
  }
}
