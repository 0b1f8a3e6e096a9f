# CHECK_ODB names the database and CHECK_LOGS the stage logs that read the constraints. Every failure is
# printed, and the script exits 1 after the last check.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set ::failures 0
proc check_fail {message} {
  incr ::failures
  puts "CHECK FAILED: $message"
}

# constraints that match nothing
# The project's SDC is read alone, not over the copy that the flow wrote, so that what it leaves out shows.
utl::teeStringBegin
read_sdc $::env(TLR_SDC_FILE)
set messages [utl::teeStringEnd]
foreach log $::env(CHECK_LOGS) {
  if {![file readable $log]} {
    check_fail "stage log $log cannot be read"
    continue
  }
  set stream [open $log]
  append messages [read $stream]
  close $stream
}
foreach line [split $messages "\n"] {
  if {[regexp {\[WARNING STA-[0-9]+\].*(not found|no valid objects)} $line]} {
    check_fail "constraint matches nothing: $line"
  }
}

# unconstrained endpoints and clocking
set setup_report $::env(OBJECTS_DIR)/check_setup.txt
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks > $setup_report]
set stream [open $setup_report]
set findings [string trim [read $stream]]
close $stream
if {!$clean || $findings ne ""} {
  check_fail "check_setup:\n$findings"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    check_fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    check_fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check_fail "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  check_fail "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 9]"
}

if {$::failures} {
  puts "global placement checks: $::failures failed"
  exit 1
}
puts "global placement checks: passed"
