set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_DIR)
set top $::env(DESIGN_TOP)

set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# The slow corner's cells come first, since the first library sets the units (ps, fF), and the macros last
foreach vt $::env(SYNTH_VT) {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(DESIGN_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set lef_tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef -library $platform/lef/asap7sc7p5t_28_${lef_tag}_1x_220121a.lef
}
foreach macro $::env(DESIGN_MACROS) {
  read_lef -library $platform/lef/$macro.lef
}

# CELLS
# Flops are limited to DFFHQNx1 to x3, whose scan twins (SDFHx1 to x3) replace them after the floorplan.
# FAx1 is barred because its weak sum output took over 300 ps at the slow corner inside the XOR trees.
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# SETTINGS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# The CRC check is built once, apart, so that a later change elsewhere leaves its XOR trees as they are and the
# equivalence check can pair them; flat, the change rebuilt them otherwise and 41 CRC registers were undecided
set_keep_hierarchy -ports crc_check

# DESIGN
# The product's defines select its sizes and top module
set defines {}
if {[info exists ::env(DESIGN_DEFINES)]} {
  foreach name $::env(DESIGN_DEFINES) {
    lappend defines -define $name
  }
}
read_rtl -top $top {*}$defines {*}$::env(DESIGN_FILES)

# CONSTRAINTS
# The product's file sets the periods that the common file reads, and each read_sdc sees only copies of the
# script's variables, so the files are joined and read as one
set joined [open $out_dir/constraints.sdc w]
foreach file $::env(SYNTH_SDC) {
  set source [open $file]
  puts $joined [read $source]
  close $source
}
close $joined
read_sdc -read_dir /opt/signoff $out_dir/constraints.sdc

# A change made later in metal is synthesized like this run and with its border times, so that its netlist
# stays close to the base's and the equivalence check can follow it
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  synthesize -stages $out_dir/stages -like $::env(SYNTH_LIKE) -borders $::env(SYNTH_BORDERS)
} else {
  synthesize -stages $out_dir/stages
}
write_hints $out_dir/hints
report_choices > $out_dir/choices.txt
report_borders > $out_dir/borders.txt

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
