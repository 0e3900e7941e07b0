source flow/common/open.tcl
source flow/common/timing.tcl

# TIMING IN ONE MODE
set_dont_use [split $::env(DONT_USE) ,]
read_sdc $::env(SDC_FILE)
report_placed_timing [file rootname [file tail $::env(INPUT)]]

# UNTIMED ENDPOINTS
# In shift mode the clock gates' test enable is held at 1, and OpenSTA then passes
# no clock edge through them, so the registers behind the gates are counted here
# as unconstrained although sign-off times them.
check_setup -unconstrained_endpoints
