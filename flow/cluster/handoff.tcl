# Hand-off views of the signed-off cluster for chip integration
#
# Runs under ORFS 'make run' on the ECO's final layout (6_final.odb and
# 6_final.spef in the results folder), once a view, since with several
# corners loaded a view of the fast corner gets the slow delays:
# - HANDOFF_VIEW=model, HANDOFF_CORNER=slow or fast: the Liberty timing model
#   eam_cluster_CORNER.lib, and at the slow corner the abstract LEF
#   eam_cluster.lef. The committed SDC is read with its drivers left out,
#   because write_timing_model would count the driving cell into every arc;
#   the model's arcs are tables over input slew and output load instead.
# - HANDOFF_VIEW=sdc, HANDOFF_MODE=func or shift: the SDC of that mode,
#   eam_cluster_MODE.sdc, with the drivers and loads of the committed one
#   and the port budgets' reference register written out by name, as the
#   slow corner chooses it on this layout (the committed SDC finds it with
#   a helper of the sign-off command's, which integration tools lack).
# Both read the committed SDC after the parasitics, with the tree built, as
# sign-off does.

foreach name {HANDOFF_VIEW HANDOFF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 880 "handoff: $name is not set"
  }
}
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
if {$view eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  set mode func
} elseif {$view eq "sdc"} {
  set corner slow
  set mode $::env(HANDOFF_MODE)
} else {
  utl::error FLW 881 "handoff: unknown view $view"
}
if {![dict exists {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]} {
  utl::error FLW 882 "handoff: unknown corner $corner"
}
foreach library $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {$view eq "model"} {
  # set_driving_cell does nothing while the SDC is read
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {}
  source $::env(CLUSTER_SDC_FILE)
  rename ::set_driving_cell {}
  rename ::handoff_set_driving_cell ::set_driving_cell
  # write_timing_model keeps the source latency in every arc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name eam_cluster_$corner $out/eam_cluster_$corner.lib
  utl::info FLW 883 "handoff: $out/eam_cluster_$corner.lib"
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/eam_cluster.lef
    utl::info FLW 884 "handoff: $out/eam_cluster.lef"
  }
} else {
  source $::env(CLUSTER_SDC_FILE)
  write_sdc -no_timestamp $out/eam_cluster_$mode.sdc
  utl::info FLW 885 "handoff: $out/eam_cluster_$mode.sdc"
}
