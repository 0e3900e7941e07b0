# FLAT DESIGN
# Each level's final netlist, linked through the top, with each level's own
# extracted parasitics, at one corner. Every engine copy takes the engine's
# SPEF under its instance path.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
read_spef $::env(TOP_SPEF)
foreach instance $::env(INSTANCES) {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# CONSTRAINTS
# The top's constraints, read as sign-off reads them, cover both levels once
# the netlist is flat. The SRAMs have typical views only, so they take 10% in
# place of 5%, as in the engine's own constraints.
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set srams [get_lib_cells -quiet {*/fakeram7_*}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# CLOCK GATES IN SHIFT
# OpenSTA passes no clock through a clock gate whose test enable is held at 1,
# which leaves every register behind a gate untimed in shift mode. Shift mode
# therefore holds test_mode at 0 here, as the flow does once the tree is built.
# test_mode also selects the reset synchronizers' bypass, which changes no
# data path, since shift mode holds both resets inactive.
if {$::env(MODE) eq "shift"} {
  set_case_analysis 0 [get_ports test_mode]
}

# RESETS INTO THE ENGINES
# Each level bounds its resets to one core period from its own pins, the top up
# to each engine's pins and the engine from its pins to its synchronizers. So a
# reset path through both levels is bounded to two periods here.
if {$::env(MODE) eq "func"} {
  foreach instance $::env(INSTANCES) {
    foreach reset {rst_n ring_rst_n} {
      set_max_delay 2000 -ignore_clock_latency -from [get_ports $reset] -through [get_pins $instance/$reset]
    }
  }
}
