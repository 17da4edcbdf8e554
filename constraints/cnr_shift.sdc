# cnr scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Shift mode holds the scan enable
set_case_analysis 1 [get_ports scan_en]
# and takes both resets straight from their pins, past the synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Paths count from the project root, where the flow and sign-off run
source constraints/cnr_interfaces.sdc
