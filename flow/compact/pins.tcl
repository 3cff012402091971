# =============================================================================
# pins.tcl : port placement of the compact outline
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ports_like {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc macro_span {master_pattern path_pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xmin Inf
  set ymin Inf
  set xmax -Inf
  set ymax -Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [string match $path_pattern [$inst getName]]} {
      set box [$inst getBBox]
      set xmin [expr {min($xmin, [$box xMin] / double($dbu))}]
      set ymin [expr {min($ymin, [$box yMin] / double($dbu))}]
      set xmax [expr {max($xmax, [$box xMax] / double($dbu))}]
      set ymax [expr {max($ymax, [$box yMax] / double($dbu))}]
    }
  }
  return [list $xmin $ymin $xmax $ymax]
}

# Spread the ports evenly between from and to along one edge, on M4 on the
# west and east edges and on M5 on the north and south edges
proc place_on_edge {names edge from to} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set right  [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set top    [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set step   [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set layer M4; set location [list 0 $position] }
      east  { set layer M4; set location [list $right $position] }
      south { set layer M5; set location [list $position 0] }
      north { set layer M5; set location [list $position $top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

lassign [macro_span fakeram_256x128 *]     line_xmin line_ymin line_xmax line_ymax
lassign [macro_span fakeram_256x64 *]      bank_xmin bank_ymin bank_xmax bank_ymax
lassign [macro_span fakeram_256x64 *prev*] prev_xmin prev_ymin prev_xmax prev_ymax
lassign [macro_span fakeram_256x64 *next*] next_xmin next_ymin next_xmax next_ymax

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# -----------------------------------------------------------------------------
# West and east
# -----------------------------------------------------------------------------

# Input stream above the line buffers, beside the edge detector in the
# north-west corner
place_on_edge [ports_like in_*] west [expr {$line_ymax + $halo_y}] $die_height

# Output stream below the next frame's block, by the blender and the output
# registers in the south strip
place_on_edge [ports_like out_*] east 0 [expr {$bank_ymin - $halo_y}]

# -----------------------------------------------------------------------------
# North
# -----------------------------------------------------------------------------

# Each fill port above its own frame block, over both macros and the channel
place_on_edge [ports_like fill_prev_*] north $prev_xmin $prev_xmax
place_on_edge [ports_like fill_next_*] north $next_xmin $next_xmax

# -----------------------------------------------------------------------------
# South
# -----------------------------------------------------------------------------

# Clock at the centre, APB to its west and reset and test to its east, each
# over the stretch between the line buffers and the centre, as released
set centre [expr {$die_width / 2}]
set reach  [expr {$centre - $line_xmax - $halo_x}]

place_on_edge clk south $centre $centre
place_on_edge [ports_like apb_* pclk presetn] south [expr {$centre - $reach}] [expr {$centre - 1.0}]
place_on_edge [ports_like rst_n test_mode scan_*] south [expr {$centre + 1.0}] [expr {$centre + $reach}]

# -----------------------------------------------------------------------------
# Completeness
# -----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 903 "Port [$bterm getName] has no place."
  }
}
