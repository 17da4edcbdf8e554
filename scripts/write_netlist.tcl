# Netlist of the database CNR_ODB for simulation, written to CNR_NETLIST
# without its filler, tap and decap cells

read_db $::env(CNR_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CNR_NETLIST)
