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
set parasitics $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
set routed [file exists $parasitics]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(TLR_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {$routed} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# The routed slice's arcs carry its own tree; from the placed database the top adds the slice's
# insertion delay once the slice's tree is built.
if {$routed} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
