# usage: openroad -exit ir_estimate.tcl with ODB, SOURCES (the power.sources lines that bumps.tcl
# writes), OUT (a folder) and FLOW_HOME in the environment
# The powers are those of sign-off's workload on the routed top, because the placed top has no
# activity of its own: every top cell at the top's mean density, each slice at its own sign-off
# figure, and each cache macro at the specification's power plus its Liberty power.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(OUT)

# Units come from a Liberty whose cells the top does not use (RVT), so that the timer adds no
# power of its own to the powers set below.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# resistances of the kit; M8 and M9 have none in the platform and take sign-off's
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# powers (W): top cells 8.71 mW over 2,992.5 um2 in sign-off's power check of the routed top
set cell_density 2.91e-6
set macro_power {tlr_slice 38.88e-3 fakeram_256x128 11.29e-3 fakeram7_256x32 7.28e-3}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $macro_power $name]} {
    set power [dict get $macro_power $name]
  } elseif {[$master getType] eq "CORE"} {
    set power [expr {$cell_density * [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
puts [format "power %.2f mW" [expr {1e3 * $total}]]

# sources: each point of power.sources as a small square on M9
set points {}
set rail ""
set handle [open $::env(SOURCES)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^sources\.(\w+)} $line -> rail]} continue
  if {[regexp {\["M9",\s*([\d.]+),\s*([\d.]+)\]} $line -> x y]} {
    dict lappend points $rail [list $x $y]
  }
}
close $handle

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach rail {VDD VSS} voltage [list $supply 0.0] {
  set vsrc $::env(OUT)/$rail.vsrc
  set handle [open $vsrc w]
  foreach point [dict get $points $rail] {
    puts $handle "[lindex $point 0], [lindex $point 1], 0.1, $voltage"
  }
  close $handle
  analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $::env(OUT)/$rail.voltage.csv
}

# worst drop of each rail, and at each macro and slice
set report [open $::env(OUT)/ir_estimate.txt w]
foreach rail {VDD VSS} reference [list $supply 0.0] {
  set worst 0.0
  set worst_name ""
  set blocks {}
  set handle [open $::env(OUT)/$rail.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {1e3 * abs($reference - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_name $name
    }
    if {[[[$block findInst $name] getMaster] isBlock]} {
      lappend blocks [format "%s %.1f" $name $drop]
    }
  }
  close $handle
  puts $report [format "%s worst drop %.2f mV (%.2f%%) at %s" $rail $worst [expr {100.0 * $worst / $supply / 1e3}] $worst_name]
  puts $report "  [join [lsort $blocks] {, }]"
}
close $report
puts [exec cat $::env(OUT)/ir_estimate.txt]
