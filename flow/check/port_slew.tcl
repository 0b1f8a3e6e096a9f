set limit 320.0

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach variable {ODB SPEF SLICE_LIB SDC LIB_DIR} {
  if {![file readable $::env($variable)]} {
    fail "missing $variable '$::env($variable)'"
  }
}

# libraries
foreach vt {LVT SLVT} {
  set libraries [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
  if {[llength $libraries] == 0} {
    fail "no $vt Liberty at SS in $::env(LIB_DIR)"
  }
  foreach library $libraries {
    read_liberty $library
  }
}
read_liberty $::env(LIB_DIR)/fakeram_256x128.lib
read_liberty $::env(LIB_DIR)/fakeram7_256x32.lib
read_liberty $::env(SLICE_LIB)

read_db $::env(ODB)
set mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Sign-off's electrical check reads cell pins only, so the output ports' own slew into the
# constraints' load is listed here.
set over 0
set worst 0.0
set worst_port ""
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  if {$slew > $limit} {
    incr over
    puts [format "over %-16s %6.1f ps" $name $slew]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_port $name
  }
}
puts [format "outputs over %.0f ps at SS: %d; worst %s %.1f ps" $limit $over $worst_port $worst]
