set_dont_use [split $::env(DONT_USE) ,]
read_sdc $::env(SDC_FILE)

# OpenSTA passes no clock through a clock gate whose test enable is held at 1,
# which leaves the registers behind it untimed in shift mode. For the flow's own
# analysis each gate output then gets an ideal clock of the shift period, since
# a generated clock there stalls check_setup. Sign-off times the gates as they
# are.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set shift_period [get_property [get_clocks clk] period]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    create_clock -name gated_$name -period $shift_period [get_pins $name/GCLK]
    set_clock_uncertainty -setup 30 [get_clocks gated_$name]
    set_clock_uncertainty -hold 10 [get_clocks gated_$name]
  }
}
