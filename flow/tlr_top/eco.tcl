# usage: make run RUN_SCRIPT=eco.tcl in the top's flow; 5_route.odb to 6_1_fill.odb
#
# Repairs on the routed top: slew and capacitance (the repair after global route is skipped, see
# top.mk) and hold at both corners, on parasitics extracted from the routed wires. Only new and
# resized cells move; the signal nets are then routed again in full.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The scan inputs get hold margin for this repair: their budgets refer to the mean clock arrival,
# which in flat timing counts the slices' registers and lies about 30 ps earlier at SS than at the top
# alone, so their hold paths into the top's first chain flops were short there. Their min input delay
# is taken TOP_ECO_SCAN_IN_HOLD ps below the flow's, at the same reference pin.
set scan_in_hold $::env(TOP_ECO_SCAN_IN_HOLD)
if {$scan_in_hold > 0} {
  set stream [open $::env(RESULTS_DIR)/5_route.sdc]
  set sdc_text [read $stream]
  close $stream
  if {![regexp {set_input_delay (\S+) -clock \[get_clocks \{clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{scan_in\[0\]\}\]} \
          $sdc_text -> flow_min reference]} {
    error "eco: no min input delay of scan_in\[0\] in 5_route.sdc"
  }
  set scan_inputs [get_ports scan_in*]
  puts "min input delay of [llength $scan_inputs] scan inputs taken from $flow_min to [expr {$flow_min - $scan_in_hold}] ps"
  set_input_delay [expr {$flow_min - $scan_in_hold}] -clock clk -min -add_delay -reference_pin [get_pins $reference] $scan_inputs
}

# parasitics of the routed wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc eco_summary {label} {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "slew violations: [sta::max_slew_violation_count]; capacitance violations: [sta::max_capacitance_violation_count]"
}
eco_summary "before repair"

# cells that exist now keep their place, so that only new and resized cells move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 20 -cap_margin 10 -verbose
eco_summary "after slew and capacitance repair"

# For the hold repair both test controls are held at 0, as in the func mode of sign-off, which keeps
# it off the slices' scan_en pins (their setup is met in shift, where the period is 10 ns). The scan
# inputs (SI) of every flop keep their hold checks, so the chains are repaired as well. The slew
# repair above runs without it, since it leaves nets of constant value alone (478 scan enable pins).
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
eco_summary "after hold repair"
# resized cells move too, since they may now overlap a neighbour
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

# Detailed routing around the new cells with the old wires kept had 418,892 markers halfway through
# its first pass, against 2,415 at that point of the flow's own route, so every signal wire is
# removed and the nets are routed again from their guides.
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
    incr changed_insts
  }
}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr routed_nets
}
puts "new, resized or moved cells: $changed_insts; nets routed again: $routed_nets"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_repaired.odb

# The full route after this repair kept a single marker from its 8th pass to its 16th, at about
# 12 minutes a pass, and the router's default runs 64 passes, so it stops after 20.
source $::env(TLR_ROOT)/flow/tlr_top/pre_detail_route.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 20 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# the constraints stay the flow's: the case analysis and the margin above served this repair only
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
