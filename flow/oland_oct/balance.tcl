source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/clocks.tcl
source flow/oland_oct/constraints.tcl
set_wire_rc -clock -layer M5

# ENGINE TAPS
# Each clock's six engine pins get a tree of their own under the root buffer
# that the spine's tree stage left at the clock entry, with its long nets
# split as in the spine's.
clock_tree_synthesis \
  -clk_nets {clk_engines ring_clk_engines} \
  -root_buf $::env(CTS_BUFFER) \
  -buf_list $::env(CTS_BUFFER) \
  -dont_use_dummy_load
set repeaters [repeat_tree_nets [tree_nets {clk ring_clk}] $::env(CTS_REACH) $::env(CTS_BUFFER) clk_reach_taps]
puts "tree: $repeaters buffers split the engine taps' long clock nets"
detailed_placement

# BALANCE
# Every leaf of the spine's tree and every engine tap is delayed until its
# registers see the edge with the latest ones at SS. An engine's registers see
# it at its clock pin plus the insertion delay of its own tree, which its
# timing model gives. The engines' trees are long, so the spine's tree is
# delayed at its root first.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set settings [dict create rounds $::env(BALANCE_ROUNDS) tolerance $::env(BALANCE_TOLERANCE) \
  step $::env(DELAY_STEP) fraction $::env(BALANCE_FRACTION) delay_cell $::env(DELAY_BUFFER) drive_cell $::env(CTS_BUFFER) \
  coarse_cell $::env(COARSE_DELAY_BUFFER) coarse_step $::env(COARSE_DELAY_STEP) engine_bias $::env(ENGINE_BIAS)]
foreach clock {clk ring_clk} {
  balance_clock $clock slow [engine_insertion [engine_library slow] $clock] $settings
}

# REPAIR AFTER THE TREE
# The constraints are read again with the tree built, so that the clocks are
# propagated and the port budgets count from the mean arrival at the
# registers.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corner_timing 4_cts_tree
report_clock_balance clk 4_cts_tree
report_clock_balance ring_clk 4_cts_tree
repair_design
repair_timing -setup -repair_tns 100

# HOLD
# Hold repair may use the kit's slow hold buffers, which the don't-use list
# bars from every other repair, so that fewer cells crowd the busy parts of
# the spine.
unset_dont_use [get_lib_cells */$::env(HOLD_BUFFERS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# CHECKS
global_connect
check_macros $::env(KEEPOUT)
check_supplies
check_constrained
check_unconstrained_outputs
estimate_parasitics -placement
report_corner_timing 4_cts
report_flop_setup 4_cts
report_clock_balance clk 4_cts
report_clock_balance ring_clk 4_cts

write_db $::env(OUTPUT)
