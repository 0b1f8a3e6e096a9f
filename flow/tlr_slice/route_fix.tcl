# usage: make run RUN_SCRIPT=route_fix.tcl in the slice's flow; 5_2_route_raw.odb to 5_2_route.odb
#
# Repairs on the routed slice, on parasitics extracted from its wires at both corners. The repairs
# at global route met hold on their estimates, yet the routed slice of slice-route missed hold by
# 10.5 ps at FF on 197 scan inputs (and 3.6 ps at TT on 8) behind its slow clock-gate nets, and
# scan_en reached 327 ps at 16 clock-gate enables. Slew and capacitance are repaired with the
# test controls free, then hold with SLICE_FIX_HOLD_MARGIN, which also covers the few ps by which
# hold inside a slice reads worse in flat timing than alone. Only new and resized cells move. Every
# signal wire but the clock nets' is then removed and routed again from a new global route: an
# incremental route of the repaired nets alone, with the other wires kept, crashed the detailed
# router (runs/slice-fix.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_raw.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_fix.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc fix_summary {label} {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "slew violations: [sta::max_slew_violation_count]; capacitance violations: [sta::max_capacitance_violation_count]"
}
fix_summary "routed wires, before repair"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
repair_design -slew_margin $::env(SLICE_FIX_SLEW_MARGIN) -cap_margin 10 -verbose
fix_summary "after slew and capacitance repair"
repair_timing -hold -hold_margin $::env(SLICE_FIX_HOLD_MARGIN) -verbose
fix_summary "after hold repair"

# only new and resized cells move; resized ones may now overlap a neighbour
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# every signal wire but the clock nets' is removed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
    incr changed
  }
}
set removed 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "new, resized or moved cells: $changed; signal nets routed again: $removed; clock nets kept: $kept"

# the global router keeps the layers and adjustments that the floorplan stored in the database
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_route_fix.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -droute_end_iter $::env(SLICE_FIX_PASSES) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
