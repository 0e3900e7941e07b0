# Deliberately bad constraints: m_occ_tvalid loses its output delay, which the
# flow must report as an unconstrained endpoint.
source constraints/oland_oct.sdc
unset_output_delay -clock clk [get_ports m_occ_tvalid]
