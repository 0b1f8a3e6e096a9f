set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $report_dir

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing file '$path'"
  }
}

proc liberty_files {corner} {
  set lib_dir $::env(LIB_DIR)
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  foreach macro {fakeram7_128x64 fakeregfile_64x64 fakeram_256x128 fakeram7_256x32} {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# inputs
if {$corner ni {SS FF}} {
  fail "corner '$corner' is neither SS nor FF"
}
set netlists [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)]
set spefs {}
if {$::env(TOP_SPEF) ne "none" || $::env(SLICE_SPEF) ne "none"} {
  set spefs [list $::env(TOP_SPEF) $::env(SLICE_SPEF)]
}
set libraries [liberty_files $corner]
if {[llength $libraries] != 14} {
  fail "expected 10 cell and 4 macro Liberty files at $corner, found [llength $libraries]"
}
foreach path [concat $libraries $netlists $::env(SDC) $spefs] {
  require_file $path
}

# design
# Each session loads one corner, so that no view mixes slow and fast arcs.
foreach path $libraries {
  read_liberty $path
}
foreach path $netlists {
  read_verilog $path
}
link_design tlr_top

set slices [get_cells -quiet $slice_names]
if {[llength $slices] != 4} {
  fail "the top netlist has [llength $slices] of the instances $slice_names"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    fail "[get_full_name $slice] is linked to a view, not to the slice netlist"
  }
}

# black boxes
# Tap and filler cells have no Liberty view and no pins; any other cell without a view fails.
set unresolved 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [$cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell]] > 0} {
    incr unresolved
    puts "no Liberty view: [get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {$unresolved > 0} {
  fail "$unresolved instances have pins but no Liberty view"
}

# parasitics
if {[llength $spefs]} {
  set spef_log $report_dir/spef.log
  log_begin $spef_log
  read_spef $::env(TOP_SPEF)
  foreach slice $slice_names {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  report_parasitic_annotation -report_unannotated
  log_end
  set stream [open $spef_log]
  set spef_text [read $stream]
  close $stream
  set unread [regexp -all -line {^Warning.* line [0-9]+,} $spef_text]
  if {$unread > 0} {
    fail "$unread SPEF lines were not read (see $spef_log)"
  }
  # Drivers without loads (unused macro outputs, reserved port bits) have nothing to annotate.
  set unannotated 0
  set in_list 0
  foreach line [split $spef_text \n] {
    if {[string match "Found * unannotated drivers." $line]} {
      set in_list 1
      continue
    }
    if {[string match "Found *" $line]} {
      set in_list 0
    }
    if {!$in_list || [string trim $line] eq ""} {
      continue
    }
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
      puts "unannotated driver with loads: $name"
    }
  }
  if {$unannotated > 0} {
    fail "$unannotated loaded drivers have no parasitics"
  }
} else {
  puts "NOTE: no parasitics read; wire delays are zero"
}

# constraints
set ::env(SIGNOFF_MODE) $mode
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
# The top's SDC derates only its own macros. The slice's fakerams are typical-only too and get the slice's 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
