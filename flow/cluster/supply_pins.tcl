# Supply pins on the M9 straps

# pdngen makes pin shapes on every layer that meets the die edge. The cluster is fed from M9 alone, so
# those are replaced by one pin on each M9 strap, exactly its shape.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set pins 0
foreach {supply kind} {VDD POWER VSS GROUND} {
  set net [$block findNet $supply]
  set term [$block findBTerm $supply]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $supply]
  }
  $term setSigType $kind
  $term setIoType INOUT
  $term setSpecial
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr pins
    }
  }
}
utl::info FLW 962 "supply pins: $pins on the M9 straps"
