# LIBRARIES AND DESIGN
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[file extension $::env(INPUT)] ne ".odb"} {
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
}

# PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
