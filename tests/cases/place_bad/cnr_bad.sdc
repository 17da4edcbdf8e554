# Deliberately broken constraints for make check-place-bad: no port delays, and a
# name that matches nothing

create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_input_delay -clock clk 380 [get_ports s_axis_tdata_typo*]
