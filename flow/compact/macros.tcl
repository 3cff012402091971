# =============================================================================
# macros.tcl : frame blocks and line-buffer macro placement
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

proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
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
# tracks, which holds every 2.16 um of absolute y
set core       [$block getCoreArea]
set core_xmin  [microns [$core xMin]]
set core_ymin  [microns [$core yMin]]
set core_xmax  [microns [$core xMax]]
set core_ymax  [microns [$core yMax]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set y_step     2.16
set halo_y     $::env(MACRO_ROWS_HALO_Y)

set bank_master [[lindex $prev_banks 0] getMaster]
set line_master [[lindex $line_macros 0] getMaster]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set line_width  [microns [$line_master getWidth]]

# -----------------------------------------------------------------------------
# Line buffer
# -----------------------------------------------------------------------------

# Both stand in the south-west corner with their pins to the east. The channel
# between them carries the western macro's 267 pins.
set line_channel 10.8

place_one [lindex $line_macros 0] $core_xmin $core_ymin MY
set line_east_x [expr {$core_xmin + $line_width + $line_channel}]
place_one [lindex $line_macros 1] $line_east_x $core_ymin MY
set line_xmax [expr {$line_east_x + $line_width}]

# -----------------------------------------------------------------------------
# Frame blocks
# -----------------------------------------------------------------------------

# Each frame's four banks face one vertical channel, two pairs one above the
# other, the western macro of a pair mirrored. The upper pair ends under the
# north core edge; the lower pair stands 21 grid steps (45.36 um) lower, the
# first step that leaves both halos between them. A channel serves four
# macros along 87.36 um, the same pins per um of channel as a pair of the
# released band, so it keeps the band channel's width.
set bank_channel 7.884
set upper_y [expr {floor(($core_ymax - $bank_height) / $y_step) * $y_step}]
set lower_y [expr {$upper_y - ceil(($bank_height + 2 * $halo_y) / $y_step) * $y_step}]
set block_width [expr {2 * $bank_width + $bank_channel}]

# The next frame ends flush with the east core edge. The gather stands in a
# gap of 28.08 um (520 sites) between the blocks, so that its eight address
# buses run about 30 um to either channel; the strip between the line buffers
# and the previous frame takes what remains.
set gather_gap 28.08
set next_x [expr {$core_xmax - $block_width}]
set prev_x [expr {$next_x - $gather_gap - $block_width}]
set prev_x [expr {round(($prev_x - $core_xmin) / $site_width) * $site_width + $core_xmin}]

foreach {banks x} [list $prev_banks $prev_x $next_banks $next_x] {
  set east_x [expr {$x + $bank_width + $bank_channel}]
  foreach {west east} $banks y [list $upper_y $lower_y] {
    place_one $west $x $y MY
    place_one $east $east_x $y R0
  }
}

puts "Macro placement"
foreach inst [concat $line_macros $prev_banks $next_banks] {
  set box [$inst getBBox]
  puts [format "  %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
puts [format "  line-buffer channel %.3f um, bank channel %.3f um" $line_channel $bank_channel]
puts [format "  strip west of the previous frame %.3f um, gather gap %.3f um" \
  [expr {$prev_x - $line_xmax}] [expr {$next_x - $prev_x - $block_width}]]

