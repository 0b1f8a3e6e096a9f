# usage: tclsh slice_abstract.tcl OUTPUT_DIR [WIDTH HEIGHT]
# A stand-in for the hardened slice's views until the slice flow writes them. Its arcs are
# the slice's shares of the port budgets, with the slice's tree taken as balanced against
# the top's registers.

set out_dir [lindex $argv 0]
set width 85.050
set height 95.040
if {[llength $argv] >= 3} {
  set width [lindex $argv 1]
  set height [lindex $argv 2]
}
file mkdir $out_dir

# ports: name direction width group
set ports {
  test_mode    input  1   north_west
  scan_en      input  1   north_west
  scan_in      input  4   north_west
  scan_out     output 4   north_west
  rst_n        input  1   north_west
  asg_valid    input  1   north_west
  asg_bin      input  4   north_west
  asg_group    input  2   north_west
  asg_credit   output 1   north_west
  done         output 1   north_west
  done_group   output 2   north_west
  mreq_valid   output 1   north_west
  mreq_kind    output 1   north_west
  mreq_index   output 6   north_west
  mreq_group   output 2   north_west
  mreq_credit  input  1   north_west
  req_valid    output 1   north_west
  req_kind     output 2   north_west
  req_offset   output 16  north_west
  req_group    output 2   north_west
  req_tag      output 5   north_west
  req_credit   input  1   north_west
  msk_valid    input  1   north_west
  msk_error    input  1   north_west
  msk_data     input  64  north_west
  clk          input  1   north_center
  rsp_valid    input  1   north_east
  rsp_tag      input  5   north_east
  rsp_error    input  1   north_east
  rsp_data     input  256 north_east
  tri_valid    output 1   west
  tri_ready    input  1   west
  tri_data     output 216 west
}

# budget shares in ns (slice side of the 1.21 ns)
set share_band 0.210
set share_triangle 0.485
set share_test 0.100
proc share_of {name} {
  global share_band share_triangle share_test
  if {[string match tri_* $name]} { return $share_triangle }
  if {$name in {test_mode scan_en scan_in scan_out rst_n}} { return $share_test }
  return $share_band
}

# expand buses into bits per group
set bits [dict create north_west {} north_center {} north_east {} west {}]
foreach {name direction bus_width group} $ports {
  if {$bus_width == 1} {
    dict lappend bits $group [list $name $direction]
  } else {
    for {set i 0} {$i < $bus_width} {incr i} {
      dict lappend bits $group [list "$name\[$i\]" $direction]
    }
  }
}

proc spread {count from to grid} {
  set positions {}
  if {$count == 1} { return [list [expr {round(($from + $to) / 2.0 / $grid) * $grid}]] }
  set step [expr {($to - $from) / ($count - 1)}]
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {round(($from + $i * $step) / $grid) * $grid}]
  }
  return $positions
}

set pin_length 0.192
set pin_shapes {}

# north edge on M5, interface to the west of the clock, responses to the east
set half [expr {$width / 2.0}]
set north_y0 [expr {$height - $pin_length}]
foreach {group from to} [list north_west 1.0 [expr {$half - 1.0}] north_center $half $half \
                              north_east [expr {$half + 1.0}] [expr {$width - 1.0}]] {
  set list [dict get $bits $group]
  foreach bit $list x [spread [llength $list] $from $to 0.048] {
    lappend pin_shapes [list {*}$bit M5 [expr {$x - 0.012}] $north_y0 [expr {$x + 0.012}] $height]
  }
}

# triangle pins on the lower third of the west edge on M4
set list [dict get $bits west]
foreach bit $list y [spread [llength $list] 0.6 [expr {$height / 3.0 - 0.6}] 0.048] {
  lappend pin_shapes [list {*}$bit M4 0.0 [expr {$y - 0.012}] $pin_length [expr {$y + 0.012}]]
}

# supply straps on M6 as in the slice grid
set strap_width 0.288
set strap_pitch 5.4
set strap_offset 0.513
set strap_gap 0.096
set straps {VDD {} VSS {}}
for {set y $strap_offset} {$y + 2 * $strap_width + $strap_gap < $height} {set y [expr {$y + $strap_pitch}]} {
  dict lappend straps VDD [list $y [expr {$y + $strap_width}]]
  set y_ground [expr {$y + $strap_width + $strap_gap}]
  dict lappend straps VSS [list $y_ground [expr {$y_ground + $strap_width}]]
}

proc fmt {value} { return [format %.3f $value] }

# lef
set lef [open $out_dir/tlr_slice.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO tlr_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN tlr_slice 0 0 ;"
puts $lef "  SIZE [fmt $width] BY [fmt $height] ;\n  SYMMETRY X Y ;"
foreach shape $pin_shapes {
  lassign $shape name direction layer x0 y0 x1 y1
  set use SIGNAL
  if {$name eq "clk"} { set use CLOCK }
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;"
  puts $lef "    PORT\n      LAYER $layer ;\n        RECT [fmt $x0] [fmt $y0] [fmt $x1] [fmt $y1] ;\n    END\n  END $name"
}
foreach net {VDD VSS} use {POWER GROUND} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  foreach band [dict get $straps $net] {
    lassign $band y0 y1
    puts $lef "        RECT 0.000 [fmt $y0] [fmt $width] [fmt $y1] ;"
  }
  puts $lef "    END\n  END $net"
}

# obstructions leave a pin-length strip along the pin edges open and cover the supply straps
set keep [expr {$pin_length + 0.1}]
puts $lef "  OBS"
foreach layer {M1 M2 M3 M6} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 [fmt $width] [fmt $height] ;"
}
puts $lef "    LAYER M4 ;\n      RECT [fmt $keep] 0.000 [fmt $width] [fmt $height] ;"
puts $lef "    LAYER M5 ;\n      RECT 0.000 0.000 [fmt $width] [fmt [expr {$height - $keep}]] ;"
puts $lef "  END\nEND tlr_slice\n\nEND LIBRARY"
close $lef

# liberty, one file a corner
proc write_liberty {file corner scale} {
  global ports width height
  set lib [open $file w]
  puts $lib "library (tlr_slice_$corner) \{"
  puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ns\";\n  voltage_unit : \"1V\";\n  current_unit : \"1uA\";"
  puts $lib "  leakage_power_unit : \"1uW\";\n  capacitive_load_unit (1,pf);\n  pulling_resistance_unit : \"1kohm\";"
  puts $lib "  nom_process : 1;\n  nom_temperature : 25;\n  nom_voltage : 0.7;"
  foreach item {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} { puts $lib "  $item : 20;" }
  foreach item {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} { puts $lib "  $item : 80;" }
  foreach item {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
    puts $lib "  $item : 50;"
  }
  puts $lib "  lu_table_template (load_template) \{\n    variable_1 : total_output_net_capacitance;\n    index_1 (\"0.001, 0.050\");\n  \}"
  set bus_widths {}
  foreach {name direction bus_width group} $ports {
    if {$bus_width > 1} { lappend bus_widths $bus_width }
  }
  foreach bus_width [lsort -integer -unique $bus_widths] {
    puts $lib "  type (bus_$bus_width) \{\n    base_type : array;\n    data_type : bit;\n    bit_width : $bus_width;"
    puts $lib "    bit_from : [expr {$bus_width - 1}];\n    bit_to : 0;\n    downto : true;\n  \}"
  }
  puts $lib "  cell (tlr_slice) \{\n    area : [format %.3f [expr {$width * $height}]];\n    interface_timing : true;"
  puts $lib "    dont_use : true;\n    dont_touch : true;"
  puts $lib "    pin (clk) \{\n      direction : input;\n      clock : true;\n      capacitance : 0.002;\n    \}"
  foreach {name direction bus_width group} $ports {
    if {$name eq "clk"} continue
    set share [expr {[share_of $name] * $scale}]
    if {$bus_width > 1} {
      puts $lib "    bus ($name) \{\n      bus_type : bus_$bus_width;"
    } else {
      puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction;"
    if {$direction eq "input"} {
      puts $lib "      capacitance : 0.0006;"
      puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : setup_rising;"
      puts $lib "        rise_constraint (scalar) \{ values (\"[format %.3f $share]\"); \}"
      puts $lib "        fall_constraint (scalar) \{ values (\"[format %.3f $share]\"); \}\n      \}"
      puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : hold_rising;"
      puts $lib "        rise_constraint (scalar) \{ values (\"0.000\"); \}"
      puts $lib "        fall_constraint (scalar) \{ values (\"0.000\"); \}\n      \}"
    } else {
      set slope [expr {0.8 * $scale}]
      set light [format %.3f $share]
      set heavy [format %.3f [expr {$share + 0.049 * $slope}]]
      puts $lib "      max_capacitance : 0.050;"
      puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;\n        timing_sense : non_unate;"
      foreach arc {cell_rise cell_fall} {
        puts $lib "        $arc (load_template) \{ index_1 (\"0.001, 0.050\"); values (\"$light, $heavy\"); \}"
      }
      foreach arc {rise_transition fall_transition} {
        puts $lib "        $arc (load_template) \{ index_1 (\"0.001, 0.050\"); values (\"[format %.3f [expr {0.012 * $scale}]], [format %.3f [expr {0.090 * $scale}]]\"); \}"
      }
      puts $lib "      \}"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}

write_liberty $out_dir/tlr_slice_slow.lib slow 1.0
write_liberty $out_dir/tlr_slice_fast.lib fast 0.6
