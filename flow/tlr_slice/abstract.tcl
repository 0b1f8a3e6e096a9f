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
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -scene $view_corner $view

# Each input port drives the slice's own input buffer, whose limit is the kit's 320 ps at every
# corner; write_timing_model gives the ports no limit, so the top's slews at them would go unchecked.
set handle [open $view]
set text [read $handle]
close $handle
if {![regsub {(\n\s*time_unit\s*:\s*"1ps"\s*;)} $text "\\1\n  default_max_transition : 320;" text]} {
  utl::error FLW 202 "no time_unit of 1ps in $view"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
