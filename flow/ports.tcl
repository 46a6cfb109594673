# The registers behind a port, found through at most two cells of logic between them
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  set found {}
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isClocked] || [regexp {^(DFFASR|ICG|TAP)} $master] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[regexp {^(DFF|SDF)} $master]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend further [$other getNet]
          }
        }
      }
    }
    set nets $further
  }
  return [lsort -unique $found]
}
