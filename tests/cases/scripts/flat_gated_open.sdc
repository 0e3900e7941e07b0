source [file join [file dirname [info script]] flat_gated.sdc]

# FAULT
# The output loses its delay, so the path from the second gated flop to it is
# left unconstrained.
unset_output_delay -clock clk [get_ports out]
