# =============================================================================
# macros.tcl : reference band and line-buffer macro placement
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_macros_by {master_pattern path_pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [string match $path_pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------

# Bank b of a frame holds {slot parity, word parity}, so in name order the
# banks of one slot parity come in pairs
set prev_banks  [find_macros_by fakeram_256x64  *prev*]
set next_banks  [find_macros_by fakeram_256x64  *next*]
set line_macros [find_macros_by fakeram_256x128 *]

foreach {group count} [list prev_banks 4 next_banks 4 line_macros 2] {
  if {[llength [set $group]] != $count} {
    utl::error FLW 902 "Expected $count macros in $group, found [llength [set $group]]."
  }
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# A macro's y must be a row boundary at which its M4 pins also fall on the M4
# tracks. Rows are 0.27 um and M4 tracks 0.048 um, so that holds every
# 2.16 um of absolute y. The core edges are sized to it.
set core       [$block getCoreArea]
set core_xmin  [expr {[$core xMin] / double($dbu)}]
set core_ymin  [expr {[$core yMin] / double($dbu)}]
set core_xmax  [expr {[$core xMax] / double($dbu)}]
set core_ymax  [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set y_step     2.16

proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set band_master [[lindex $prev_banks 0] getMaster]
set line_master [[lindex $line_macros 0] getMaster]
set band_width  [expr {[$band_master getWidth] / double($dbu)}]
set band_height [expr {[$band_master getHeight] / double($dbu)}]
set line_width  [expr {[$line_master getWidth] / double($dbu)}]

# -----------------------------------------------------------------------------
# Line buffer
# -----------------------------------------------------------------------------

# Both stand in the south-west corner with their pins to the east. The channel
# between them carries the western macro's pins.
set line_channel 10.8

place_one [lindex $line_macros 0] $core_xmin $core_ymin MY
place_one [lindex $line_macros 1] \
  [expr {$core_xmin + $line_width + $line_channel}] $core_ymin MY

# -----------------------------------------------------------------------------
# Reference band
# -----------------------------------------------------------------------------

# The width the eight macros leave is split into six equal gaps: the free
# north-west corner, the four pin channels and the gap over the gather, which
# also takes the rounding. Each pair faces its channel, the western macro
# mirrored, and the pairs stand back to back.
set band_y [expr {floor(($core_ymax - $band_height) / $y_step) * $y_step}]
set gap    [expr {floor(($core_xmax - $core_xmin - 8 * $band_width) / 6 / $site_width) * $site_width}]

set x [expr {$core_xmin + $gap}]
foreach {west east} $prev_banks {
  place_one $west $x $band_y MY
  set x [expr {$x + $band_width + $gap}]
  place_one $east $x $band_y R0
  set x [expr {$x + $band_width}]
}

set x [expr {$core_xmax - 4 * $band_width - 2 * $gap}]
foreach {west east} $next_banks {
  place_one $west $x $band_y MY
  set x [expr {$x + $band_width + $gap}]
  place_one $east $x $band_y R0
  set x [expr {$x + $band_width}]
}

puts "Macro placement"
foreach inst [concat $line_macros $prev_banks $next_banks] {
  set box [$inst getBBox]
  puts [format "  %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts [format "  band gap %.3f um, line-buffer channel %.3f um" $gap $line_channel]
