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
  error "oct_engine.sdc: unknown mode $mode"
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
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are characterized at typical only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [matched get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [matched get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every load and occupancy port meets a register at the top with no logic between,
# a spine pipeline stage on the load bus or a skid buffer at the engine end of the
# occupancy stream. Outside the engine a port path is that register's clock-to-Q
# (about 50 ps at SS), up to 110 um of spine wire to the farther engine of a pair
# (about 100 ps with repeaters) and the skew between the two levels' trees. The
# budget is half the period less the spine wire, 400 ps, which leaves the engine
# 600 ps less uncertainty for its own side. Shift mode gives every data port 5 ns.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
if {$mode eq "func"} {
  set core_budget 400
} else {
  set core_budget 5000
}

# LOAD INTERFACE
set load_inputs [matched get_ports {ld_valid ld_data[*] ld_last}]
set load_outputs [matched get_ports {ld_ready ld_done}]
set_input_delay {*}$core -max $core_budget $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max $core_budget $load_outputs
set_output_delay {*}$core -min 0 $load_outputs

# OCCUPANCY INTERFACE
set occupancy_inputs [matched get_ports oc_ready]
set occupancy_outputs [matched get_ports {oc_valid oc_data[*] oc_last}]
set_input_delay {*}$core -max $core_budget $occupancy_inputs
set_input_delay {*}$core -min 0 $occupancy_inputs
set_output_delay {*}$core -max $core_budget $occupancy_outputs
set_output_delay {*}$core -min 0 $occupancy_outputs

# RING INTERFACE
set ring_inputs [matched get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [matched get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN CHAINS
# Chains 0 to 6 shift on clk and chain 7 on ring_clk. Each chain leaves through a
# lockup latch that opens half a period after the edge, so the boundary between
# two segments is split 35% to scan_out and 65% to scan_in rather than in halves.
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
  set_input_delay {*}$clock -max [expr {0.65 * $period}] $scan_input
  set_input_delay {*}$clock -min 0 $scan_input
  set_output_delay {*}$clock -max [expr {0.35 * $period}] $scan_output
  set_output_delay {*}$clock -min 0 $scan_output
}

# RESETS
if {$mode eq "shift"} {
  # The resets are held inactive while the chains shift.
  set_case_analysis 1 [matched get_ports {rst_n ring_rst_n}]
}
set_input_delay {*}$core 0 [matched get_ports rst_n]
set_input_delay {*}$ring 0 [matched get_ports ring_rst_n]
# Both resets are asynchronous at the pin and are synchronized inside, so they are
# bounded to one core period from the pin instead of timed against a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [matched get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [matched get_ports {rst_n ring_rst_n}]

# CROSSINGS
# Settings cross from ring_clk to clk only through two-flop synchronizers behind a
# request and acknowledge handshake, so the crossing is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [matched get_clocks ring_clk] -to [matched get_clocks clk]
# Status snapshots and handshake acknowledges cross back through the same kind of
# synchronizer, with the same bound.
set_max_delay 1000 -ignore_clock_latency -from [matched get_clocks clk] -to [matched get_clocks ring_clk]
# The two clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [matched get_clocks ring_clk] -to [matched get_clocks clk]
# No hold relation from clk to ring_clk either, for the same reason.
set_false_path -hold -from [matched get_clocks clk] -to [matched get_clocks ring_clk]
