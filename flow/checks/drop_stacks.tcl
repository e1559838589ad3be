# A copy of the floorplanned top with every M6-to-M7 via over one slice taken out, the bad grid
# on which the grid analysis must fail

read_db $::env(LQP_GOOD_ODB)
set block [ord::get_db_block]
set slice [$block findInst $::env(LQP_BAD_SLICE)]
set area [$slice getBBox]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMin] < [$area xMin] || [$box xMax] > [$area xMax]
          || [$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "M6"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "M6-to-M7 vias taken out over [$slice getName]: $removed"
if {$removed == 0} {
  error "no M6-to-M7 via found over [$slice getName]"
}
write_db $::env(LQP_BAD_ODB)
