# The clock port behind a register's clock pin, traced back through clock gates (CLK), buffers and inverters.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# Chain index from scan_in to scan_out: {ok flops} or {failed reason}. Buffers that repair put between a
# flop and the next scan input, or at the ports, are passed through.
proc scan_trace {block index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    return [list failed "no scan_in or scan_out port"]
  }
  set out_net [$scan_out getNet]
  set net [$scan_in getNet]
  set flops {}
  while {1} {
    if {[llength $flops] > [llength [$block getInsts]]} {
      return [list failed "loops back on itself"]
    }
    set scan_inputs {}
    set reaches_out 0
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      if {$current eq "NULL"} {
        continue
      }
      if {$current eq $out_net} {
        set reaches_out 1
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend scan_inputs $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $scan_inputs] > 1} {
      return [list failed "net [$net getName] feeds [llength $scan_inputs] scan inputs"]
    } elseif {[llength $scan_inputs] == 1} {
      set flop [lindex $scan_inputs 0]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    } elseif {$reaches_out} {
      return [list ok $flops]
    } else {
      return [list failed "breaks at net [$net getName] after [llength $flops] flops"]
    }
  }
}
