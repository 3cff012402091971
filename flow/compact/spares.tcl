# =============================================================================
# spares.tcl : spare groups fixed and tied before placement
# =============================================================================

# The flow sources this inside a procedure, so what the procedures below
# share is global
global block free row_height site_width
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Group mix
# -----------------------------------------------------------------------------

# The mix of release 1.3: kind, master and the tie that holds its inputs.
# Logic spares are LVT, because a threshold swap is a base-layer change.
set mix {
  flop0  SDFHx1_ASAP7_75t_L    lo
  flop1  SDFHx1_ASAP7_75t_L    lo
  xor2   XOR2xp5_ASAP7_75t_L   lo
  and2   AND2x2_ASAP7_75t_L    hi
  or2    OR2x2_ASAP7_75t_L     lo
  buf    BUFx2_ASAP7_75t_L     lo
  aoi21  AOI21xp5_ASAP7_75t_L  lo
  oai21  OAI21xp5_ASAP7_75t_L  hi
  nand2  NAND2xp5_ASAP7_75t_L  hi
  nor2   NOR2xp33_ASAP7_75t_L  lo
  hold   HB1xp67_ASAP7_75t_R   lo
  inv    INVx1_ASAP7_75t_L     lo
  tiehi  TIEHIx1_ASAP7_75t_L   {}
  tielo  TIELOx1_ASAP7_75t_L   {}
}

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# Row pieces by their y, each as {x_min x_max orientation}, less the sites
# that taps already take
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc take {row_y x_min x_max} {
  set pieces {}
  foreach piece [dict get $::free $row_y] {
    lassign $piece left right orient
    if {$x_max <= $left || $x_min >= $right} {
      lappend pieces $piece
      continue
    }
    if {$x_min > $left} {
      lappend pieces [list $left $x_min $orient]
    }
    if {$x_max < $right} {
      lappend pieces [list $x_max $right $orient]
    }
  }
  dict set ::free $row_y $pieces
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $free $y]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# -----------------------------------------------------------------------------
# Group centres
# -----------------------------------------------------------------------------

# Centres stand on a checkerboard lattice, every second point of a square
# grid of 9.72 um, so that no point is more than 9.72 um (Manhattan) from a
# centre. The pitch gives about 2 % of the placed cells as spares; with the
# cells of a group within about 3 um of its centre, every cell then has a
# spare of every kind within about 13 um, under the 16 um of the register
# file and the stripe and fill control. A centre is kept where at least 8 um
# of free row lies within 1.5 rows of it.
set pitch [expr {round(9.72 * $dbu)}]
set core  [$block getCoreArea]
set centres {}
for {set j 0} {[$core yMin] + $pitch / 2 + $j * $pitch < [$core yMax]} {incr j} {
  for {set i 0} {[$core xMin] + $pitch / 2 + $i * $pitch < [$core xMax]} {incr i} {
    if {($i + $j) % 2} {
      continue
    }
    set x [expr {[$core xMin] + $pitch / 2 + $i * $pitch}]
    set y [expr {[$core yMin] + $pitch / 2 + $j * $pitch}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set room 0
    foreach row_y [list [expr {$y - $row_height}] $y [expr {$y + $row_height}]] {
      if {![dict exists $free $row_y]} {
        continue
      }
      foreach piece [dict get $free $row_y] {
        lassign $piece left right
        set left  [expr {max($left, $x - 4 * $dbu)}]
        set right [expr {min($right, $x + 4 * $dbu)}]
        incr room [expr {max(0, $right - $left)}]
      }
    }
    if {$room >= 8 * $dbu} {
      lappend centres [list $x $y]
    }
  }
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# Each cell takes the free site nearest its centre in the centre's row or
# the two rows beside it, in the orientation of that row
proc place_near {master x y} {
  set width [$master getWidth]
  set best {}
  set best_cost Inf
  foreach row_y [list $y [expr {$y + $::row_height}] [expr {$y - $::row_height}]] {
    if {![dict exists $::free $row_y]} {
      continue
    }
    foreach piece [dict get $::free $row_y] {
      lassign $piece left right orient
      if {$right - $left < $width} {
        continue
      }
      set wanted [expr {$x - $width / 2}]
      set site_x [expr {$left + (max(0, $wanted - $left) / $::site_width) * $::site_width}]
      set site_x [expr {min($site_x, $left + (($right - $width - $left) / $::site_width) * $::site_width)}]
      set cost [expr {abs($site_x + $width / 2 - $x) + abs($row_y - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $site_x $row_y $orient]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 930 "No free site for a spare near [expr {$x / 1000.0}] [expr {$y / 1000.0}]."
  }
  lassign $best site_x row_y orient
  take $row_y $site_x [expr {$site_x + $width}]
  return $best
}

proc tie_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Every input goes to the group's tie cell, the flops' clock pins too, so
# that no spare pin floats and no spare is a sink of the clock tree. Spare
# outputs stay open.
set table {}
set group 0
foreach centre $centres {
  lassign $centre x y
  set group_name [format g%02d $group]
  foreach {kind master_name tie} $mix {
    set master [$db findMaster $master_name]
    lassign [place_near $master $x $y] site_x row_y orient
    set name spare_${group_name}_$kind
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    switch $kind {
      tiehi { [$inst findITerm H] connect [tie_net spare_${group_name}_hi] }
      tielo { [$inst findITerm L] connect [tie_net spare_${group_name}_lo] }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect [tie_net spare_${group_name}_$tie]
          }
        }
      }
    }

    # The tree builder stops on a flop that must not be touched, so only
    # the gates and ties are held against repair
    if {![string match flop* $kind]} {
      $inst setDoNotTouch 1
    }
    set orient_name [dict get {R0 N MX FS R180 S MY FN} $orient]
    lappend table [list $name $group_name [regsub {\d$} $kind ""] $master_name $site_x $row_y \
      $orient_name spare_${group_name}_$tie]
  }
  incr group
}
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect

# -----------------------------------------------------------------------------
# Spare table
# -----------------------------------------------------------------------------

# The table has the columns of the release 1.3 table, so that the spare
# check reads both. It is written beside the results and compared with the
# committed copy by make.
set handle [open $::env(RESULTS_DIR)/spare_cells.csv w]
puts $handle "# Generated by flow/compact/spares.tcl from the compact floorplan; do not edit"
puts $handle "instance,group,kind,master,x,y,orient,tie_net"
foreach row $table {
  lassign $row name group_name kind master_name site_x row_y orient_name tie
  if {$kind in {tiehi tielo}} {
    set tie ""
  }
  puts $handle [join [list $name $group_name $kind $master_name $site_x $row_y $orient_name $tie] ,]
}
close $handle

puts "Spare groups"
puts [format "  %d groups of %d cells, %d cells" $group [expr {[llength $mix] / 3}] [llength $table]]
