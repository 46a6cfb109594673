source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl
source flow/ports.tcl

source flow/lefs.tcl
if {[info exists ::env(CHECK_DEF)]} {
  read_def $::env(CHECK_DEF)
} else {
  read_def $results_dir/placed.def
}
read_constraints $func_sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Deliberate damage for the check's own failure case
if {[info exists ::env(CHECK_EDITS)]} {
  source $::env(CHECK_EDITS)
}

proc result {name failed detail} {
  global failures
  if {$failed} {
    incr failures
    puts "check $name FAIL: $detail"
  } else {
    puts "check $name pass: $detail"
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc overlaps {box left bottom right top} {
  expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
set aspect [expr {double([$core dy]) / [$core dx]}]
result utilization [expr {$utilization < $core_utilization - 0.01 || $utilization > $utilization_limit}] \
  [format "%.1f%% of %.0f um2, between %.0f%% and %.0f%%" [expr {100 * $utilization}] $core_area [expr {100 * $core_utilization}] [expr {100 * $utilization_limit}]]

# OUTLINE
# The core and die are the constants fixed at RTL freeze, and the die is 2:1 wide east-west
set core_width [expr {$core_sites * 0.054}]
set core_height [expr {$core_rows * 0.270}]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_aspect [expr {$die_width / $die_height}]
set outline_wrong [expr {abs([microns [$core dx]] - $core_width) > 0.001 || abs([microns [$core dy]] - $core_height) > 0.001 ||
  abs($die_width - $core_width - 2 * $core_margin) > 0.001 || abs($die_height - $core_height - 2 * $core_margin) > 0.001}]
result outline $outline_wrong [format "core %.1f x %.1f um (fixed %.1f x %.1f), die %.1f x %.1f um" \
  [microns [$core dx]] [microns [$core dy]] $core_width $core_height $die_width $die_height]
result aspect [expr {abs($aspect - $core_aspect) > 0.02 || $die_aspect < 1.9 || $die_aspect > 2.1}] \
  [format "core height over width %.3f, die width over height %.3f (1.9 to 2.1)" $aspect $die_aspect]

# MACROS
# Every macro is fixed inside the core, overlaps no other, and takes one of its master's two orientations, so that
# a pair's pins face its channel and the read pins lie at the planned end
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] leaves the core"
  }
  if {[$inst getOrient] ni [dict get $macro_orientations [[$inst getMaster] getName]]} {
    lappend bad "[$inst getName] is [$inst getOrient]"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macros [llength $bad] "[llength $macros] macros[expr {[llength $bad] ? ", [lindex $bad 0]" : ""}]"

# Each ring and receive-buffer macro, and each error log macro of a paired log, faces a partner across a channel
# of the planned width, which snapping to the placement grid can widen by up to two steps. Ring macros of one
# lane share their write data and face across the lane channel; the third banks of two lanes face across the
# wider one.
proc pin_side {inst} {
  expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}
# The net that a pin's net is buffered from, since placement repair splits the shared write data nets
proc source_net {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
proc planned_channel {inst other} {
  global ring_master rx_buffer_master error_log_master ring_channel rx_buffer_channel error_log_channel
  switch [[$inst getMaster] getName] \
    $ring_master {
      if {[source_net [[$inst findITerm {wd_in[0]}] getNet]] eq [source_net [[$other findITerm {wd_in[0]}] getNet]]} {
        return $ring_channel
      }
      return [expr {[info exists ::ring_lane_channel] ? $::ring_lane_channel : -1}]
    } \
    $rx_buffer_master {
      return $rx_buffer_channel
    } \
    $error_log_master {
      return $error_log_channel
    }
}
set channel_rounding [expr {2 * 0.432}]
set paired_masters [list $ring_master $rx_buffer_master]
if {$macro_layout ne "single_row"} {
  lappend paired_masters $error_log_master
}
set bad {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master ni $paired_masters} {
    continue
  }
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [[$other getMaster] getName] ne $master || [$other_box yMin] != [$box yMin] ||
        [pin_side $inst] eq [pin_side $other]} {
      continue
    }
    if {[pin_side $inst] eq "east"} {
      set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
    } else {
      set gap [microns [expr {[$box xMin] - [$other_box xMax]}]]
    }
    set channel [planned_channel $inst $other]
    if {$gap >= $channel - 0.01 && $gap <= $channel + $channel_rounding} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    lappend bad [$inst getName]
  }
}
result facing_pairs [llength $bad] "[expr {[llength $bad] ? "no partner across a channel for [lindex $bad 0]" : "every paired macro faces its partner"}]"

# ROWS
# The ring stands in one row. Where the receive buffer and error log stand over it, they leave the ring's rows
# and both halos.
set bad {}
set ring_bottoms {}
set ring_top 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $ring_master} {
    dict set ring_bottoms [[$inst getBBox] yMin] 1
    set ring_top [expr {max($ring_top, [[$inst getBBox] yMax])}]
  }
}
if {[dict size $ring_bottoms] != 1} {
  lappend bad "the ring macros stand at [dict size $ring_bottoms] heights"
}
if {$macro_layout eq "buffers_over_ring"} {
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $ring_master && [[$inst getBBox] yMin] < $ring_top + round(2 * $macro_halo * $dbu)} {
      lappend bad "[$inst getName] reaches into the ring row"
    }
  }
}
result macro_rows [llength $bad] "[expr {[llength $bad] ? [lindex $bad 0] : "the ring in one row, at [format %.2f [microns [lindex [dict keys $ring_bottoms] 0]]] um"}]"

# The macro row leaves the planned band of rows above it
set highest [$core yMin]
foreach inst $macros {
  set highest [expr {max($highest, [[$inst getBBox] yMax])}]
}
set band [microns [expr {[$core yMax] - $highest}]]
result north_band [expr {$band < $north_band - 0.01}] [format "%.2f um of rows above the macros, planned %.1f" $band $north_band]

# KEEP-OUTS
# No cell lies in a channel or in a macro's halo
set bad {}
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst $cells {
  if {![$inst isPlaced]} {
    lappend bad "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    if {[overlaps $box {*}$keep_out]} {
      lappend bad "[$inst getName] lies in a keep-out"
      break
    }
  }
}
# One channel a facing pair, and in the single row one for each error log macro, which faces the back of the ring
set planned_channels [expr {$ring_macros / 2 + $rx_buffer_macros / 2 + ($macro_layout eq "single_row" ? $error_log_macros : $error_log_macros / 2)}]
if {[llength [$block getBlockages]] != $planned_channels} {
  lappend bad "[llength [$block getBlockages]] channel blockages, planned $planned_channels"
}
result keep_outs [llength $bad] "[llength $keep_outs] keep-outs[expr {[llength $bad] ? ", [llength $bad] cells in them, such as [lindex $bad 0]" : " hold no cell"}]"

# PIN SIDES
set bad {}
set counted 0
foreach {edge patterns from to} $pin_groups {
  foreach pattern $patterns {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr counted
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $edge {
        south { set along $x; set on_edge [expr {[$box yMin] == [$die yMin]}]; set length [microns [$die dx]] }
        north { set along $x; set on_edge [expr {[$box yMax] == [$die yMax]}]; set length [microns [$die dx]] }
        west { set along $y; set on_edge [expr {[$box xMin] == [$die xMin]}]; set length [microns [$die dy]] }
        east { set along $y; set on_edge [expr {[$box xMax] == [$die xMax]}]; set length [microns [$die dy]] }
      }
      set end [expr {$to < 0 ? $length + $to : $to}]
      if {!$on_edge || $along < $from - 0.1 || $along > $end + 0.1} {
        lappend bad "[$bterm getName] at [format {%.2f %.2f} $x $y], not on the $edge edge between $from and [format %.1f $end]"
      }
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$counted != $signal_ports} {
  lappend bad "$counted of $signal_ports ports have a planned edge"
}
result pin_sides [llength $bad] "$counted ports[expr {[llength $bad] ? ", [lindex $bad 0]" : " on their planned edges"}]"

# ROUTING LAYERS
# Signal pins stay at or below the top signal layer, and the supply pins are on the top supply layer
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set bad {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} {
          lappend bad "supply pin [$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend bad "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
lassign [split $signal_layers -] lowest_signal highest_signal
if {[[$tech findLayer $highest_signal] getRoutingLevel] > $top_level} {
  lappend bad "the flow routes signals up to $highest_signal"
}
# M6 and M7 carry only the supply via stacks, whose landings are no longer than an M8 strap is wide
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7} && max([microns [$box getDX]], [microns [$box getDY]]) > $m8_width + 0.1} {
        lappend bad "[$net getName] has a strap on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
result routing_layers [llength $bad] "[expr {[llength $bad] ? [lindex $bad 0] : "signals up to $top_signal_layer, supply pins on $supply_pin_layer, no straps on M6 or M7"}]"

# SCAN CHAINS
# Each chain runs from its scan_in through SI and QN to its scan_out, within one clock domain
set domain_of {}
foreach {clock count} $scan_chains {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain_of [[$block findInst [get_full_name $cell]] getName] $clock
  }
}
set planned {}
foreach {clock count} $scan_chains {
  lappend planned {*}[lrepeat $count $clock]
}
# Buffers and inverters, whatever their names, have one signal input and one output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    switch [$mterm getSigType] {
      POWER - GROUND { }
      default {
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
      }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# The next scan flop on a net, through the buffers and inverters that repair may have put on it
proc next_in_chain {net} {
  set level [list $net]
  for {set depth 0} {$depth < 16 && [llength $level]} {incr depth} {
    set further {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list [$iterm getInst] $net]
        }
        if {[is_repeater [$iterm getInst]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set level $further
  }
  return {}
}

# Whether a net reaches a port, through buffers and inverters
proc reaches_port {net bterm} {
  set level [list $net]
  for {set depth 0} {$depth < 16 && [llength $level]} {incr depth} {
    set further {}
    foreach net $level {
      if {$bterm in [$net getBTerms]} {
        return 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set level $further
  }
  return 0
}

set bad {}
set chained {}
set chain 0
foreach clock $planned {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set domains {}
  while {$net ne "NULL"} {
    lassign [next_in_chain $net] next
    if {$next eq "" || [dict exists $chained [$next getName]]} {
      break
    }
    dict set chained [$next getName] $chain
    lappend domains [expr {[dict exists $domain_of [$next getName]] ? [dict get $domain_of [$next getName]] : "none"}]
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$length == 0 || ![reaches_port $net $scan_out]} {
    lappend bad "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[lsort -unique $domains] ne [list $clock]} {
    lappend bad "chain $chain mixes [lsort -unique $domains], planned $clock"
  } elseif {[string match {*.stage1*} [$last getName]]} {
    lappend bad "chain $chain ends on synchronizer stage [$last getName]"
  }
  puts "chain $chain: $clock, $length flops"
  incr chain
}
set loose 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  lappend bad "$loose scan flops are in no chain"
}
result scan_chains [llength $bad] "[llength $planned] chains over [dict size $chained] flops[expr {[llength $bad] ? ", [lindex $bad 0]" : ""}]"

# PORT REGISTERS
# The register behind each data port lies near its pin
set bad {}
set farthest 0.0
set measured 0
set by_interface {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(phy_rx_data|phy_tx_data|pl_tx_data|pl_cfg_rsp_data|fab_rx_data|ha_in_data|ha_out_data)\[} [$bterm getName]]} {
    continue
  }
  set register [lindex [port_registers $bterm] 0]
  if {$register eq ""} {
    continue
  }
  incr measured
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set box [$register getBBox]
  set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
  set farthest [expr {max($farthest, $distance)}]
  regexp {^[a-z_]+} [$bterm getName] interface
  dict set by_interface $interface [expr {max($distance, [dict exists $by_interface $interface] ? [dict get $by_interface $interface] : 0)}]
  if {$distance > $port_register_reach} {
    lappend bad [format "%s %.1f um from %s" [$register getName] $distance [$bterm getName]]
  }
}
if {!$measured} {
  lappend bad "no port register was found"
}
dict for {interface distance} $by_interface {
  puts [format "port registers of %s: farthest %.1f um" $interface $distance]
}
result port_registers [llength $bad] [format "%d port registers, farthest %.1f um, limit %.0f%s" $measured $farthest $port_register_reach [expr {[llength $bad] ? ", [llength $bad] beyond it, such as [lindex $bad 0]" : ""}]]

if {$failures} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks pass"
