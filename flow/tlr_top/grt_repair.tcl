# usage: make run RUN_SCRIPT=grt_repair.tcl in the top's flow; 5_1_grt_plain.odb to 5_1_grt.odb
#
# Repairs at global route, ahead of the detailed route: slew and capacitance, then hold at both
# corners, on parasitics estimated from the global routes. The flow's own repair after global
# route is skipped (top.mk): with scan_en free, its setup repair loops on the slices' scan_en
# pins, whose setup is met in shift. Repairing here, before the only detailed route, replaces
# a repair on the routed database, whose full reroute did not converge.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_plain.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The scan inputs get hold margin: their budgets refer to the mean clock arrival, which in flat
# timing counts the slices' registers and lies about 30 ps earlier at SS than at the top alone,
# so their hold paths into the top's first chain flops were short there. Their min input delay
# is taken TOP_ECO_SCAN_IN_HOLD ps below the flow's, at the same reference pin, for this repair.
set scan_in_hold $::env(TOP_ECO_SCAN_IN_HOLD)
if {$scan_in_hold > 0} {
  set stream [open $::env(RESULTS_DIR)/5_1_grt.sdc]
  set sdc_text [read $stream]
  close $stream
  if {![regexp {set_input_delay (\S+) -clock \[get_clocks \{clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{scan_in\[0\]\}\]} \
          $sdc_text -> flow_min reference]} {
    error "grt_repair: no min input delay of scan_in\[0\] in 5_1_grt.sdc"
  }
  set scan_inputs [get_ports scan_in*]
  puts "min input delay of [llength $scan_inputs] scan inputs taken from $flow_min to [expr {$flow_min - $scan_in_hold}] ps"
  set_input_delay [expr {$flow_min - $scan_in_hold}] -clock clk -min -add_delay -reference_pin [get_pins $reference] $scan_inputs
}

# Some input ports under S1 are routed up the west margin on M3 (36 ohm/um) rather than over S1 on
# M7, and their port buffers stand in the band at the far end. On top-build-4 five of them read up
# to 340 ps at the buffer input once extracted, on nets that only the port drives. Their buffers
# become BUFx12f here, ahead of the parasitics (a swap inside the incremental route stops the
# estimate, EST-0104), and move to the foot of the margin once the incremental route has begun, so
# that the port drives only the edge strip and each buffer drives the margin.
set s1 [[[ord::get_db_block] findInst u_slice1] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set west_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} continue
  set box [[lindex $bpins 0] getBBox]
  if {[$box yMax] > [$s1 yMin] || [$box xMin] < [$s1 xMin] || [$box xMax] > [$s1 xMax]} continue
  set net [$bterm getNet]
  if {[$net getSigType] eq "CLOCK"} continue
  set west 0
  foreach guide [$net getGuides] {
    set guide_box [$guide getBox]
    if {[$guide_box xMax] <= [$s1 xMin] && [$guide_box dy] > 50 * $dbu} {
      set west 1
    }
  }
  if {!$west} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $strong
      lappend west_buffers $inst
    }
  }
}
puts "input port buffers under S1 routed up the west margin: [llength $west_buffers] ([lmap inst $west_buffers { $inst getName }])"

estimate_parasitics -global_routing

proc repair_summary {label} {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "slew violations: [sta::max_slew_violation_count]; capacitance violations: [sta::max_capacitance_violation_count]"
}
repair_summary "before repair"

global_route -start_incremental

# the west margin's port buffers move to its foot
set core [[ord::get_db_block] getCoreArea]
set foot_x [expr {([$core xMin] + [$s1 xMin]) / 2}]
set foot_y [expr {[$s1 yMin] + round(1.0 * $dbu)}]
foreach inst $west_buffers {
  $inst setLocation $foot_x $foot_y
}

# A buffer at the foot whose farthest load lies more than TOP_MARGIN_REPEAT um of path away gets a
# BUFx12f repeater half way along the path up the margin and across. On top-build-6 two such nets
# of 180 um read 341 ps at the load once extracted, where the global-route estimate had them under
# the repair's 240 ps target: the estimate reads the margin's M3 wire low.
set repeated 0
detailed_placement
foreach inst $west_buffers {
  set net [[$inst findITerm Y] getNet]
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set path [expr {abs($x - $foot_x) + abs($y - $foot_y)}]
    if {$path > $far} {
      set far $path
      set far_x $x
      set far_y $y
    }
  }
  if {$far <= $::env(TOP_MARGIN_REPEAT) * $dbu} continue
  set half [expr {$far / 2}]
  set rise [expr {abs($far_y - $foot_y)}]
  if {$half <= $rise} {
    set x $foot_x
    set y [expr {$foot_y + ($far_y > $foot_y ? $half : -$half)}]
  } else {
    set x [expr {$foot_x + ($far_x > $foot_x ? $half - $rise : $rise - $half)}]
    set y $far_y
  }
  set name margin_repeater_$repeated
  insert_buffer -buffer_cell [$strong getName] -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_out
  puts [format "margin repeater %s for %s: farthest load %.1f um from the foot, placed at (%.1f, %.1f) um" \
    $name [$inst getName] [expr {double($far) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr repeated
}

# Slew first, with both test controls free: under case analysis repair_design leaves nets of
# constant value alone, and the scan enable pins of the top's flops (478 of them) then kept slews
# up to 625 ps at SS on the routed top.
# The design-wide 320 ps matches the limit that the slice's views give their input pins (before
# they had one, the broadcast response and mask nets ran unbuffered from one INVx3 to all four
# slices, at up to 716 ps at S3's pins once extracted). The margin of 25% (a 240 ps target) covers
# the routed top's extracted slews, which read up to 1.3 times the global-route estimate, except
# on the register-port nets that run on M7 over S1 (up to 1.9 times).
set_max_transition 320 [current_design]
repair_design -slew_margin 25 -cap_margin 10 -verbose
repair_summary "after slew and capacitance repair"

# For the hold repair both test controls are held at 0, as in the func mode of sign-off, which
# keeps it off the slices' scan_en pins (their setup is met in shift, where the period is 10 ns).
# The scan inputs (SI) of every flop keep their hold checks, so the chains are repaired as well.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# Setup in func mode first: on the top of top-build-3 the reset gating of tri1_valid missed setup
# by 31.9 ps at SS on the global routes (the AND gate at the end of the reset's repeaters).
repair_timing -setup -setup_margin 10 -verbose
repair_summary "after setup repair"
# The repair stalls on this top (see hold_fix.tcl), so it stops at TOP_GRT_HOLD_BUFFERS buffers, which
# it reports as an error (RSZ-0060); what it leaves gets one buffer per endpoint and round, except
# where setup has less than 40 ps.
set hold_cap [expr {100.0 * $::env(TOP_GRT_HOLD_BUFFERS) / [llength [[ord::get_db_block] getInsts]]}]
if {[catch {repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent $hold_cap -verbose} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "hold repair stopped at its cap of $::env(TOP_GRT_HOLD_BUFFERS) buffers"
}
repair_summary "after hold repair"
detailed_placement
source $::env(TLR_ROOT)/flow/tlr_top/hold_fix.tcl
hold_fix $::env(TOP_ECO_HOLD_MARGIN) BUFx2_ASAP7_75t_L 4 40
repair_summary "after the hold fix"
detailed_placement
check_placement -verbose

# repeaters that landed below the band on nets joining two columns move up into it (see
# pre_global_route.tcl, which also makes the incremental route accept congestion)
source $::env(TLR_ROOT)/flow/tlr_top/pre_global_route.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing
repair_summary "after the incremental route (test controls free)"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
