set corner $::env(CORNER)
set lib_dir $::env(LIB_DIR)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdf $::env(SDF)
set stubs $::env(STUBS)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# libraries
# One file per group and flavour, the newest where the kit keeps two dates.
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {[llength $matches] == 0} {
      fail "no $group $vt Liberty at $corner in $lib_dir"
    }
    lappend libraries [lindex $matches end]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  lappend libraries $lib_dir/$macro.lib
}
set inputs [concat $libraries [list $stubs $netlist]]
if {$spef ne "none"} {
  lappend inputs $spef
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing file '$path'"
  }
}

# design
foreach path $libraries {
  read_liberty $path
}
read_verilog $stubs
read_verilog $netlist
link_design tlr_top

# cells without a view
# The hardened slices are read as empty modules with their own ports, so that the SPEF finds their pins.
set slices 0
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    if {[get_property $cell ref_name] ne "tlr_slice"} {
      fail "unexpected module [get_property $cell ref_name] at [get_full_name $cell]"
    }
    incr slices
  } elseif {[$cell liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $cell]] > 0} {
    fail "no Liberty view for [get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {$slices != 4} {
  fail "expected 4 slice instances, found $slices"
}

# parasitics
# A synthesized netlist has no SPEF, and its wires then have no delay.
if {$spef eq "none"} {
  puts "NOTE: no parasitics read, wire delays are zero"
} else {
  set spef_log [file rootname $sdf].spef.log
  log_begin $spef_log
  read_spef $spef
  report_parasitic_annotation -report_unannotated
  log_end
  set stream [open $spef_log]
  set spef_text [read $stream]
  close $stream
  set unread [regexp -all -line {^Warning.* line [0-9]+,} $spef_text]
  if {$unread > 0} {
    fail "$unread SPEF lines were not read (see $spef_log)"
  }

  # Drivers without loads have nothing to annotate, and any other unannotated driver fails.
  set loaded 0
  set listed 0
  foreach line [split $spef_text \n] {
    if {[string match "Found * unannotated drivers." $line]} {
      set listed 1
      continue
    }
    if {[string match "Found *" $line]} {
      set listed 0
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net eq "NULL"} {
      continue
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
      puts "unannotated driver with loads: $name"
    }
  }
  if {$loaded > 0} {
    fail "$loaded loaded drivers have no parasitics"
  }
}

# delays
# Preset and clear arcs are enabled, because OpenSTA leaves them out by default and writes them as 0,
# and the asynchronous clear of the reset synchronizers is a path this simulation depends on.
set sta_preset_clear_arcs_enabled 1
write_sdf -divider . -digits 4 -no_timestamp $sdf
puts "sdf: $sdf written for $corner"
