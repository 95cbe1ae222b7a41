# Figures on the extracted layout

# The stock report reads the SPEF for one corner only.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] clock_figures.tcl]
report_design_area
