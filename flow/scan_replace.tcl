source flow/settings.tcl
source flow/libraries.tcl
source flow/ports.tcl

read_db $results_dir/power.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FCLK OUTPUT PORT REGISTERS
# These registers have the least margin of all, so they take the strongest scan flop
set strong_registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(ha_out_data|fab_rx_)} [$bterm getName]]} {
    foreach register [port_registers $bterm] {
      lappend strong_registers [$register getName]
    }
  }
}
puts "scan: [llength $strong_registers] fclk output port registers take SDFHx$scan_port_drive"

# SCAN FLOPS
# Each DFFHQNx1 to x3 becomes the SDFH of its drive and flavor, with SE on scan_en and SI left for stitching
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {$name in $strong_registers} {
    set drive $scan_port_drive
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr replaced
}
puts "scan: $replaced flops replaced by scan flops"

# CLOCK GATES
# A gate that synthesis inferred has its test enable tied low, so it is moved to scan_en to open in shift
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr rewired
  }
}
puts "scan: $rewired clock gates moved to scan_en"

# CHECKS
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}

global_connect
write_db $results_dir/scan.odb
write_def $results_dir/scan.def
