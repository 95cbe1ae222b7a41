# Scan chains, SRAM and tile clock pins before the clock tree

source [file join [file dirname [info script]] stitch.tcl]

# The tree builder puts the SRAMs and the tiles on one macro tree with the
# 72 clock gates, and then delays the registers by up to 170 buffers to
# balance them, which gave 500 to 860 ps of latency. Here it builds the
# spine's register tree alone. The tiles get a tree of their own in the
# next session, and the SRAM clock pins join the register tree after it.
set block [ord::get_db_block]
set detached 0
set tile_net [odb::dbNet_create $block clk_tiles]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect [odb::dbNet_create $block sram_clk_[incr detached]]
  } elseif {$master eq "eam_tile"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $tile_net
  }
}
utl::info FLW 991 "clock: $detached SRAM and [llength [$tile_net getITerms]] tile clock pins detached"
