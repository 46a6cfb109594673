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

# Moves the buffer that buffer_ports put on each port to the core edge beside its pin, for the legalizer to
# settle. The legalizer keeps cells out of a region whose group they are not in, so the buffer joins the
# group of the cell on its other side, or it would be pushed along the band far from its pin.
proc place_port_buffers {block} {
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || ![llength [$bterm getBPins]]} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $net || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach neighbor [$other getITerms] {
        set group [[$neighbor getInst] getGroup]
        if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
          $group addInst $inst
        }
      }
    }
    incr moved
  }
  return $moved
}
