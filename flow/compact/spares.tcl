# =============================================================================
# spares.tcl : spare groups fixed and tied before placement
# =============================================================================

# The flow sources this inside a procedure, so what the procedures below
# share is global
global block free row_height site_width centres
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

# Free sites are sampled every fourth row (1.08 um) and every 3 um along it,
# so that the four rows between the two pairs of a frame block count too.
# Centres are then chosen greedily from the samples, each time the one that
# reaches the most samples still without a centre within 13 um (Manhattan),
# until every sample has one. A candidate needs 8 um of free row within
# 1.5 rows of it for the 14 cells. The narrow strips of the compact outline
# (between the pairs of a block, in the channels and beside the line
# buffers) each need groups of their own, so this takes 62 groups, 2.7 % of
# the placed cells; every logic cell then had a spare of every kind within
# 16.5 um at placement, and within 15 um in the register file and the
# stripe and fill control. At 14 um, 61 groups left cells of the fill
# control 16.6 um away.
set core   [$block getCoreArea]
set step   [expr {3 * $dbu}]
set radius [expr {13 * $dbu}]

proc room_at {x y} {
  set room 0
  foreach row_y [list [expr {$y - $::row_height}] $y [expr {$y + $::row_height}]] {
    if {![dict exists $::free $row_y]} {
      continue
    }
    foreach piece [dict get $::free $row_y] {
      lassign $piece left right
      set left  [expr {max($left, $x - 4000)}]
      set right [expr {min($right, $x + 4000)}]
      incr room [expr {max(0, $right - $left)}]
    }
  }
  return $room
}

set samples {}
foreach row_y [lsort -integer [dict keys $free]] {
  if {(($row_y - [$core yMin]) / $row_height) % 4 != 2} {
    continue
  }
  foreach piece [dict get $free $row_y] {
    lassign $piece left right
    for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} {
      lappend samples [list $x $row_y]
    }
  }
}

# Samples within reach of each candidate, and candidates of each sample
set count [llength $samples]
set reaches [lrepeat $count {}]
set reached_by [lrepeat $count {}]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $samples $i] x y
  if {[room_at $x $y] < 8 * $dbu} {
    continue
  }
  set near {}
  for {set j 0} {$j < $count} {incr j} {
    lassign [lindex $samples $j] sx sy
    if {abs($sx - $x) + abs($sy - $y) <= $radius} {
      lappend near $j
      lset reached_by $j [concat [lindex $reached_by $j] $i]
    }
  }
  lset reaches $i $near
}

set open [lrepeat $count 1]
set gain {}
foreach near $reaches {
  lappend gain [llength $near]
}
set left_open $count
set centres {}
while {$left_open > 0} {
  set best -1
  set best_gain 0
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $gain $i] > $best_gain} {
      set best $i
      set best_gain [lindex $gain $i]
    }
  }
  if {$best < 0} {
    utl::error FLW 931 "$left_open free sites are out of reach of any spare group."
  }
  lappend centres [lindex $samples $best]
  foreach j [lindex $reaches $best] {
    if {![lindex $open $j]} {
      continue
    }
    lset open $j 0
    incr left_open -1
    foreach i [lindex $reached_by $j] {
      lset gain $i [expr {[lindex $gain $i] - 1}]
    }
  }
}
puts [format "Spare centres: %d for %d sampled sites" [llength $centres] $count]

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# Each cell takes the free site nearest its centre in the centre's row or
# the two rows on either side, in the orientation of that row
proc place_near {master x y} {
  set width [$master getWidth]
  set best {}
  set best_cost Inf
  foreach offset {0 1 -1 2 -2} {
    set row_y [expr {$y + $offset * $::row_height}]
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
    lappend table [list $name $group_name [regsub {^flop\d$} $kind flop] $master_name $site_x $row_y \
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
