# =============================================================================
# floorplan.tcl : die and core outline
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Synthesized area
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_target * $::env(CORE_ASPECT_RATIO))}]

# Macros go where their M4 pins meet the M4 tracks, every 8 rows (2.16 um).
# With the core starting on that step and a row count of 4 modulo 8, the
# south macros sit on the core edge and the 42.12 um band (156 rows) ends
# 0.12 um under the north edge. The width then restores the utilization.
set rows        [expr {int(ceil($core_height / $row_height))}]
set rows        [expr {$rows + (12 - $rows % 8) % 8}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(ceil($core_target / $core_height / $site_width))}]
set core_width  [expr {$sites * $site_width}]

# The outline was frozen with the RTL. The derivation above is kept so that
# the log shows how far a later netlist has moved from it.
set derived_width  $core_width
set derived_height $core_height
if {[info exists ::env(FROZEN_CORE_SIZE)]} {
  lassign $::env(FROZEN_CORE_SIZE) core_width core_height
  set rows  [expr {int(round($core_height / $row_height))}]
  set sites [expr {int(round($core_width / $site_width))}]
}

set margin      $::env(CORE_MARGIN)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# The flow accepts one way of sizing the core, so the utilization target is
# withdrawn once the areas are set
unset ::env(CORE_UTILIZATION)

puts "Outline"
puts [format "  standard cells  %8d  %10.1f um2" $cell_count $cell_area]
puts [format "  macros                    %10.1f um2" $macro_area]
puts [format "  core            %8.3f x %.3f um  (%d rows, %d sites)" \
  $core_width $core_height $rows $sites]
puts [format "  derived core    %8.3f x %.3f um" $derived_width $derived_height]
puts [format "  die             %8.3f x %.3f um" $die_width $die_height]
puts [format "  utilization     %8.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "  aspect ratio    %8.3f" [expr {$core_width / $core_height}]]
