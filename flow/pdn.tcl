# Power grid: M1/M2 rails, M5/M6 straps, an M7-M8-M9 mesh, pins on M9

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are the extraction rules' figures, kept in the database.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first full pass dropped 4.2% at the filter's centre, taken about
# equally in the rails, the M2 to M5 stacks, M5 and M6, and M7 to M9. M5 at
# half the pitch halves the rail runs and doubles the stacks; M8 and M9 carry
# no signals and also go to half the pitch.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
# Between the M1 and M2 rails, one cut every 0.54 um along each rail in
# place of cuts at their least spacing over the whole overlap. The full
# arrays came to 4.9 million V1 cuts, which the detailed router held in its
# region query and in every worker; with one cut every 0.54 um the router's
# peak in its first iteration fell from 46.5 to 34.4 GB, with the same
# violations, and the flow's estimate of the drop rose by 0.1 to 0.2 points
# (runs/route_memory_probe_v1_5c13b11.rst). The M5 straps that take the current up
# are 2.7 um apart.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply bars meet the M5 straps that cross them
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 2.0 1.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
