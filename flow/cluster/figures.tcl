# Cell count, area, utilization and slack of a cluster database

# Runs under ORFS 'make run' (cluster-figures) on FIGURES_DB, the placed cluster by default.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[env_var_exists_and_non_empty FIGURES_DB] ? $::env(FIGURES_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
proc area {box} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $microns / $microns}]
}

# Cells
set cells 0
set buffers 0
set slvt 0
set flops 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area [$inst getBBox]]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
    if {[regexp {^BUF} $name]} {
      incr buffers
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[$master isSequential]} {
      incr flops
    }
  }
}
set die [area [$block getDieArea]]
set core 0.0
foreach row [$block getRows] {
  set core [expr {$core + [area [$row getBBox]]}]
}
puts [format "figures: %d cells (%d buffers, %d flops, %d SLVT = %.1f%%)" $cells $buffers $flops $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "figures: cell area %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
puts [format "figures: die bbox %.1f um2, rows %.1f um2, utilization of the rows %.1f%%" $die $core [expr {100.0 * ($cell_area + $tap_area) / $core}]]

# Slack
report_wns
report_tns
report_worst_slack -min
report_tns -min

# Electrical limits
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
puts "figures: [regexp -all {VIOLATED} $text] slew, load or fanout violations"
