source flow/common/open.tcl
source flow/common/checks.tcl

# FILL
# Every free site of every row is filled, so that wells and rails run unbroken
# between taps. Decap cells are left out, since after routing they can break
# spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
# The database and the DEF are written before any extraction, which would drop
# the router's patches.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(OUTPUT)
write_def $::env(DEF)
write_verilog -remove_cells $physical $::env(NETLIST)
