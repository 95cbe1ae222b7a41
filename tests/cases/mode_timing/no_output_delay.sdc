# eam_tile constraints, modes func and shift (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "tile.sdc: unknown mode '$mode', expected func or shift"
}

# clk
set period [dict get {func 889 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan enable by mode
# scan_en is held low for functional timing, so func mode times only the
# functional side of the scan muxes. Shift mode leaves it free: OpenSTA
# passes no clock edge through the kit's clock gate while its SE is held at
# 1, which would leave every register behind the tile's clock gates
# untimed, and scan_en changes between the last shift and the capture
# pulse. It then arrives with the scan ports' budget below.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# The flow loads only the LVT and SLVT libraries. BUFx2 in LVT drives more
# weakly than BUFx4 in RVT (2.4 against 1.7 ps/fF at SS), so it stands in.
# The timing views are written with TILE_DRIVERS=0, because write_timing_model
# would add the driver's delay into every arc.
if {![info exists ::env(TILE_DRIVERS)] || $::env(TILE_DRIVERS)} {
    set driver BUFx4_ASAP7_75t_R
    if {[get_lib_cells -quiet */$driver] eq ""} {
        set driver BUFx2_ASAP7_75t_L
    }
    set_driving_cell -lib_cell $driver -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# hop inputs, west (rec, coef, rst_n, scan_in) and east (req, res)
set hop_inputs [get_ports {rec_in_* coef_in_* req_in_* res_in_* rst_n scan_in[*]}]
set_input_delay {*}$outside -max 480 $hop_inputs
set_input_delay {*}$outside -min -30 $hop_inputs

# scan enable
set_input_delay {*}$outside -max 480 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# column strap
# tile_col is tied at the cluster and never changes while clk runs, so it
# is not timed against clk. Its paths are bounded by the func period and
# have no hold check.
set_max_delay -ignore_clock_latency 889 -from [get_ports {tile_col[*]}]
set_false_path -hold -from [get_ports {tile_col[*]}]
