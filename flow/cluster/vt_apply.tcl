# Threshold swaps of vt_swap.tcl put on the routed layout
#
# Runs under ORFS 'make run' after vt_swap.tcl, on the same CLUSTER_SWAP_INPUT,
# and writes CLUSTER_SWAP_OUTPUT with its SDC. Parasitic extraction drops the
# wires' patches from the database that it runs on, so vt_swap.tcl decides
# the swaps on an extracted copy and writes them out (vt_swaps.txt in the
# objects folder), and this session loads the routed layout again, swaps the
# masters and writes it without extracting. Each swap must keep the cell's
# master but for its flavour (_L, _SL or _R), or the stage stops.

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {CLUSTER_SWAP_INPUT CLUSTER_SWAP_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 862 "vt apply: $name is not set"
  }
}
load_design $::env(CLUSTER_SWAP_INPUT).odb $::env(CLUSTER_SWAP_INPUT).sdc
set block [ord::get_db_block]
set db [ord::get_db]
# the kit's RVT masters, for the clock cells and registers that vt_swap.tcl
# took to RVT, and the registers' Liberty, without which the timer's swap
# callback stops the session
if {[$db findMaster BUFx4_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach {corner library} [list slow asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib fast asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib] {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$library
}

set path $::env(OBJECTS_DIR)/vt_swaps.txt
if {![file exists $path]} {
  utl::error FLW 863 "vt apply: no $path from vt_swap.tcl"
}
set file [open $path]
set lines [split [string trim [read $file]] \n]
close $file
set swapped 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  # Fields by white space, not as a Tcl list: an instance name keeps its
  # backslashes (u_embedding.fraction_q\[5\]\[9\]$_DFF_P_ as the database
  # holds it).
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} {
    utl::error FLW 864 "vt apply: unreadable line in $path: $line"
  }
  lassign $fields inst_name master_name
  set inst [$block findInst $inst_name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 865 "vt apply: no instance $inst_name or no master $master_name"
  }
  set old [[$inst getMaster] getName]
  set pattern {_ASAP7_75t_(L|SL|R)$}
  if {![regexp $pattern $old] || ![regexp $pattern $master_name]
      || [regsub $pattern $old {}] ne [regsub $pattern $master_name {}]} {
    utl::error FLW 866 "vt apply: $inst_name would go from $old to $master_name, not a flavour of it"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 867 "vt apply: $inst_name did not take $master_name"
  }
  incr swapped
}
utl::info FLW 868 "vt apply: $swapped swaps from $path on $::env(CLUSTER_SWAP_INPUT).odb"
orfs_write_db $::env(RESULTS_DIR)/$::env(CLUSTER_SWAP_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(CLUSTER_SWAP_OUTPUT).sdc
