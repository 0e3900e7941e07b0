source [file join [file dirname [info script]] flat_gated.sdc]

# FAULT
# The gate's clock arc is cut, so both flops behind it are left unclocked.
set_disable_timing -from CLK -to GCLK [get_cells u_clock_gate]
