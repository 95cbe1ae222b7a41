# Bad input: constraints/cluster.sdc without the fabric outputs' delays
# eam_cluster constraints, in ps and fF

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "cluster.sdc: unknown mode $mode"
}

# Clocks
set clk_period 889
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs carry 10% in place of 5%, and its setup check 10% more.
# An early derate on its hold check would shrink the check, so there is none.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Scan enable
# The flow leaves scan_en free (CLUSTER_SCAN_FREE), because a constant net is never buffered and this one
# reaches every scan flop. It then arrives with the fabric inputs.
set scan_free [expr {[info exists ::env(CLUSTER_SCAN_FREE)] && $::env(CLUSTER_SCAN_FREE)}]
if {$scan_free} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -max 355 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  # scan_en changes only while shift runs both clocks at 10 ns, so its paths get eleven compute cycles.
  set_multicycle_path 11 -setup -from [get_ports scan_en]
  # The hold check stays at the launching edge.
  set_multicycle_path 10 -hold -from [get_ports scan_en]
  # The ring flops take scan_en against ring_clk. Without this the compute-to-ring bound below would
  # time their enable pins in one compute cycle.
  set_input_delay {*}[at_mean_arrival ring_clk] -max 4500 -add_delay [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
} elseif {$mode eq "func"} {
  # scan_en is held low in func, so the mode times only the functional side of the scan muxes.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set fabric_inputs [get_ports {fab_in_valid fab_in_data[*] fab_out_ready}]
set fabric_outputs [get_ports {fab_in_ready fab_out_valid fab_out_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set resets [get_ports {rst_n ring_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $fabric_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_in[*] scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $resets
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_load 4 $fabric_outputs
set_load 10 $ring_outputs
set_load 4 [get_ports {scan_out[*]}]

# Fabric streams, clk
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 355 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs

# Compute scan chains, clk
set compute_scan_inputs {}
set compute_scan_outputs {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend compute_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend compute_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_budget 355
if {$mode eq "shift"} {
  set scan_budget 4500
}
set_input_delay {*}$outside -max $scan_budget $compute_scan_inputs
set_input_delay {*}$outside -min 0 $compute_scan_inputs
set_output_delay {*}$outside -max $scan_budget $compute_scan_outputs
set_output_delay {*}$outside -min 0 $compute_scan_outputs
# With scan_en held low, scan_in[0..37] reach only SI pins that func mode never selects: spine scan
# flops, and the tiles' scan_in pins, which lead only to SI pins inside. make check-scan-ports
# proves this on both routed netlists. The flow keeps these paths, because it sees no shift mode
# and must still repair their hold. The chain ends behind scan_out are functional flops and meet
# the fabric budget as they are, so the outputs keep their check.
if {$mode eq "func" && !$scan_free} {
  set_false_path -from $compute_scan_inputs
}
# The flow's free scan_en has no shift mode and would time these paths at 889 ps. Their setup is
# sign-off's shift mode's, at 10 ns, and the flow still repairs their hold.
if {$scan_free} {
  set_false_path -setup -from $compute_scan_inputs
}

# Configuration ring, ring_clk
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Ring scan chains, ring_clk
set ring_scan_inputs [get_ports {scan_in[38] scan_in[39]}]
set ring_scan_outputs [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$outside -max 4500 $ring_scan_inputs
set_input_delay {*}$outside -min 0 $ring_scan_inputs
set_output_delay {*}$outside -max 4500 $ring_scan_outputs
set_output_delay {*}$outside -min 0 $ring_scan_outputs

# Scan enable in shift, both clocks
# scan_en is not held in shift. The kit's clock gates pass no rising edge in OpenSTA once their SE is
# held at 1, which would leave the registers behind them untimed, and scan_en must be timed anyway
# because it changes between the last shift and the capture pulse.
if {$mode eq "shift" && !$scan_free} {
  # The tester drives scan_en with the shift budget of the scan ports, 4.5 ns of the 10 ns cycle,
  # against each clock, so every SE pin and clock gate has the other 5.5 ns. The pairs across the two
  # clocks fall under the crossing bounds below, which in shift are the same 10 ns, so they need no
  # exception of their own (a false path there leaves the crossing unbounded for sign-off).
  set_input_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival ring_clk] -max $scan_budget -add_delay [get_ports scan_en]
  # The tester holds scan_en until the clock edge, as it holds the other scan ports.
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports scan_en]
}

# Resets
# While the router runs, rst_n changes within 200 ps of a rising edge of clk, since it gates
# fab_in_ready and fab_out_valid at once: its paths to those two ports are timed as fabric paths.
set_input_delay {*}[at_mean_arrival clk] -max 200 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
# Into the registers both resets are taken as asynchronous: reset_sync asserts with them and releases
# two edges later, and sync_2ff takes each into the other domain. The input has one compute cycle to
# reach them, and an asynchronous change has no hold relation to either clock.
set_max_delay $clk_period -ignore_clock_latency -from $resets -to [all_registers]
set_false_path -hold -from $resets -to [all_registers]

# Crossings between clk and ring_clk
# The toggle handshake crosses through two-flop synchronizers and the transfer register holds its data
# until the handshake completes. The wires must still settle within one compute cycle, so the
# synchronizer keeps its resolution time.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are unrelated, so there is no hold relation between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The compute flags' request toggles and the transfer acknowledge reach the ring domain through
# sync_2ff alone, with the same one-cycle settling bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are unrelated, so there is no hold relation between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
