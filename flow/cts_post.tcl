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
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so half of
# their links joined flops on different leaves, and each such link needed hold
# buffers. Each chain keeps its flops but is ordered again here: the flops of
# one leaf net follow each other, and the leaves follow each other by
# distance. Only the links between leaves are then left to hold repair.
proc chain_next {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
        return $inst
      }
      if {[string match scan_out_driver_* [$inst getName]]} {
        return $inst
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-neighbour walk over items of the form {x y payload}
proc nearest_walk {items start} {
  set order {}
  set here  $start
  while {[llength $items] > 0} {
    set best     0
    set best_gap Inf
    set position 0
    foreach item $items {
      set gap [manhattan $here $item]
      if {$gap < $best_gap} {
        set best     $position
        set best_gap $gap
      }
      incr position
    }
    set item  [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set here [lrange $item 0 1]
  }
  return $order
}

set chain_report {}
set links_between 0
set links_within  0
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {

  # Chain as stitched
  set flops {}
  set driver [chain_next [$scan_in getNet]]
  while {$driver ne "NULL" && ![string match scan_out_driver_* [$driver getName]]} {
    lappend flops $driver
    set driver [chain_next [[$driver findITerm QN] getNet]]
  }
  if {$driver eq "NULL"} {
    utl::error FLW 920 "Scan chain $index does not reach its scan_out driver."
  }
  set out_buffer $driver

  # A synchronizer's first stage keeps its second stage behind it
  set units {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set inst [lindex $flops $position]
    set unit [list $inst]
    if {[regexp {[./]meta(\[\d+\])?(\$|$)} [$inst getName]]} {
      incr position
      lappend unit [lindex $flops $position]
    }
    dict lappend units [[[lindex $unit 0] findITerm CLK] getNet] [list {*}[inst_centre [lindex $unit 0]] $unit]
  }

  # Leaves by distance from the scan input, flops within a leaf likewise
  set groups {}
  dict for {leaf members} $units {
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    set count [llength $members]
    lappend groups [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  set here [inst_centre [lindex $flops 0]]
  set ordered {}
  foreach group [nearest_walk $groups $here] {
    foreach member [nearest_walk [lindex $group 2] $here] {
      lappend ordered {*}[lindex $member 2]
      set here [lrange $member 0 1]
    }
  }

  # A lone first stage must not end the chain
  if {[regexp {[./]meta(\[\d+\])?(\$|$)} [[lindex $ordered end] getName]]} {
    utl::error FLW 921 "Scan chain $index would end on a synchronizer's first stage."
  }

  # Stitch
  set net [$scan_in getNet]
  set previous_leaf ""
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net  [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne ""} {
      if {$leaf eq $previous_leaf} {
        incr links_within
      } else {
        incr links_between
      }
    }
    set previous_leaf $leaf
  }
  set out_pin [$out_buffer findITerm A]
  $out_pin disconnect
  $out_pin connect $net
  lappend chain_report [list $index [llength $ordered] [dict size $units]]
}

# Buffers that served only the old links are removed
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

puts "Scan chains ordered by clock leaf"
puts [format "  %-5s %6s %6s" chain flops leaves]
foreach line $chain_report {
  puts [format "  %-5d %6d %6d" {*}$line]
}
puts "  links within a leaf $links_within, between leaves $links_between"

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------

# With the tree built, the constraints take their reference pins at the mean
# clock arrival, and setup and hold are repaired against them
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)

estimate_parasitics -placement

# The platform's pattern for weak cells also bars the kit's delay cells. They
# are freed for this repair, because one delay cell takes the place of a
# buffer or two in less area (run 006 record).
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)

# The weakest delay cell breaks the slew limit on long nets, such as the fill
# data into two banks. Those cells are sized up, and the hold that this
# takes back is repaired once more.
repair_design_helper
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

detailed_placement
check_placement -verbose
