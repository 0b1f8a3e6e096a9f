# One corner per session: with both corners loaded the fast view takes the slow clock-to-output
# and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# views are written from an SDC without set_driving_cell, which would fold the
# clock port's driver into every arc
set ::env(SDC_VIEWS) 1
read_sdc $::env(TLR_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# the top adds the slice's own insertion delay once its tree is built
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
