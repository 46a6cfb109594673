# SPARE CELLS
# Sourced by place after global placement. Each group is placed as one strip in a row, at the emptiest stretch of
# its tile or near its cluster point, and fixed, so that a later logic fix needs no new base layers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]

# OBSTACLES
# Fixed cells, macros with their halo and the placement blockages, listed by row
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array unset row_obstacles
foreach box $obstacles {
  lassign $box x0 y0 x1 y1
  for {set y [expr {$y0 - ($y0 - [$core yMin]) % $row_height}]} {$y < $y1} {incr y $row_height} {
    lappend row_obstacles($y) [list $x0 $x1]
  }
}

# ROWS
array unset rows_at
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_at([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

# DENSITY
# Area of the globally placed cells in bins one row high and 20 sites wide
set bin_width [expr {20 * $site_width}]
array unset density
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {([$box yMin] - [$core yMin]) / $row_height}],[expr {([$box xMin] - [$core xMin]) / $bin_width}]"
  if {[info exists density($key)]} {
    set density($key) [expr {$density($key) + [$box dx]}]
  } else {
    set density($key) [$box dx]
  }
}

proc window_load {y x0 x1} {
  upvar #0 density density core core row_height row_height bin_width bin_width
  set row [expr {($y - [$core yMin]) / $row_height}]
  set load 0
  for {set bin [expr {($x0 - [$core xMin]) / $bin_width}]} {$bin <= ($x1 - [$core xMin]) / $bin_width} {incr bin} {
    if {[info exists density($row,$bin)]} {
      incr load $density($row,$bin)
    }
  }
  return $load
}

proc window_free {y x0 x1} {
  upvar #0 row_obstacles row_obstacles
  if {![info exists row_obstacles($y)]} {
    return 1
  }
  foreach span $row_obstacles($y) {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}

# The least loaded free window of the given width in the box, nearest its centre on a tie
proc find_window {width x0 y0 x1 y1} {
  upvar #0 rows_at rows_at site_width site_width bin_width bin_width
  set best {}
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  foreach y [lsort -integer [array names rows_at]] {
    if {$y < $y0 || $y > $y1} {
      continue
    }
    foreach row $rows_at($y) {
      lassign $row row_x0 row_x1 orient
      set from [expr {max($row_x0, $x0)}]
      set from [expr {$row_x0 + (($from - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      set to [expr {min($row_x1, $x1)}]
      for {set x $from} {$x + $width <= $to} {incr x $bin_width} {
        if {![window_free $y $x [expr {$x + $width}]]} {
          continue
        }
        set load [window_load $y $x [expr {$x + $width}]]
        set distance [expr {abs($x + $width / 2 - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $load < [lindex $best 0] || ($load == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best [list $load $distance $x $y $orient]
        }
      }
    }
  }
  return $best
}

# GROUPS
# The strip takes the first cell of each kind, then the second, and so on, so that cells of one kind do not abut
proc group_masters {recipe} {
  upvar #0 spare_flavor flavor
  set masters {}
  set most [tcl::mathfunc::max {*}[dict values $recipe]]
  for {set index 0} {$index < $most} {incr index} {
    foreach {kind count} $recipe {
      if {$index < $count} {
        lappend masters [list [string tolower [regsub {x[0-9p]+$} $kind ""]]_$index ${kind}_ASAP7_75t_$flavor]
      }
    }
  }
  lappend masters [list tie_high TIEHIx1_ASAP7_75t_$flavor] [list tie_low TIELOx1_ASAP7_75t_$flavor]
  return $masters
}

proc group_width {recipe} {
  upvar #0 db db
  set width 0
  foreach entry [group_masters $recipe] {
    incr width [[$db findMaster [lindex $entry 1]] getWidth]
  }
  return $width
}

# Places one group as a strip from x on row y, ties its inputs and fixes it
proc place_group {name recipe x y orient} {
  upvar #0 block block spare_tie_high tie_high row_obstacles row_obstacles db db
  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  set start $x
  foreach entry [group_masters $recipe] {
    lassign $entry kind master_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {$kind eq "tie_high"} {
        $iterm connect $high
      } elseif {$kind eq "tie_low"} {
        $iterm connect $low
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {[regsub {x[0-9p]+_.*$} $master_name ""] in $tie_high ? $high : $low}]
      }
    }
    if {![string match DFF* $master_name]} {
      $inst setDoNotTouch 1
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  lappend row_obstacles($y) [list $start $x]
}

set db [ord::get_db]
set grid_width [group_width $spare_group]
set cluster_width [group_width $spare_cluster_group]

# CLUSTERS
# Groups at the centres of the named registers, found by k-means: the configuration, monitor and link state
# registers, and the command fields of the ingress that a change of the register logic decodes
set reach [expr {round($spare_cluster_reach * $dbu)}]
set index 0
foreach {patterns groups} $spare_clusters {
  set points {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend points [$inst getLocation]
        break
      }
    }
  }
  if {[llength $points] < $groups} {
    error "spares: only [llength $points] cells match the cluster patterns $patterns"
  }
  set points [lsort -integer -index 0 $points]
  set centres {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend centres [lindex $points [expr {(2 * $group + 1) * [llength $points] / (2 * $groups)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    array unset sums
    foreach point $points {
      set nearest 0
      set nearest_distance inf
      set group 0
      foreach centre $centres {
        set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$distance < $nearest_distance} {
          set nearest $group
          set nearest_distance $distance
        }
        incr group
      }
      lappend sums($nearest) $point
    }
    set moved {}
    for {set group 0} {$group < $groups} {incr group} {
      if {![info exists sums($group)]} {
        lappend moved [lindex $centres $group]
        continue
      }
      set x 0
      set y 0
      foreach point $sums($group) {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      lappend moved [list [expr {$x / [llength $sums($group)]}] [expr {$y / [llength $sums($group)]}]]
    }
    set centres $moved
  }
  foreach centre $centres {
    lassign $centre x y
    set window ""
    foreach scale {1 2 3} {
      set box [list [expr {$x - $scale * $reach}] [expr {$y - $scale * $reach}] [expr {$x + $scale * $reach}] [expr {$y + $scale * $reach}]]
      set window [find_window $cluster_width {*}$box]
      if {$window ne ""} {
        break
      }
    }
    if {$window eq ""} {
      error "spares: no room for cluster group $index near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    place_group [format spare_c%02d $index] $spare_cluster_group {*}[lrange $window 2 end]
    incr index
  }
}
set cluster_count $index

# GRID
set columns [expr {round(double([$core dx]) / ($spare_tile * $dbu))}]
set tile_rows [expr {round(double([$core dy]) / ($spare_tile * $dbu))}]
set tile_width [expr {[$core dx] / $columns}]
set tile_height [expr {[$core dy] / $tile_rows}]
set grid_count 0
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $row * $tile_height}]
    set window [find_window $grid_width $x0 $y0 [expr {$x0 + $tile_width}] [expr {$y0 + $tile_height - $row_height}]]
    if {$window ne ""} {
      place_group [format spare_g%02d%02d $row $column] $spare_group {*}[lrange $window 2 end]
      incr grid_count
    }
  }
}
puts [format "spares: %d grid groups in %d of %d tiles of %.1f x %.1f um, %d cluster groups" $grid_count $grid_count \
  [expr {$columns * $tile_rows}] [expr {double($tile_width) / $dbu}] [expr {double($tile_height) / $dbu}] $cluster_count]
