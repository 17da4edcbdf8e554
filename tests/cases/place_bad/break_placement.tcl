# Deliberately broken copy of the placed database for make check-place-bad:
# one macro pushed onto its neighbour and one cell cut from VDD

read_db $::env(CNR_PLACED)
set block [ord::get_db_block]

set luma_a ""
set luma_b ""
foreach inst [$block getInsts] {
  if {[string match *u_luma_delay_a* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set luma_a $inst
  }
  if {[string match *u_luma_delay_b* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set luma_b $inst
  }
}
$luma_b setPlacementStatus PLACED
$luma_b setLocation [expr {[[$luma_a getBBox] xMin] + 5000}] [[$luma_a getBBox] yMin]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(CNR_BROKEN)
