# SCAN CHAINS AFTER THE TREE
# The chains were stitched by place before the tree, so neighbouring flops often hang on different leaf buffers or
# clock gate copies, and the shift link between them needs hold cells at the fast corner. Each domain's flops are
# ordered again along the built tree, depth first, so that consecutive flops share the longest common clock path.
# Among the branches of one tree cell, and among the flops of one leaf net, the later-clocked comes first, so a
# link mostly runs from a later clock edge to an earlier one. The chains keep their clocks and their lengths, and
# are joined behind the existing scan port buffers.
set block [ord::get_db_block]

proc pin_name {inst pin} {
  return "[string map {\\ ""} [$inst getName]]/$pin"
}

proc clock_path {inst} {
  set path {}
  set iterm [$inst findITerm CLK]
  while {[$iterm getNet] ne "NULL"} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
    set path [linsert $path 0 [$driver getName]]
  }
  return $path
}

# Depth-first order below one tree cell, the later-clocked branch first
proc tree_order {node} {
  upvar #0 restitch_children children restitch_arrival arrival
  set order {}
  set branches [lsort -real -decreasing -index 1 [lmap child [dict get $children $node] {list $child [dict get $arrival $child]}]]
  foreach branch $branches {
    set child [lindex $branch 0]
    if {[dict exists $children $child]} {
      lappend order {*}[tree_order $child]
    } else {
      lappend order $child
    }
  }
  return $order
}

# Drops the buffers that fed a scan input and now drive nothing
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# CHAIN LIST
set chains {}
set source [open $results_dir/scan_chains.txt]
foreach line [split [read $source] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line word number clock count
  set names [lrange $line 4 end]
  if {$word ne "chain" || $number != [llength $chains] || $count != [llength $names]} {
    error "scan restitch: unparsed chain list line [string range $line 0 60]"
  }
  lappend chains [list $clock $names]
}
close $source

# ORDER ALONG THE TREE
set orders {}
foreach clock [lsort -unique [lmap chain $chains {lindex $chain 0}]] {
  set restitch_children [dict create]
  set restitch_arrival [dict create]
  set sums [dict create]
  foreach chain $chains {
    if {[lindex $chain 0] ne $clock} {
      continue
    }
    foreach name [lindex $chain 1] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan restitch: no flop $name"
      }
      set arrival [get_property [get_pins [pin_name $inst CLK]] arrival_min_rise]
      dict set restitch_arrival $name $arrival
      set parent "$clock:root"
      foreach node [clock_path $inst] {
        dict lappend sums $node $arrival
        if {![dict exists $restitch_children $parent] || $node ni [dict get $restitch_children $parent]} {
          dict lappend restitch_children $parent $node
        }
        set parent $node
      }
      dict lappend restitch_children $parent $name
    }
  }
  dict for {node values} $sums {
    dict set restitch_arrival $node [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  dict set restitch_arrival "$clock:root" 0.0
  dict set orders $clock [tree_order "$clock:root"]
}

# STITCH
set chain_list [open $results_dir/scan_chains_tree.txt w]
set taken [dict create]
foreach chain $chains index [lsearch -all $chains *] {
  lassign $chain clock names
  set start [expr {[dict exists $taken $clock] ? [dict get $taken $clock] : 0}]
  set order [lrange [dict get $orders $clock] $start [expr {$start + [llength $names] - 1}]]
  dict set taken $clock [expr {$start + [llength $names]}]

  # The last flop drives scan_out, which must never be the first stage of a synchronizer
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match {*.stage1*} [lindex $order $last]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # The repairs may have put an inverter pair on the port's wire, so the chain starts at the first net behind the
  # port that has its polarity
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inverted 0
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "scan restitch: scan_in\[$index\] reaches [llength $loads] pins before its chain"
    }
    set cell [[lindex $loads 0] getInst]
    set master [[$cell getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      error "scan restitch: scan_in\[$index\] reaches $master before its chain"
    }
    set net [[$cell findITerm Y] getNet]
    if {!$inverted} {
      break
    }
  }
  set replaced {}
  foreach name $order {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    lappend replaced [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set output_buffer ""
  foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_buffer [$iterm getInst]
    }
  }
  if {$output_buffer eq "" || ![string match BUF* [[$output_buffer getMaster] getName]]} {
    error "scan restitch: scan_out\[$index\] has no port buffer"
  }
  set kept [$output_buffer isDoNotTouch]
  $output_buffer setDoNotTouch 0
  set buffer_input [$output_buffer findITerm A]
  lappend replaced [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  $output_buffer setDoNotTouch $kept

  foreach old [lsort -unique $replaced] {
    remove_unloaded $old
  }
  puts "scan restitch: chain $index on $clock holds [llength $order] flops"
  puts $chain_list "chain $index $clock [llength $order] $order"
}
close $chain_list
if {[dict get $taken lclk] != [llength [dict get $orders lclk]] || [dict get $taken fclk] != [llength [dict get $orders fclk]]} {
  error "scan restitch: the chains do not take every flop of their domain"
}
estimate_parasitics -placement
