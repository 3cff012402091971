# =============================================================================
# stage_map_drop.tcl : stage map of releases 1.5 and 2.1
# =============================================================================

# These releases decode the first-read flags from the stage-12 record, so
# stage 11 has no first-read registers
source [file join [file dirname [info script]] stage_map.tcl]

set map {}
foreach {stage unit patterns} $stage_map {
  if {$stage == 11} {
    set patterns [lsearch -all -inline -not -regexp $patterns {^u_gather\.(stripe|row)_first_read$}]
  }
  lappend map $stage $unit $patterns
}
set stage_map $map
