# Deliberately bad constraints: an exception on a port name that does not
# exist, which the flow must stop on instead of dropping.
source constraints/oland_oct.sdc
set_false_path -to [matched get_ports m_occ_tvalud]
