# Taps in every row, channel rows included

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Channel rows
# The flow can leave short rows beside the SRAMs and tiles without a tap, so every row is walked and any
# stretch more than 25 um from a tap of the same row gets one. That keeps every cell within the kit's 30 um.
set reach [expr {25 * [$block getDbUnitsPerMicron]}]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set tap_width [$tap_master getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach tap [dict get $taps_by_row [$box yMin]] {
      if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
        lappend row_taps $tap
      }
    }
  }
  lappend row_taps [list [expr {[$box xMax] + $reach}] [expr {[$box xMax] + $reach}]]
  set covered [$box xMin]
  foreach tap [lsort -integer -index 0 $row_taps] {
    lassign $tap tap_start tap_end
    while {$tap_start - $reach > $covered} {
      set x [expr {min($covered + $reach, $tap_start - $tap_width, [$box xMax] - $tap_width)}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
      set inst [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus LOCKED
      incr added
      set covered [expr {$x + $tap_width + $reach}]
    }
    set covered [expr {max($covered, $tap_end + $reach)}]
  }
}
utl::info FLW 961 "taps: $added added in rows that tapcell left with a gap over 25 um"
