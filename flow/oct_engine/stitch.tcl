source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/chains.tcl
source flow/common/timing.tcl

set_dont_use [split $::env(DONT_USE) ,]
read_sdc $::env(SDC_FILE)

# CHAINS
# Revision B places revision A's netlist, so it takes revision A's chains in
# their order (CHAIN_ORDER) instead of ordering its flops by place.
stitch_scan_chains $::env(SCAN_CHAINS) $::env(LOCKUP_LATCH) $::env(PORT_BUFFER) $::env(CHAIN_LIST) \
  [expr {[info exists ::env(CHAIN_ORDER)] ? $::env(CHAIN_ORDER) : ""}]

# CHAIN WIRES
# The ends of a chain can lie 120 um from their pins, so the new nets are
# repaired before the cells are legalized.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# CHECKS
check_supplies
check_constrained
report_placed_timing 3_stitch

write_db $::env(OUTPUT)
write_verilog $::env(SCAN_NETLIST)
