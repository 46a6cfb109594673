source flow/settings.tcl
set eco_dir $::env(ECO_RESULTS)

# SCRATCH SESSION
# The router moves neighbouring nets and clock trunks when a routed database is routed again, so this session
# starts from the patched DEF, holds every net that kept its pins as special wiring, routes the changed nets
# alone and writes them out, to be spliced into the patched DEF.
source flow/lefs.tcl
read_def $eco_dir/netlist.def
set block [ord::get_db_block]

set file [open $eco_dir/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: changed net $name is not in the patched DEF"
  }
  set is_changed($name) 1
}

# HELD NETS
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [info exists is_changed([$net getName])]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as $boxes special shapes, [llength $changed] nets to route"

# ROUTE
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1

# DRC
# A violation left between new nets is taken up by one more pass; any that remains stops the stage
proc violations {path} {
  set file [open $path]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
set left [violations $eco_dir/route_drc.rpt]
if {$left} {
  puts "eco route: $left violations after the first pass"
  detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
  set left [violations $eco_dir/route_drc.rpt]
}
write_def $eco_dir/scratch.def
if {$left} {
  error "eco route: $left routing violations remain (route_drc.rpt)"
}
puts "eco route: no routing violation"
