source flow/settings.tcl
set eco_dir $::env(ECO_RESULTS)

read_db $results_dir/final.odb
set block [ord::get_db_block]

# EDIT COMMANDS
# A used spare leaves its tie net and takes the planned inputs; its output drives a new net. The spare stays
# where it is, and keeps its master, so that only metal changes.
set changed_nets {}
proc net_of {source} {
  set block [ord::get_db_block]
  switch [lindex $source 0] {
    net {
      set net [$block findNet [lindex $source 1]]
    }
    pin {
      set inst [$block findInst [lindex $source 1]]
      if {$inst eq "NULL"} {
        error "eco: no cell [lindex $source 1]"
      }
      set net [[$inst findITerm [lindex $source 2]] getNet]
    }
    base {
      set net [$block findNet [lindex $source 1]]
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no net for $source"
  }
  return $net
}

proc take_pin {iterm net} {
  global changed_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend changed_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend changed_nets [$net getName]
}

proc use_spare {name output inputs} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no spare $name"
  }
  $inst setDoNotTouch 0
  set pins [lsort [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]]
  if {[llength $pins] != [llength $inputs]} {
    error "eco: $name has [llength $pins] inputs, the plan gives [llength $inputs]"
  }
  set out [$block findNet $output]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block $output]
  }
  foreach pin $pins source $inputs {
    take_pin [$inst findITerm $pin] [net_of $source]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      take_pin $iterm $out
    }
  }
  $inst setDoNotTouch 1
}

proc move_pin {name pin target} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  set net [$block findNet $target]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $target]
  }
  take_pin [$inst findITerm $pin] $net
}

source $eco_dir/clear_edits.tcl

# WIRES
# Every net that gained or lost a pin loses its wires, and is routed again on its own
set changed_nets [lsort -unique $changed_nets]
set routed 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
  $net setSigType SIGNAL
  $net setWireType ROUTED
}
set file [open $eco_dir/changed_nets.txt w]
puts $file [join $changed_nets \n]
close $file
puts "eco: [llength $changed_nets] nets changed, $routed of them lose their wires"

write_db $eco_dir/netlist.odb
write_def $eco_dir/netlist.def
write_verilog -remove_cells $filler_cells $eco_dir/netlist.v
