source flow/settings.tcl
source flow/spare_record.tcl

read_db $results_dir/final.odb

# A damaged copy for the check's own test
if {[info exists ::env(CHECK_EDITS)]} {
  source $::env(CHECK_EDITS)
}

compare_spare_record $results_dir/spares_placed.txt $results_dir/spares_check.txt
puts "check_spares pass"
