# =============================================================================
# spare_cells.tcl : spare cell groups placed into the routed layout
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(SPARE_START)

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Spare table
# -----------------------------------------------------------------------------

set file [open $::env(SPARE_CELLS)]
set spares {}
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string match instance,* $line]} {
    continue
  }
  lappend spares [split $line ,]
}
close $file

# -----------------------------------------------------------------------------
# Sites
# -----------------------------------------------------------------------------

# A spare takes sites that hold only fill or decap cells. Every other cell
# keeps its place and size, and a spare that would overlap one stops the run.
proc overlaps {box x_min y_min x_max y_max} {
  expr {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min}
}

set fill_removed 0
set removed [dict create]
set by_row [dict create]
foreach inst [$block getInsts] {
  dict lappend by_row [[$inst getBBox] yMin] $inst
}

foreach spare $spares {
  lassign $spare name group kind master_name x y orient tie
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no cell $master_name"
  }
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  foreach inst [dict get $by_row $y] {
    if {[dict exists $removed $inst]} {
      continue
    }
    if {![overlaps [$inst getBBox] $x $y $x_max $y_max]} {
      continue
    }
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      error "spare: $name would overlap [$inst getName]"
    }
    dict set removed $inst 1
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "spare: $fill_removed fill cells removed"

# -----------------------------------------------------------------------------
# Cells and ties
# -----------------------------------------------------------------------------

# Spare outputs stay open. Every input goes to its group's tie cell, the
# flops' clock pins too, so that no spare is a sink of the clock tree.
proc tie_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

set tie_nets {}
set spare_insts {}
foreach spare $spares {
  lassign $spare name group kind master_name x y orient tie
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "spare: $name exists"
  }
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend spare_insts $inst

  switch $kind {
    tiehi {
      [$inst findITerm H] connect [tie_net spare_${group}_hi]
    }
    tielo {
      [$inst findITerm L] connect [tie_net spare_${group}_lo]
    }
    default {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect [tie_net $tie]
        }
      }
    }
  }
}
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    lappend tie_nets [$net getName]
    $net setDoNotTouch 1
  }
}
puts "spare: [llength $spares] cells, [llength $tie_nets] tie nets"

global_connect
filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
check_placement

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

# The tie nets are routed in a session of their own, in which every other net
# is held (flow/route_held.tcl)
set file [open $::env(SPARE_OUTPUT).nets w]
puts $file [join [lsort $tie_nets] \n]
close $file

write_db  $::env(SPARE_OUTPUT).odb
write_def $::env(SPARE_OUTPUT).def
