# Worst setup paths, one line per endpoint

# Runs under ORFS 'make run' on PATHS_DB. For each of the PATHS_COUNT worst
# endpoints it prints the slack, the start and end points and the logic
# depth (cells between the launching register or port and the endpoint).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[llength [[ord::get_db_block] getRows]] && [env_var_equals PATHS_PLACED 1]} {
    estimate_parasitics -placement
}

set count [expr {[env_var_exists_and_non_empty PATHS_COUNT] ? $::env(PATHS_COUNT) : 20}]
report_wns
report_tns
report_worst_slack -min
report_tns -min
puts [format "%9s  %5s  %-50s  %s" slack depth start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set cells {}
    foreach pin [$path pins] {
        set name [get_full_name $pin]
        if {[regsub {/[^/]+$} $name {} instance] && [lindex $cells end] ne $instance} {
            lappend cells $instance
        }
        if {$name eq [get_full_name $start]} {
            break
        }
    }
    set depth [expr {max(0, [llength $cells] - 2)}]
    puts [format "%9.1f  %5d  %-50s  %s" [sta::time_sta_ui [$path_end slack]] $depth \
        [get_full_name $start] [get_full_name $end]]
}
