# usage: make run RUN_SCRIPT=route_fix.tcl in the top's flow; 5_2_route_raw.odb to 5_2_route.odb
#
# The route stops after TOP_ROUTE_PASSES passes. This stage then mends what the routed wires show:
# nets that the route left with markers lose their wires and are routed again from their guides,
# with every other wire kept. With TOP_FIX_SLEW=1, slew and capacitance are also repaired on the
# parasitics extracted from the routed wires (the repair at global route met its estimates with a
# 20% margin, yet 30 pins on register-file nets were up to 435.8 ps at SS on the routed top of
# top-signoff-3), and the nets of every new, resized or moved cell get new guides from an
# incremental global route. That path is off: on the routed slice the same incremental route in
# a new session ended with congestion, left 5,790 nets with pins outside their guides, and the
# detailed route crashed (slice-fix, runs/slice-fix.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_raw.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Nets named in the route's markers. Blocking each marker's layer 0.25 um round it for this route
# only moved the markers (three, one of them a short to VDD, against two without blocks), so the
# nets are routed again as they are.
set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers 0
set names {}
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set name [string map {\\ {}} $name]
    if {$name ni $names && [[$block findNet $name] getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
}
close $stream
puts "route markers: $markers on [llength $names] signal nets: $names"
if {$markers > 0 && [llength $names] == 0} {
  error "route_fix: markers without a signal net in 5_route_drc.rpt"
}

set changed 0
if {$::env(TOP_FIX_SLEW)} {
  # parasitics of the routed wires at both corners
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

  # Slew and capacitance with both test controls free, as at global route: under case analysis
  # repair_design leaves nets of constant value alone. Cells that exist now keep their place.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  source $::env(TLR_ROOT)/flow/tlr_top/fastroute.tcl
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin $::env(TOP_FIX_SLEW_MARGIN) -cap_margin 10 -verbose
  fix_summary "after slew and capacitance repair"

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
  # repeaters that landed below the band on nets joining two columns move up into it, as at global
  # route (pre_global_route.tcl, which also lets the incremental route accept congestion)
  source $::env(TLR_ROOT)/flow/tlr_top/pre_global_route.tcl
  check_placement -verbose

  # nets of new, resized or moved cells join the marker nets
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set name [$net getName]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
}

set rerouted 0
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "new, resized or moved cells: $changed; nets routed again: $rerouted"
if {$::env(TOP_FIX_SLEW)} {
  global_route -end_incremental
}

if {$rerouted > 0} {
  source $::env(TLR_ROOT)/flow/tlr_top/pre_detail_route.tcl
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -droute_end_iter $::env(TOP_FIX_PASSES) -verbose 1
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
