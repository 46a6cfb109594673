# SPARE RECORD
# Every spare with its master, place, orientation and the net on each pin, one line each, and a digest of the list.
# Place writes it and the final stage compares, so that no step between them may have moved, resized, rewired or
# removed a spare.
proc write_spare_record {path} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set location [$inst getLocation]
    set line [list $name [[$inst getMaster] getName] {*}$location [$inst getOrient] [$inst getPlacementStatus] \
      [$inst isDoNotTouch]]
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      lappend line "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    lappend lines [join $line " "]
  }
  set lines [lsort $lines]
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  set digest [lindex [exec sha256sum $path] 0]
  puts "spares: [llength $lines] cells, digest $digest"
  return [list [llength $lines] $digest]
}

# Fails when the record at path differs from the one that place wrote
proc compare_spare_record {placed_path path} {
  lassign [write_spare_record $path] count digest
  set placed [open $placed_path]
  set placed_lines [split [read -nonewline $placed] \n]
  close $placed
  set now [open $path]
  set lines [split [read -nonewline $now] \n]
  close $now
  if {$lines ne $placed_lines} {
    set changed [lmap line $lines {expr {$line in $placed_lines ? [continue] : $line}}]
    set gone [lmap line $placed_lines {expr {$line in $lines ? [continue] : $line}}]
    error "spares: [llength $changed] differ from placement and [llength $gone] are gone ([llength $placed_lines] placed, $count now), such as '[lindex [concat $changed $gone] 0]'"
  }
  puts "spares: all $count as placed"
}
