# =============================================================================
# cts_post.tcl : SRAM clocks onto the tree, port budgets, repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Register tree leaves
# -----------------------------------------------------------------------------

# Leaf nets are found by walking from each clock net through the tree's
# buffers and inverters. Clock gates end the walk, so a leaf is never gated.
proc register_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops > 0 && !$inverted && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance_to_net {net x y} {
  set nearest Inf
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    set nearest [expr {min($nearest, $dx + $dy)}]
  }
  return $nearest
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# An SRAM clock pin loads a leaf as much as 50 registers, so each macro gets a
# buffer of its own beside the nearest ungated leaf buffer, driven from the
# same net and of the same size. The macro is then clocked within the skew of
# the registers around it.
set dbu     [$block getDbUnitsPerMicron]
set outward [expr {round(1.5 * $dbu)}]
set leaves_of [dict create]
set index 0
puts "SRAM clock pins on the register tree"
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [register_leaves [$block findNet $root_name]]
  }
  set macro [$iterm getInst]
  set pin   [$iterm getBBox]
  set x     [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y     [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best     NULL
  set best_gap Inf
  foreach net [dict get $leaves_of $root_name] {
    set gap [distance_to_net $net $x $y]
    if {$gap < $best_gap} {
      set best     $net
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 910 "No register leaf of $root_name for [$macro getName]."
  }

  set leaf_buffer [[$best getFirstOutput] getInst]
  set master      [$leaf_buffer getMaster]
  set buffer      [odb::dbInst_create $block $master clkbuf_sram_$index]
  set net         [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Just outside the macro's row halo, beside the pin
  set box [$macro getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {$x + $outward}]
  } else {
    set buffer_x [expr {$x - $outward - [$master getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {$y - [$master getHeight]}]
  $buffer setPlacementStatus PLACED

  puts [format "  %-44s %-22s beside %-24s %s" [$macro getName] [$buffer getName] \
    [$leaf_buffer getName] [$master getName]]
  incr index
}
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------

# With the tree built, the constraints take their reference pins at the mean
# clock arrival, and setup and hold are repaired against them
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
