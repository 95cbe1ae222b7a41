# Final database, netlist, DEF and parasitics of the cluster

# Runs under ORFS 'make run' in place of the stock final report, which stops
# on the cluster (ODB-1111) when it deletes every obstruction before writing
# the DEF: the L-shaped die keeps system obstructions over the notch, and
# those stay.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
# registers that the threshold swaps took to RVT, which the flow's libraries leave out
foreach {corner library} [list slow asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib fast asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib] {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$library
}
source [file join [file dirname [info script]] layer_rc.tcl]
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
utl::info FLW 988 "final: $removed routing obstructions removed for the DEF, the notch's kept"
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
file delete $::env(DESIGN_NAME).totCap

source [file join [file dirname [info script]] final_figures.tcl]
