source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit 600.0
set skew_limit 100.0

if {!$propagated} {
  fail "the clock report needs propagated clocks, and CLOCKS is $::env(CLOCKS)"
}

# Arrivals are taken without the OCV derates, which flat timing applies to the same tree.
unset_timing_derate

# slice port registers
# Every slice port but tri_ready is registered, at most behind buffers and inverters, so the port registers are
# found by walking through those from each port.
proc port_registers {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    set cell [$pin instance]
    set view [$cell liberty_cell]
    if {$view eq "NULL"} {
      continue
    }
    if {[get_property $view is_buffer] || [get_property $view is_inverter]} {
      set other [get_pins -of_objects $cell -filter "direction == [expr {$direction eq "input" ? "output" : "input"}]"]
      lappend found {*}[port_registers [get_nets -of_objects $other] $direction]
    } else {
      lappend found {*}[lmap clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        get_full_name $clock_pin
      }]
    }
  }
  return $found
}

set port_sinks {}
foreach slice $slice_names {
  foreach port [get_pins $slice/*] {
    set name [get_full_name $port]
    if {[regexp {/(clk|test_mode|scan_en|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$} $name]} {
      continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    foreach clock_pin [port_registers [get_nets $name] $direction] {
      dict set port_sinks $clock_pin 1
    }
  }
}

# sinks by group
set sources {}
foreach clock [all_clocks] {
  set source [sta::find_pin [get_full_name [lindex [get_property $clock sources] 0]]]
  dict set sources [get_name $clock] [get_property $source arrival_max_rise]
}
set groups {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    incr unclocked
    puts "clock pin with clocks {$clocks}: [get_full_name $pin]"
    continue
  }
  set name [get_full_name $pin]
  set cell [get_property [$pin instance] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    puts "clock pin without a rising edge: [get_full_name $pin]"
    continue
  }
  set delay [expr {$arrival - [dict get $sources $clocks]}]
  set memory [string match fake* $cell]
  if {[regexp {^(u_slice[0-9])/} $name -> slice]} {
    dict lappend groups $slice $delay
    if {$memory} {
      dict lappend groups "slice SRAMs" $delay
    }
  } elseif {$cell eq "fakeram_256x128"} {
    dict lappend groups "cache data macros" $delay
  } elseif {$cell eq "fakeram7_256x32"} {
    dict lappend groups "cache tag macro" $delay
  } elseif {$clocks eq "reg_clk"} {
    dict lappend groups "reg_clk registers" $delay
  } else {
    dict lappend groups "top core registers" $delay
  }
  if {[dict exists $port_sinks $name] || (![string match u_slice* $name] && $clocks eq "clk")} {
    dict lappend groups "slice port registers, top registers and macros" $delay
  }
  if {[dict exists $port_sinks $name]} {
    dict lappend groups "slice port registers" $delay
  }
  if {$clocks eq "clk"} {
    dict lappend groups "clk, block" $delay
  }
}

# table
set order [list u_slice0 u_slice1 u_slice2 u_slice3 "slice SRAMs" "slice port registers" "cache data macros" \
  "cache tag macro" "top core registers" "slice port registers, top registers and macros" "clk, block" \
  "reg_clk registers"]
set lines [list "clock insertion from the block clock pin, mode $mode, corner $corner, without OCV derates (ps)"]
lappend lines [format "%-48s %7s %8s %8s %8s %8s" group sinks min mean max skew]
set failures {}
if {$unclocked} {
  lappend failures "$unclocked clock pins have no single clock or no rising edge"
}
foreach group $order {
  if {![dict exists $groups $group]} {
    lappend failures "no sink in group '$group'"
    continue
  }
  set delays [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  lappend lines [format "%-48s %7d %8.1f %8.1f %8.1f %8.1f" $group [llength $delays] $low $mean $high [expr {$high - $low}]]
  if {$high > $insertion_limit} {
    lappend failures [format "%s: insertion %.1f ps over %.0f ps" $group $high $insertion_limit]
  }
  if {$group in {"clk, block" "reg_clk registers"} && $high - $low > $skew_limit} {
    lappend failures [format "%s: skew %.1f ps over %.0f ps" $group [expr {$high - $low}] $skew_limit]
  }
}
set stream [open $report_dir/clock_$corner.txt w]
foreach line [concat $lines [lmap failure $failures { string cat "FAIL: " $failure }]] {
  puts $line
  puts $stream $line
}
close $stream
if {[llength $failures]} {
  exit 1
}
puts PASS
