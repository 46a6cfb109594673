source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl

# The shift mode is repaired in a second session on the functional result
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set from [dict get {func cts shift hold_func} $mode]
set to [dict get {func hold_func shift hold} $mode]

read_db $results_dir/$from.odb
set ::clock_tree_built 1
set_mode $mode
read_constraints [dict get $mode_sdc $mode] [list $mode slow fast]
guard_sram_hold
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
eval $wire_estimate_setup
set_routing_layers -signal $signal_layers
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
# The delay cells, which the platform bars with the other small cells, take far less area for hold than buffers
unset_dont_use [get_lib_cells $hold_delay_cells]
estimate_parasitics -placement

# SCAN CLOCK WIRE
# scan_clk is a constant in functional mode, so the tree left its wire to the two clock muxes unbuffered. The
# repair takes every net that the clock reaches, so the nets of both trees are held for it: a buffer on a long
# tree net would delay its leaves in both modes.
if {$mode eq "shift"} {
  set scan_wire [[[ord::get_db_block] findBTerm scan_clk] getNet]
  set tree_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && $net ne $scan_wire && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend tree_nets $net
    }
  }
  repair_clock_nets
  foreach net $tree_nets {
    $net setDoNotTouch 0
  }
  detailed_placement
  estimate_parasitics -placement
}

# SCAN CLOCK BALANCE
# In scan shift scan_clk drives both trees, and the scan port budgets count from the mean arrival over both. The
# fclk tree is shallower, so without a delay on its branch the fclk port registers are clocked early, and every
# ha_out_data and fab_rx output takes hold cells that then cost setup in functional mode. Buffers on the scan_clk
# input of the earlier tree's mux close the gap, which leaves functional mode untouched.
if {$mode eq "shift"} {
  set block [ord::get_db_block]
  proc clock_mux_of {block port} {
    set net [[$block findBTerm $port] getNet]
    while 1 {
      set mux ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set mux [$iterm getInst]
        }
      }
      if {![string match BUF* [[$mux getMaster] getName]]} {
        return $mux
      }
      set net [[$mux findITerm Y] getNet]
    }
  }
  proc registers_behind {mux} {
    set pending {}
    set registers {}
    foreach iterm [$mux getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master]} {
          set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
          if {[$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict set registers [string map {\\ ""} "[$inst getName]/CLK"] 1
        }
      }
    }
    return $registers
  }
  proc mean_late_arrival {registers} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
      if {[dict exists $registers [get_full_name $pin]]} {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
    expr {$sum / $count}
  }
  proc driven_from_port {net port} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return 0
      }
      set net [[$driver findITerm A] getNet]
    }
    return 0
  }

  # The mux is an and-or cell that may take scan_clk on more than one pin, and every one goes behind the buffers
  proc scan_inputs_of {mux} {
    set found {}
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal] && [driven_from_port [$iterm getNet] scan_clk]} {
        lappend found $iterm
      }
    }
    if {![llength $found]} {
      error "hold: no scan_clk input on the clock mux [$mux getName]"
    }
    return $found
  }

  # The registers that the skew schedule moves are left out of the means, so that they keep their offset in shift
  proc unscheduled {registers clock} {
    global skew_schedule
    foreach pattern [planned_offset_patterns $skew_schedule $clock] {
      foreach pin [dict keys $registers] {
        if {[string match $pattern $pin]} {
          dict unset registers $pin
        }
      }
    }
    return $registers
  }

  set lclk_mux [clock_mux_of $block lclk]
  set fclk_mux [clock_mux_of $block fclk]
  set lclk_registers [unscheduled [registers_behind $lclk_mux] lclk]
  set fclk_registers [unscheduled [registers_behind $fclk_mux] fclk]

  # The later tree's mux gets no buffer: the earlier one's scan_clk input is delayed until the means meet
  set balance_master [[ord::get_db] findMaster $scan_balance_buffer]
  # The product may ask for the fclk registers to see scan_clk a little before the lclk registers, where the fclk
  # input ports need more shift hold than their functional setup can give in delay cells
  set gap [expr {[mean_late_arrival $lclk_registers] - [mean_late_arrival $fclk_registers] - $scan_fclk_lead}]
  puts [format "hold: scan_clk reaches the fclk registers %.1f ps before the lclk registers, %.1f ps asked" [expr {$gap + $scan_fclk_lead}] $scan_fclk_lead]
  set delayed [expr {$gap > 0 ? $fclk_mux : $lclk_mux}]
  set sign [expr {$gap > 0 ? 1 : -1}]
  set scan_pins [scan_inputs_of $delayed]
  # A mux that the tree stage holds as it is takes the buffers on its scan_clk pins all the same
  set mux_kept [$delayed isDoNotTouch]
  $delayed setDoNotTouch 0
  lassign [$delayed getLocation] mux_x mux_y
  set balance_cells {}
  for {set index 0} {$index < $scan_balance_limit && $sign * $gap > $scan_balance_step / 2} {incr index} {
    set buffer [odb::dbInst_create $block $balance_master "scan_balance_$index"]
    set net [odb::dbNet_create $block "scan_balance_${index}_net"]
    set feed [[lindex $scan_pins 0] getNet]
    foreach pin $scan_pins {
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    lappend balance_cells $buffer $net
    estimate_parasitics -placement
    set new_gap [expr {[mean_late_arrival $lclk_registers] - [mean_late_arrival $fclk_registers] - $scan_fclk_lead}]
    set scan_balance_step [expr {abs($gap - $new_gap)}]
    set gap $new_gap
    puts [format "hold: scan balance buffer %d on [$delayed getName], %.1f ps from the asked gap" $index $gap]
  }
  # The product may name cells for the last buffer, which is given the one that lands nearest the asked gap, so that
  # the balance is not left up to half a buffer's step (about 8 ps) from it
  if {[llength $balance_cells] && [llength $scan_balance_trim_cells]} {
    set last [lindex $balance_cells end-1]
    set best ""
    foreach name $scan_balance_trim_cells {
      $last swapMaster [[ord::get_db] findMaster $name]
      set trial [expr {[mean_late_arrival $lclk_registers] - [mean_late_arrival $fclk_registers] - $scan_fclk_lead}]
      if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
        set best [list $name $trial]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "hold: scan balance buffer %d takes %s, %.1f ps from the asked gap" [expr {[llength $balance_cells] / 2 - 1}] {*}$best]
  }
  $delayed setDoNotTouch $mux_kept
  # Later repairs would take the buffers out again as needless ones
  foreach object $balance_cells {
    $object setDoNotTouch 1
  }
  detailed_placement
  estimate_parasitics -placement
}

# HOLD REPAIR
# Setup is held at the slow corner while buffers are added for hold at both. In scan shift the functional mode is
# timed too, so that no delay cell for shift hold takes functional setup.
if {$mode eq "shift"} {
  read_second_mode shift func
  estimate_parasitics -placement
}
apply_port_delays
report_worst_slack -min -digits 1
set setup_before [worst_slack -max -corner slow]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}$hold_repair_options
detailed_placement
estimate_parasitics -placement

# The delay cells are weak, and a long wire behind one breaks the slew limit once it is routed
repair_design -slew_margin $hold_slew_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}$hold_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SETUP AFTER HOLD
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  detailed_placement
  estimate_parasitics -placement
}
foreach scene $timing_scenes {
  puts "hold: $mode $scene setup [format %.1f [worst_slack -max -corner $scene]] hold [format %.1f [worst_slack -min -corner $scene]]"
}

# The delay cells must not cost slow-corner setup below the margin
set setup_after [worst_slack -max -corner slow]
if {$setup_after < min($setup_before, $setup_margin)} {
  error [format "hold: %s slow-corner setup fell from %.1f to %.1f ps" $mode $setup_before $setup_after]
}

global_connect
write_db $results_dir/$to.odb
write_def $results_dir/$to.def
