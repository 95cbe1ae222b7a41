# Tile (0,1) given the column strap of tile (0,0)
set straps {}
foreach inst [$block getInsts] {
  if {[regexp {g_row\\?\[0\\?\][./]g_col\\?\[([01])\\?\][./]u_tile$} [$inst getName]  -> column]} {
    dict set straps $column [$inst findITerm {tile_col[0]}]
  }
}
set net [[dict get $straps 0] getNet]
set iterm [dict get $straps 1]
$iterm disconnect
$iterm connect $net
