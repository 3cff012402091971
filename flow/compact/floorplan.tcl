# =============================================================================
# floorplan.tcl : compact outline under the die ceiling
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
# Die under the ceiling
# -----------------------------------------------------------------------------

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set margin     $::env(CORE_MARGIN)
set ceiling    $::env(DIE_AREA_LIMIT)
set aspect     [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]

# The outline at the planned utilization, for the log
set planned     $::env(CORE_UTILIZATION)
set wanted_core [expr {($cell_area + $macro_area) / ($planned / 100.0)}]
set wanted_die  [expr {(sqrt($wanted_core / $aspect) + 2 * $margin) \
                       * (sqrt($wanted_core * $aspect) + 2 * $margin)}]

# The die height at 1.4:1 under the ceiling, rounded down to a row count of 4
# modulo 8, so that the south macros sit on the core edge and the north
# macros end 0.12 um under it, on the 2.16 um macro grid. The width is then
# the most whole sites that keep the die under the ceiling.
set die_height [expr {sqrt($ceiling / $aspect)}]
set rows       [expr {int(floor(($die_height - 2 * $margin) / $row_height))}]
set rows       [expr {$rows - ($rows % 8 + 4) % 8}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2 * $margin}]
set sites       [expr {int(floor(($ceiling / $die_height - 2 * $margin) / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]

# The DEF keeps whole nanometres, so the width is taken down until the die
# rounded to them stays under the ceiling too
while {round($die_width * 1000) * round($die_height * 1000) > $ceiling * 1e6} {
  incr sites -1
  set core_width [expr {$sites * $site_width}]
  set die_width  [expr {$core_width + 2 * $margin}]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# The flow accepts one way of sizing the core, so the utilization target is
# withdrawn once the areas are set
unset ::env(CORE_UTILIZATION)

puts "Outline"
puts [format "  standard cells  %8d  %10.1f um2" $cell_count $cell_area]
puts [format "  macros                    %10.1f um2" $macro_area]
puts [format "  die at %s %%        %10.1f um2 (ceiling %.1f um2)" \
  $planned $wanted_die $ceiling]
puts [format "  core            %8.3f x %.3f um  (%d rows, %d sites)" \
  $core_width $core_height $rows $sites]
puts [format "  die             %8.3f x %.3f um  (%.1f um2)" \
  $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "  utilization     %8.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "  aspect ratio    %8.3f" [expr {$core_width / $core_height}]]
