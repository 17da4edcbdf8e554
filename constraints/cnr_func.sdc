# cnr functional mode (ps, fF)

create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# and the reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports scan_mode]

# Paths count from the project root, where the flow and sign-off run
source constraints/cnr_interfaces.sdc
