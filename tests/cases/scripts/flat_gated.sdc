# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "flat_gated.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "func"} {
  set period 1000
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST CONTROL
if {$mode eq "func"} {
  # Functional mode holds test control inactive.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode opens the clock gate and holds both resets inactive.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DATA
set_input_delay -clock clk -max 450 [get_ports {in enable}]
set_input_delay -clock clk -min 100 [get_ports {in enable}]
set_output_delay -clock clk -max 400 [get_ports out]
set_output_delay -clock clk -min 0 [get_ports out]

# RESETS
# Both resets are asynchronous at the pin, so they are bounded from the pin
# and have no hold check.
set_input_delay -clock clk 0 [get_ports {rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
