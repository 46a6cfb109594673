source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl
source flow/ports.tcl

# DESIGN
source flow/lefs.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY MASTER
proc macros_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

set ring [macros_of $block $ring_master]
set rx_buffer [macros_of $block $rx_buffer_master]
set error_log [macros_of $block $error_log_master]
if {[llength $ring] != $ring_macros || [llength $rx_buffer] != $rx_buffer_macros || [llength $error_log] != $error_log_macros} {
  error "floorplan: expected $ring_macros $ring_master, $rx_buffer_macros $rx_buffer_master and $error_log_macros $error_log_master,\
    found [llength $ring], [llength $rx_buffer] and [llength $error_log]"
}

# CORE SIZE
# The outline is a constant, so a later netlist only moves the utilization, which must stay near the plan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270
set core_area [expr {$core_sites * $site_width * $core_rows * $row_height}]
set start_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %d sites x %d rows (%.1f x %.1f um), starting utilization %.1f%%" \
  $cell_area $macro_area $core_sites $core_rows [expr {$core_sites * $site_width}] [expr {$core_rows * $row_height}] [expr {100 * $start_utilization}]]
set planned_width [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
puts [format "floorplan: at %.0f%% in %.0f:1 this netlist would take %d sites x %d rows" [expr {100 * $core_utilization}] \
  [expr {1 / $core_aspect}] [expr {int(ceil($planned_width / $site_width - 1e-9))}] [expr {int(ceil($planned_width * $core_aspect / $row_height - 1e-9))}]]
if {$start_utilization > $core_utilization + 0.01} {
  error [format "floorplan: starting utilization %.1f%% is more than a point above the planned %.0f%%" [expr {100 * $start_utilization}] [expr {100 * $core_utilization}]]
}

initialize_floorplan -site asap7sc7p5t -sites $core_sites -rows $core_rows -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACRO SIZES
# Positions are snapped to 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks), so macro
# widths and channels are counted in whole steps of 0.432 um
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size [lindex $ring 0]] ring_width ring_height
lassign [master_size [lindex $rx_buffer 0]] rx_buffer_width rx_buffer_height
lassign [master_size [lindex $error_log 0]] error_log_width error_log_height
set ring_width [snap_up $ring_width 0.432]
set rx_buffer_width [snap_up $rx_buffer_width 0.432]
set error_log_width [snap_up $error_log_width 0.432]
set ring_channel [snap_up $ring_channel 0.432]
set rx_buffer_channel [snap_up $rx_buffer_channel 0.432]
set error_log_channel [snap_up $error_log_channel 0.432]
if {[info exists ring_lane_channel]} {
  set ring_lane_channel [snap_up $ring_lane_channel 0.432]
}

# A facing pair has its pins on the channel between the two macros. The product gives the west and east
# orientation of each master, which also sets whether the read pins lie at the north or the south end.
proc place_pair {west east left bottom width channel} {
  global macro_orientations
  lassign [dict get $macro_orientations [[$west getMaster] getName]] west_orientation east_orientation
  place_macro -macro_name [$west getName] -location [list $left $bottom] -orientation $west_orientation -exact
  place_macro -macro_name [$east getName] -location [list [expr {$left + $width + $channel}] $bottom] -orientation $east_orientation -exact
}

# REPLAY RING LANES
# The macros of one 128-bit lane, one in each bank, share the write data and address nets
set lanes {}
set unplaced $ring
while {[llength $unplaced]} {
  set first [lindex $unplaced 0]
  set data_net [[$first findITerm {wd_in[0]}] getNet]
  set lane [list $first]
  foreach other [lrange $unplaced 1 end] {
    if {[[$other findITerm {wd_in[0]}] getNet] eq $data_net} {
      lappend lane $other
    }
  }
  if {[llength $lane] < 2} {
    error "floorplan: [$first getName] shares its write data with no other ring macro"
  }
  lappend lanes $lane
  set unplaced [lmap inst $unplaced {
    if {$inst in $lane} continue
    set inst
  }]
}
set banks [llength [lindex $lanes 0]]

# Facing pairs west to east, each with its channel. Two banks give one pair a lane. With three, two lanes
# make three pairs: the first lane's banks 0 and 1, the third banks of both lanes across a wider channel that
# carries the nets of both, and the second lane's banks 0 and 1, so every lane stays in one stretch.
set ring_pairs {}
if {$banks == 2} {
  foreach lane $lanes {
    lappend ring_pairs [list {*}$lane $ring_channel]
  }
} elseif {$banks == 3 && [llength $lanes] % 2 == 0} {
  foreach {first second} $lanes {
    lappend ring_pairs [list [lindex $first 0] [lindex $first 1] $ring_channel]
    lappend ring_pairs [list [lindex $first 2] [lindex $second 2] $ring_lane_channel]
    lappend ring_pairs [list [lindex $second 0] [lindex $second 1] $ring_channel]
  }
} else {
  error "floorplan: no arrangement for [llength $lanes] ring lanes of $banks macros"
}
set ring_span 0.0
foreach pair $ring_pairs {
  set ring_span [expr {$ring_span + 2 * $ring_width + [lindex $pair 2]}]
}
set ring_left [snap_down [expr {$core_right - $edge_column - $ring_span}] 0.432]
if {$ring_left < $core_left + $edge_column} {
  error "floorplan: the ring row needs [format %.2f [expr {$ring_span + 2 * $edge_column}]] um and the core is\
    [format %.2f [expr {$core_right - $core_left}]] um wide"
}

proc place_ring_row {ring_pairs left bottom width} {
  foreach pair $ring_pairs {
    lassign $pair west east channel
    place_pair $west $east $left $bottom $width $channel
    set left [expr {$left + 2 * $width + $channel}]
  }
}

# RECEIVE BUFFER AND ERROR LOG
set rx_buffer_pair_pitch [expr {2 * $rx_buffer_width + $rx_buffer_channel}]
set error_log_pair_pitch [expr {2 * $error_log_width + $error_log_channel}]
set macro_top [expr {$core_top - $north_band}]

switch $macro_layout {
  single_row {
    # MACRO ROW
    # The receive buffer in two rows of two facing pairs and the error log column at the west end, the ring at
    # the east end, all under the north band
    set rx_buffer_span [expr {2 * $rx_buffer_pair_pitch}]
    set error_log_span [expr {$error_log_width + $error_log_channel}]
    set row_span [expr {2 * $edge_column + $rx_buffer_span + $error_log_span + $ring_span}]
    if {$row_span > $core_right - $core_left} {
      error "floorplan: the macro row needs [format %.2f $row_span] um and the core is [format %.2f [expr {$core_right - $core_left}]] um wide"
    }
    if {$macro_top - $ring_height - 2.16 < $core_bottom + 2 * $north_band} {
      error "floorplan: the core is too low for the macro row and the logic below it"
    }
    set error_log_left [snap_down [expr {$ring_left - $error_log_channel - $error_log_width}] 0.432]
    set rx_buffer_left [expr {$core_left + $edge_column}]
    set logic_gap [expr {$error_log_left - $rx_buffer_left - $rx_buffer_span}]
    if {$logic_gap < $row_min_width} {
      set rx_buffer_left [snap_down [expr {$error_log_left - $rx_buffer_span}] 0.432]
    }
    puts "floorplan: macro row [format %.2f $row_span] um of [format %.2f [expr {$core_right - $core_left}]], top at y [format %.2f $macro_top]"

    set ring_bottom [snap_down [expr {$macro_top - $ring_height}] 2.16]
    place_ring_row $ring_pairs $ring_left $ring_bottom $ring_width

    # Two rows of two facing pairs, west of the error log
    set upper_bottom [snap_down [expr {$macro_top - $rx_buffer_height}] 2.16]
    set rx_buffer_bottom [snap_down [expr {$upper_bottom - $rx_buffer_gap - $rx_buffer_height}] 2.16]
    foreach {west east} $rx_buffer index {0 1 2 3} {
      set left [expr {$rx_buffer_left + ($index % 2) * $rx_buffer_pair_pitch}]
      set bottom [expr {$index < 2 ? $upper_bottom : $rx_buffer_bottom}]
      place_pair $west $east $left $bottom $rx_buffer_width $rx_buffer_channel
    }

    # One column, pins facing east into the channel before the ring
    set upper_bottom [snap_down [expr {$macro_top - $error_log_height}] 2.16]
    set error_log_bottom [snap_down [expr {$upper_bottom - $error_log_height}] 2.16]
    foreach macro $error_log bottom [list $upper_bottom $error_log_bottom] {
      place_macro -macro_name [$macro getName] -location [list $error_log_left $bottom] \
        -orientation [lindex [dict get $macro_orientations $error_log_master] 0] -exact
    }
    set facing_pairs [concat [lmap pair $ring_pairs {lrange $pair 0 1}] [lmap {west east} $rx_buffer {list $west $east}]]
    set back_channels [lmap macro $error_log {list $macro [lindex $ring_pairs 0 0]}]
  }
  buffers_over_ring {
    # BUFFER ROW
    # The receive buffer's facing pairs and then the error log pair stand back to back from the west end,
    # under the north band, with their read pins at the north end of each channel
    set buffer_span [expr {[llength $rx_buffer] / 2 * $rx_buffer_pair_pitch + [llength $error_log] / 2 * $error_log_pair_pitch}]
    if {$edge_column + $buffer_span > $core_right - $core_left} {
      error "floorplan: the buffer row needs [format %.2f [expr {$edge_column + $buffer_span}]] um and the core is\
        [format %.2f [expr {$core_right - $core_left}]] um wide"
    }
    set left [expr {$core_left + $edge_column}]
    set rx_buffer_bottom [snap_down [expr {$macro_top - $rx_buffer_height}] 2.16]
    foreach {west east} $rx_buffer {
      place_pair $west $east $left $rx_buffer_bottom $rx_buffer_width $rx_buffer_channel
      set left [expr {$left + $rx_buffer_pair_pitch}]
    }
    set error_log_bottom [snap_down [expr {$macro_top - $error_log_height}] 2.16]
    foreach {west east} $error_log {
      place_pair $west $east $left $error_log_bottom $error_log_width $error_log_channel
      set left [expr {$left + $error_log_pair_pitch}]
    }
    set buffer_right $left

    # RING ROW
    # At the east end, as high as the buffer row above it and both halos allow
    set ring_top [expr {$core_top - $north_band}]
    foreach macro [concat $rx_buffer $error_log] {
      set box [$macro getBBox]
      if {[$box xMin] / double($dbu) < $ring_left + $ring_span + $macro_halo && [$box xMax] / double($dbu) > $ring_left - $macro_halo} {
        set ring_top [expr {min($ring_top, [$box yMin] / double($dbu) - 2 * $macro_halo)}]
      }
    }
    set ring_bottom [snap_down [expr {$ring_top - $ring_height}] 2.16]
    if {$ring_bottom < $core_bottom + 2 * $north_band} {
      error "floorplan: the core is too low for the buffer row, the ring row and the logic below them"
    }
    place_ring_row $ring_pairs $ring_left $ring_bottom $ring_width
    puts "floorplan: buffer row [format %.2f $buffer_span] um from x [format %.2f [expr {$core_left + $edge_column}]],\
      ring row [format %.2f $ring_span] um from x [format %.2f $ring_left], ring top at y [format %.2f [expr {$ring_bottom + $ring_height}]]"
    set facing_pairs [concat [lmap pair $ring_pairs {lrange $pair 0 1}] [lmap {west east} $rx_buffer {list $west $east}] \
      [lmap {west east} $error_log {list $west $east}]]
    set back_channels {}
  }
  default {
    error "floorplan: unknown macro layout $macro_layout"
  }
}

# PINS ON TRACKS
# A macro flipped in y has its pins half an M4 pitch off the tracks when its lower edge is on the row grid, and the
# router then finds no access to them. Each macro is moved down by what its first signal pin lies off its track.
foreach inst [concat $ring $rx_buffer $error_log] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      break
    }
  }
  set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
  set box [$iterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set off_track [expr {($pin_y - $track_origin) % $track_step}]
  if {$off_track} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $off_track}]
    puts "floorplan: [$inst getName] moved down [expr {$off_track / double($dbu)}] um to put its pins on tracks"
  }
}

foreach inst [concat $ring $rx_buffer $error_log] {
  $inst setPlacementStatus FIRM
}

# CHANNELS
# The channels between facing pins carry only escape routes, so no cell may be placed there
proc block_between {west east} {
  set block [$west getBlock]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
  set top [expr {min([$west_box yMax], [$east_box yMax])}]
  odb::dbBlockage_create $block [$west_box xMax] $bottom [$east_box xMin] $top
}
foreach pair [concat $facing_pairs $back_channels] {
  block_between {*}$pair
}

# CHANNEL WIDTHS
# Each channel's signal nets leave it north or south on M5 and M7, 36.5 tracks per um together
foreach pair $facing_pairs {
  set nets {}
  foreach macro $pair {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getName] ni $sram_clock_pins} {
        dict set nets [$net getName] 1
      }
    }
  }
  set built [expr {([[[lindex $pair 1] getBBox] xMin] - [[[lindex $pair 0] getBBox] xMax]) / double($dbu)}]
  puts [format "floorplan: channel %s to %s, %d nets need %.1f um, built %.2f um" [[lindex $pair 0] getName] \
    [[lindex $pair 1] getName] [dict size $nets] [expr {[dict size $nets] / 36.5}] $built]
}

# TAPS
# Taps also cut the rows around the macros and drop row pieces too short for a tap
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
# Each interface gets its own stretch of one edge, in bus order at an even pitch on the routing tracks
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
foreach {edge patterns from to} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary -unique $names]
  if {$edge in {south north}} {
    set layer $vertical_pin_layer
    set track 0.048
    set offset 0.012
    set length $die_width
  } else {
    set layer $horizontal_pin_layer
    set track 0.048
    set offset 0.012
    set length $die_height
  }
  if {$to < 0} {
    set to [expr {$length + $to}]
  }
  set pitch [expr {floor(double($to - $from) / [llength $names] / $track) * $track}]
  if {$pitch < $track} {
    error "floorplan: [llength $names] pins do not fit between $from and $to um on the $edge edge"
  }
  set start [expr {$from + (($to - $from) - $pitch * ([llength $names] - 1)) / 2.0}]
  set start [expr {$offset + round(($start - $offset) / $track) * $track}]
  foreach name $names index [lsearch -all $names *] {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# PORT REGISTERS
# The registers behind each interface are held to a band along the edge, in slices of a few dozen ports,
# each slice over its own pins, so that every port path stays short. Other cells may share the bands.
set held {}
foreach {edge patterns from to} $pin_groups {
  if {[lsearch -regexp $patterns {^(lclk|fclk|scan_clk)$}] >= 0} {
    continue
  }
  set ports {}
  foreach pattern $patterns {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend ports $bterm
      }
    }
  }
  set along [expr {$edge in {south north} ? "x" : "y"}]
  set ports [lsort -unique $ports]
  set keyed [lmap bterm $ports {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {$along eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}] $bterm
  }]
  set keyed [lsort -integer -index 0 $keyed]
  for {set first 0} {$first < [llength $keyed]} {incr first $port_slice} {
    set slice [lrange $keyed $first [expr {$first + $port_slice - 1}]]
    set members {}
    foreach item $slice {
      foreach inst [port_registers [lindex $item 1]] {
        if {![dict exists $held [$inst getName]]} {
          dict set held [$inst getName] 1
          lappend members $inst
        }
      }
    }
    if {![llength $members]} {
      continue
    }
    set low [expr {[lindex $slice 0 0] / double($dbu) - $port_band_overhang}]
    set high [expr {[lindex $slice end 0] / double($dbu) + $port_band_overhang}]
    switch $edge {
      south { set box [list [expr {max($low, $core_left)}] $core_bottom [expr {min($high, $core_right)}] [expr {$core_bottom + $port_band}]] }
      north { set box [list [expr {max($low, $core_left)}] [expr {$core_top - $port_band}] [expr {min($high, $core_right)}] $core_top] }
      west { set box [list $core_left [expr {max($low, $core_bottom)}] [expr {$core_left + $port_band}] [expr {min($high, $core_top)}]] }
      east { set box [list [expr {$core_right - $port_band}] [expr {max($low, $core_bottom)}] $core_right [expr {min($high, $core_top)}]] }
    }
    set name "port_registers_[regsub -all {[^A-Za-z0-9_]} [[lindex $slice 0 1] getName] _]"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
}
puts "floorplan: [dict size $held] port registers held near their pins"

# CHECKS
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}

write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
