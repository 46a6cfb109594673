# SCAN CHAINS
# Each clock domain's scan flops are split by height into bands, one chain a band. A chain runs east through
# the lower half of its band and back west through the upper half, so both of its ends lie near the west test
# pins, and it snakes up and down narrow strips on the way so that each link is short.
proc snake {flops strip eastward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int($x / $strip)}]
    set rank [expr {$eastward ? $column : -$column}]
    lappend keyed [list $rank [expr {$column % 2 ? -$y : $y}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

set block [ord::get_db_block]
set chain 0
set chain_list [open $results_dir/scan_chains.txt w]
foreach {clock count} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[$inst getLocation]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set band_size [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $flops [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    set half [expr {[llength $members] / 2}]
    set strip [expr {round($scan_strip * [$block getDbUnitsPerMicron])}]
    set order [concat [snake [lrange $members 0 [expr {$half - 1}]] $strip 1] [snake [lrange $members $half end] $strip 0]]

    # The last flop drives scan_out, which must never be the first stage of a synchronizer
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match {*.stage1*} [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # scan_out leaves the constant that the RTL drives and takes the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$old_net ne "NULL" && ![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] == 1} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      set input NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $input
    }
    puts "scan: chain $chain on $clock holds [llength $order] flops"
    puts $chain_list "chain $chain $clock [llength $order] [lmap inst $order {$inst getName}]"
    incr chain
  }
}
close $chain_list
