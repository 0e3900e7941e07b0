source flow/common/match.tcl

# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "oland_oct.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
  set core_period 1000
} else {
  set core_period 10000
}
create_clock -name clk -period $core_period [matched get_ports clk]
create_clock -name ring_clk -period 10000 [matched get_ports ring_clk]
set_clock_uncertainty -setup 30 [matched get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [matched get_clocks {clk ring_clk}]

# TEST CONTROL
if {$mode eq "func"} {
  # Functional mode holds scan and test control inactive.
  set_case_analysis 0 [matched get_ports {scan_en test_mode}]
} else {
  # Shift mode selects the scan input of every flop and opens every clock gate.
  set_case_analysis 1 [matched get_ports {scan_en test_mode}]
  # The tester holds both resets inactive while it shifts. test_mode bypasses
  # the reset synchronizers, so a free reset would reach the ready and valid
  # outputs straight from its pin.
  set_case_analysis 1 [matched get_ports {rst_n ring_rst_n}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# POINT STREAM
set point_inputs [matched get_ports {s_pts_tdata[*] s_pts_tuser s_pts_tlast s_pts_tvalid}]
set point_outputs [matched get_ports s_pts_tready]
if {$mode eq "func"} {
  set point_budget 450
} else {
  set point_budget 5000
}
set_input_delay {*}$core -max $point_budget $point_inputs
set_input_delay {*}$core -min 0 $point_inputs
set_output_delay {*}$core -max $point_budget $point_outputs
set_output_delay {*}$core -min 0 $point_outputs

# OCCUPANCY STREAM
set occupancy_inputs [matched get_ports m_occ_tready]
set occupancy_outputs [matched get_ports {m_occ_tdata[*] m_occ_tkeep[*] m_occ_tid[*] m_occ_tuser m_occ_tlast m_occ_tvalid}]
if {$mode eq "func"} {
  set occupancy_budget 400
} else {
  set occupancy_budget 5000
}
set_input_delay {*}$core -max $occupancy_budget $occupancy_inputs
set_input_delay {*}$core -min 0 $occupancy_inputs
set_output_delay {*}$core -max $occupancy_budget $occupancy_outputs
set_output_delay {*}$core -min 0 $occupancy_outputs

# RING
set ring_inputs [matched get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [matched get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN
# Scan data moves in shift mode, at 100 MHz, against the clock of its chain.
# Each chain leaves the top through a rising-edge flop, so in functional mode
# the scan outputs still toggle and keep half a period of output delay. The
# scan inputs then carry nothing and are held at 0.
foreach chain {0 1 2 3 4 5 6 7} {
  if {$chain < 7} {
    set clock $core
    set period $core_period
  } else {
    set clock $ring
    set period 10000
  }
  set scan_input [matched get_ports "scan_in\[$chain\]"]
  set scan_output [matched get_ports "scan_out\[$chain\]"]
  if {$mode eq "shift"} {
    set_input_delay {*}$clock -max 5000 $scan_input
    set_input_delay {*}$clock -min 0 $scan_input
    set_output_delay {*}$clock -max 5000 $scan_output
  } else {
    set_case_analysis 0 $scan_input
    set_output_delay {*}$clock -max [expr {0.5 * $period}] $scan_output
  }
  set_output_delay {*}$clock -min 0 $scan_output
}

# RESETS
# Both resets are asynchronous at the pin and each level synchronizes them, so
# they are bounded to one core period from the pin instead of timed to an edge.
# Their input delay takes no reference pin: with one, the reference register's
# clock arrival (829 ps at SS in revision B) counted as launch time that
# -ignore_clock_latency does not remove, and left 171 ps from the pin.
set_input_delay -clock clk 0 [matched get_ports rst_n]
set_input_delay -clock ring_clk 0 [matched get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [matched get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [matched get_ports {rst_n ring_rst_n}]

# CROSSINGS
# Settings and status cross between clk and ring_clk only through two-flop
# synchronizers behind a request and acknowledge handshake, so each crossing is
# bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [matched get_clocks clk] -to [matched get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [matched get_clocks ring_clk] -to [matched get_clocks clk]
# The clocks are asynchronous, so there is no hold relation between them.
set_false_path -hold -from [matched get_clocks clk] -to [matched get_clocks ring_clk]
set_false_path -hold -from [matched get_clocks ring_clk] -to [matched get_clocks clk]
