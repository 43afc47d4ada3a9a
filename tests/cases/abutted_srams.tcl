read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# FIFO 1 and FIFO 5 move down onto the SRAMs of row 3, as a plain back-to-back stack would put them.
# Their n-wells then stand 10 nm from those of row 3, which breaks NW.b1.
set row3_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {fifo_gen\\?\[2\\?\]} [$inst getName]]} {
    set row3_top [[$inst getBBox] yMax]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {fifo_gen\\?\[(1|5)\\?\]} [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $row3_top
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] to y [expr {$row3_top / 1000.0}]"
  }
}

write_db $::env(BROKEN_DB)
