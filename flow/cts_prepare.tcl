# Clock tree, before the tree builder

# Clock wires go on M5 and up. The platform's clock estimate (51 ohm/um) is
# more than twice M5's resistance and would overbuild the tree.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_gate_split.tcl]

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from their staging flops. Their clock pins leave the net here and
# join the register tree after it is built.
set ::cnr_sram_instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm clk] disconnect
  lappend ::cnr_sram_instances $inst
}
utl::info FLW 930 "[llength $::cnr_sram_instances] SRAM clock pins taken off the tree"
