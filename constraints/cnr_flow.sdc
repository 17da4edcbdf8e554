# cnr for the implementation flow: functional clocks, scan pins free (ps, fF)

# Sign-off holds scan_en and scan_mode by case analysis in each mode. The flow leaves
# them free, so that the scan enable and the reset bypass are buffered like any net
# and the shift paths get hold repair.
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Paths count from the project root, where the flow and sign-off run
source constraints/cnr_interfaces.sdc
