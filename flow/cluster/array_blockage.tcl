# Soft blockage over the tile array

# Global placement spreads spine logic into the channels of the tile array, far from the SRAMs, so the
# whole array east of the gap is softly blocked. Legalization, repair and the clock tree may still use its
# channels. It is drawn after the macro step, whose area check counts soft blockages as full.
set block [ord::get_db_block]
set array_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[regexp {g_col\\?\[0\\?\][./]u_tile$} [$inst getName]]} {
    set array_west [expr {min($array_west, [[$inst getBBox] xMin])}]
  }
}
set die [$block getDieArea]
set blockage [odb::dbBlockage_create $block $array_west [$die yMin] [$die xMax] [$die yMax]]
$blockage setSoft
utl::info FLW 963 [format "array: soft blockage east of x %.3f um" [expr {double($array_west) / [$block getDbUnitsPerMicron]}]]
