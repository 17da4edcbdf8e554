# cnr for the implementation flow: functional clocks, scan enable free (ps, fF)

create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Sign-off holds scan_en by case analysis in each mode. The flow leaves it free, so
# that it is buffered like any net and the shift paths get hold repair.

# The reset bypass is used in test alone, where clk runs at 10 ns, so the flow
# keeps it off rather than time every reset at the functional period
set_case_analysis 0 [get_ports scan_mode]

# Paths count from the project root, where the flow and sign-off run
source constraints/cnr_interfaces.sdc
