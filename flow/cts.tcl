source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl

read_db $results_dir/placed.odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
unset_dont_use [get_lib_cells [concat $clock_root_buffer $clock_buffers]]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

set block [ord::get_db_block]
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM CLOCK PINS
# The SRAM clock pins leave their nets before the tree is built, so that the tree builder does not give
# the macros a tree of their own, and they are hung on the register tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off their nets"

# PORT REGISTER BANDS
# The legalizer keeps every cell out of a region whose group it is not in. The port registers have their
# places by now, so the bands are dropped, and the tree, the clock gate copies and the repairs can use the rows
# beside the pins.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CLOCK ROOTS
# The clock muxes were pulled to the west test pins by scan_clk, which is idle in functional mode. Each is
# moved to the middle of its registers, where the tree starts, and the wire from the clock pin is buffered.
foreach port {lclk fclk} {
  foreach load [[[$block findBTerm $port] getNet] getITerms] {
    set mux [$load getInst]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach output [$mux getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$output getNet] getITerms] {
        if {[$sink isInputSignal]} {
          lassign [[$sink getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]

    # A middle over a macro row, or in a channel of it, would leave the legalizer to pick a side. The mux of a clock
    # with an insertion limit goes to the side of its pin, so that the wire from the pin does not cross the row and
    # the tree start back over it.
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach inst [$block getInsts] {
      if {$port ni $insertion_limited_clocks || ![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set clearance [expr {round($root_clearance * [$block getDbUnitsPerMicron])}]
      set reach [expr {round($channel_reach * [$block getDbUnitsPerMicron])}]
      if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] && $y < [$box yMax]} {
        set y [expr {$pin_y < $y ? [$box yMin] - $clearance : [$box yMax] + $clearance}]
        puts "cts: the middle of the loads of $port lies over [$inst getName], so its mux stands on the pin's side"
      }
    }
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    puts "cts: [$mux getName] of $port moved to the middle of its $count loads"
  }
}
detailed_placement
estimate_parasitics -placement

# PORT BUFFERS
# Every port keeps its buffer, as sign-off asks, so the buffers and the nets from the pins are left untouched
# by the repairs, which would otherwise put hold cells on the port nets and then take the buffers out
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "cts: $port_buffers port buffers kept"

# CLOCK GATE COPIES
# A gate whose registers spread over the die would need a deep tree of its own behind it, and the rest of the
# tree would be padded to match. Each gate is copied once for every cluster of its registers, and each copy
# stands in the middle of its cluster with the same enable and test enable.
# The sinks are halved along the longer side of their box until each part is small enough. A part is cut at its
# widest empty stretch where that is wider than a macro channel, so that no cluster spans a macro row and needs a
# deep tree of its own across it, and at the median otherwise.
proc register_clusters {sinks size} {
  global cluster_gap
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set cut [expr {[llength $sorted] / 2}]
  set widest 0
  for {set at 1} {$at < [llength $sorted]} {incr at} {
    set gap [expr {[lindex $sorted $at $index] - [lindex $sorted [expr {$at - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set widest_at $at
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$widest > $cluster_gap * $dbu} {
    set cut $widest_at
  }
  concat [register_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] [register_clusters [lrange $sorted $cut end] $size]
}
set db [ord::get_db]
set gate_master [$db findMaster $clock_gate_copy]
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_center $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $clock_gate_cluster} {
    continue
  }
  set clusters [register_clusters $sinks $clock_gate_cluster]
  foreach cluster [lrange $clusters 1 end] index [lsearch -all [lrange $clusters 1 end] *] {
    set name "[$gate getName]_copy[expr {$index + 1}]"
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  set sum_x 0
  set sum_y 0
  foreach sink [lindex $clusters 0] {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $gate swapMaster $gate_master
  $gate setLocation [expr {$sum_x / [llength [lindex $clusters 0]]}] [expr {$sum_y / [llength [lindex $clusters 0]]}]
  $gate setPlacementStatus PLACED
}
puts "cts: $copies clock gate copies"
detailed_placement
estimate_parasitics -placement

# CONSTANT NETS
# test_mode, scan_clk and scan_en are constants in functional mode, so repairs leave their nets alone. With the
# muxes moved and the clock gates copied, their nets are long or heavily loaded, so they are repaired here with
# the case analysis lifted for the call.
unset_case_analysis [get_ports {test_mode scan_clk scan_en}]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {test_mode scan_clk scan_en}]
estimate_parasitics -placement

# TREES
# The skew schedule's offsets stand as latencies on their registers' clock pins, which the tree builds as skew.
# An offset comes out short on the routed wires, so the tree is asked for a little more.
apply_planned_offsets $skew_schedule $late_offset_aim $early_offset_aim [expr {[llength $late_offset_cells] > 0}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# SRAM CLOCK PINS BACK ON THE TREE
# Each pin gets a buffer of its own beside the macro, fed from the net that drives the leaf buffer nearest to
# the pin, so that the macro is clocked ungated, at the depth of the registers around it, without loading a leaf
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lappend pending $out
      foreach sink [$out getITerms] {
        if {[$sink isClocked] && [regexp {^SDF|^DFF} [[[$sink getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}
set leaves_of {}
set sram_buffer_master [$db findMaster $sram_clock_buffer]
foreach item $sram_clocks {
  lassign $item iterm net
  if {![dict exists $leaves_of [$net getName]]} {
    dict set leaves_of [$net getName] [leaf_buffers $net]
  }
  lassign [pin_center $iterm] pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf [dict get $leaves_of [$net getName]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer of [$net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set macro [$iterm getInst]
  set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$macro getName]_[[$iterm getMTerm] getName] _]"
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set clock_net [odb::dbNet_create $block "${name}_net"]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  # Placed at the end of the macro nearest the pin, since the channel beside the pins holds no cells
  set box [$macro getBBox]
  set x [expr {min(max($pin_x, [$box xMin]), [$box xMax])}]
  set y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - 1000 : [$box yMax] + 1000}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s buffered from the input of %s, %.1f um away" [$macro getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# CLOCK PIN WIRES
# The tree builder builds a tree of its own on the net from a clock pin to its single mux: on the speed grade it took
# three buffer stages, 63 to 76 ps, to the mux of lclk (release 2.0). Where the product names a cell, that wire of
# each insertion-limited clock keeps only the buffer beside the pin, in that cell, and the mux takes the product's
# cell. The whole tree below the mux comes earlier by the same time, so its balance and offsets stand.
if {$clock_port_buffer ne ""} {
  foreach port $insertion_limited_clocks {
    # The buffers between the pin and the mux, which may take the clock on more than one pin
    set chain {}
    set loads {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        if {[string match BUF* [[$cell getMaster] getName]]} {
          lappend chain $cell
          lappend pending [[$cell findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set mux [[lindex $loads 0] getInst]
    foreach load $loads {
      if {[$load getInst] ne $mux} {
        error "cts: $port drives more than its clock mux"
      }
    }
    if {![llength $chain]} {
      error "cts: the tree left no buffer at the pin of $port"
    }
    set first [lindex $chain 0]
    set first_net [[$first findITerm Y] getNet]
    foreach load $loads {
      $load disconnect
      $load connect $first_net
    }
    foreach cell [lrange $chain 1 end] {
      set out [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
    }
    $first swapMaster [[ord::get_db] findMaster $clock_port_buffer]

    # The pin is driven by the weak driver of the port constraints, so the buffer stands at the core edge beside it
    # and drives the long wire to the mux itself (1.0 GHz product, release 2.1: 19.7 ps on 52 um from the pin)
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$first getMaster] getWidth]
    set height [[$first getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    if {$clock_mux_cell ne ""} {
      $mux swapMaster [[ord::get_db] findMaster $clock_mux_cell]
    }
    foreach object [list $first $first_net $mux] {
      $object setDoNotTouch 1
    }
    puts "cts: the wire of $port to [$mux getName] ([[$mux getMaster] getName]) keeps [$first getName] ($clock_port_buffer) of [llength $chain] buffers"
  }
  detailed_placement
  estimate_parasitics -placement
}

# LATE OFFSETS BY CELLS OF THEIR OWN
# Where the product names cells for them, late offsets are not asked of the tree, which lifted the whole lclk tree
# by 34 ps to build the verdict offset (speed grade, release 2.1 diagnosis). The tree is built without them, and the
# registers of a late offset that share a tree net are moved behind a pair of cells of their own, placed in the middle
# of them. The pairs are sized here and again at global route (size_late_offset_cells).
if {[llength $late_offset_cells]} {
  set_propagated_clock [all_clocks]
  # The sizes are picked on the estimates that the later stages use, with the extraction rules read
  eval $wire_estimate_setup
  estimate_parasitics -placement
  set master [[ord::get_db] findMaster [lindex $late_offset_cells 0]]
  set cell_index 0
  set source [open $skew_schedule]
  foreach line [split [read $source] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    lassign [split $line \t] clock patterns offset
    if {$offset <= 0} {
      continue
    }
    # The offset's registers by the tree net that clocks them
    set groups {}
    foreach pattern $patterns {
      foreach cell [get_cells -quiet $pattern] {
        if {![get_property $cell is_sequential] || [get_property $cell is_macro]} {
          continue
        }
        set iterm [[$block findInst [get_full_name $cell]] findITerm CLK]
        dict lappend groups [[$iterm getNet] getName] $iterm
      }
    }
    dict for {net_name iterms} $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [pin_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set first [odb::dbInst_create $block $master "clkbuf_offset_${cell_index}_a"]
      set second [odb::dbInst_create $block $master "clkbuf_offset_${cell_index}_b"]
      set middle [odb::dbNet_create $block "clknet_offset_${cell_index}_a"]
      set out [odb::dbNet_create $block "clknet_offset_${cell_index}_b"]
      # Fed from the input of the buffer that drives the group, where one does, so that the pair has room to build
      # the offset on a leaf that the tree made late; never from above a clock gate
      set feed [$block findNet $net_name]
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set feed [[[$iterm getInst] findITerm A] getNet]
        }
      }
      [$first findITerm A] connect $feed
      [$first findITerm Y] connect $middle
      [$second findITerm A] connect $middle
      [$second findITerm Y] connect $out
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
      }
      # Held as they are by the repairs, which would take them out as needless
      foreach object [list $first $second $middle $out] {
        $object setDoNotTouch 1
      }
      foreach net [list $middle $out] {
        $net setSigType CLOCK
      }
      foreach inst [list $first $second] {
        $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $inst setPlacementStatus PLACED
      }
      incr cell_index
    }
  }
  close $source
  detailed_placement
  estimate_parasitics -placement
  size_late_offset_cells $skew_schedule $late_offset_cell_aim $late_offset_cells
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
# The tree is built on the per-layer estimates, but its setup repair times with those of the later stages
eval $wire_estimate_setup
estimate_parasitics -placement
report_clock_skew -digits 1
source flow/scan_restitch.tcl

# SETUP REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

global_connect
write_db $results_dir/cts.odb
write_def $results_dir/cts.def
