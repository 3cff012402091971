# =============================================================================
# check_floorplan.tcl : placed layout against the floorplan and scan plan
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0

proc check {condition message} {
  if {$condition} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die    [$block getDieArea]
set core   [$block getCoreArea]
set core_w [microns [$core dx]]
set core_h [microns [$core dy]]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Cell area of the synthesized netlist, counted from its instances and the LEF
set cell_area 0.0
set handle [open $::env(CHECK_NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> cell_name]} {
    set master [$db findMaster $cell_name]
    if {$master ne "NULL" && ![$master isBlock]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $handle

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] \
      * [microns [[$inst getMaster] getHeight]]}]
  }
}

set target      $::env(CORE_UTILIZATION)
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
set aspect      [expr {$core_w / $core_h}]
set planned     [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]

check [expr {abs($utilization - $target) <= 1.0}] \
  [format "starting utilization %.2f %% (target %s %%)" $utilization $target]
check [expr {abs($aspect - $planned) <= 0.05}] \
  [format "aspect ratio %.3f (target %.2f)" $aspect $planned]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

proc macros_of {master_pattern path_pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [string match $path_pattern [$inst getName]]} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set line_macros [macros_of fakeram_256x128 *]
set prev_banks  [macros_of fakeram_256x64 *prev*]
set next_banks  [macros_of fakeram_256x64 *next*]

check [expr {[llength $line_macros] == 2 && [llength $prev_banks] == 4
             && [llength $next_banks] == 4}] "ten macros found by master and path"

# Line buffer in the south-west corner, pins east, with a channel between
set orients [lmap inst $line_macros {$inst getOrient}]
check [expr {$orients eq {MY MY}}] "line-buffer macros mirrored, pins east ($orients)"
set west_box [[lindex $line_macros 0] getBBox]
set east_box [[lindex $line_macros 1] getBBox]
check [expr {[$west_box xMin] == [$core xMin] && [$west_box yMin] == [$core yMin]
             && [$east_box yMin] == [$core yMin]}] "line-buffer macros flush with the south-west core edges"
set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
check [expr {$channel >= 10.0}] [format "line-buffer channel %.2f um (at least 10)" $channel]

# Reference band on the north edge, previous frame west, next frame east,
# each group two mirrored pairs facing their channels
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centre_x   [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {group banks side} [list prev $prev_banks west next $next_banks east] {
  set orients [lmap inst $banks {$inst getOrient}]
  check [expr {$orients eq {MY R0 MY R0}}] "$group banks in facing pairs ($orients)"
  set flush 1
  set sided 1
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$core yMax] - [$box yMax] >= $row_height} {
      set flush 0
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($side eq "west") != ($middle < $centre_x)} {
      set sided 0
    }
  }
  check $flush "$group banks flush with the north core edge"
  check $sided "$group banks in the $side half"
}
set last_box [[lindex $next_banks end] getBBox]
check [expr {[$last_box xMax] == [$core xMax]}] "band flush with the east core edge"

# Keep-outs: no row and no cell within the halo of a macro
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set xlo [expr {[$box xMin] - $halo_x}]
  set xhi [expr {[$box xMax] + $halo_x}]
  set ylo [expr {[$box yMin] - $halo_y}]
  set yhi [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $xhi && $xlo < [$r xMax] && [$r yMin] < $yhi && $ylo < [$r yMax]} {
      incr intruders
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set c [$other getBBox]
    if {[$c xMin] < $xhi && $xlo < [$c xMax] && [$c yMin] < $yhi && $ylo < [$c yMax]} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] [format "macro keep-outs of %.2f x %.2f um are clear (%d intruders)" \
  [microns $halo_x] [microns $halo_y] $intruders]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc planned_side {name} {
  switch -glob $name {
    in_*                                  { return west }
    out_*                                 { return east }
    fill_prev_*                           { return north_west }
    fill_next_*                           { return north_east }
    apb_* - pclk - presetn - clk - rst_n -
    scan_* - test_mode                    { return south }
  }
  return none
}

set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set layers     {M2 M3 M4 M5 M6 M7}
set misplaced  {}
set off_layer  {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
        continue
      }
      if {$layer ni $layers} {
        lappend off_layer $name
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        [list west  [expr {$x - [$die xMin]}]] [list east  [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
      set side [lindex [lsort -integer -index 1 $distances] 0 0]
      if {$side eq "north"} {
        set side [expr {$x < $die_centre ? "north_west" : "north_east"}]
      }
      if {$side ne [planned_side $name]} {
        lappend misplaced "$name ($side)"
      }
    }
  }
}
check [expr {[llength $misplaced] == 0}] "signal pins on their planned edges $misplaced"
check [expr {[llength $off_layer] == 0}] "signal pins on M2 to M7 $off_layer"

set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_offset [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $die_centre)}]]
check [expr {$clock_offset <= 1.0}] [format "clk %.2f um from the south centre" $clock_offset]

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

check [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set supply_layers [lsort -unique $supply_layers]
check [expr {$supply_layers eq {M8 M9}}] "supply pins on $supply_layers"

# -----------------------------------------------------------------------------
# Scan and taps
# -----------------------------------------------------------------------------

set scan_flops  0
set plain_flops {}
set taps        [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[regexp {^DFF[HL]Q} $name]} {
    lappend plain_flops [$inst getName]
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
check [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops left"

# Every cell lies within 30 um of a tap in its own row
set reach [expr {30 * $dbu}]
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest Inf
  if {[dict exists $taps [$box yMin]]} {
    foreach tap [dict get $taps [$box yMin]] {
      set nearest [expr {min($nearest, abs($tap - $x))}]
    }
  }
  if {$nearest > $reach} {
    incr far
  }
}
check [expr {$far == 0}] "cells within 30 um of a tap ($far beyond)"

# -----------------------------------------------------------------------------
# Scan chains with spare cells
# -----------------------------------------------------------------------------

# A scan flop is on a chain when its SI comes from the QN of another scan flop
# or from a scan_in port, and its SE from scan_en with an even number of
# inversions, each traced back through buffers, hold buffers and inverters.
# Unused spare flops are tied off and are passed by name from the spare table.
proc net_source {net} {
  set inversions 0
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set drivers [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {set iterm} else continue
    }]
    if {[llength $drivers] != 1} {
      return [list none [llength $drivers] $inversions]
    }
    set inst   [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    # Repair also drives a long enable net from a clock inverter
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list $master "[$inst getName] [[[lindex $drivers 0] getMTerm] getName]" $inversions]
    }
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    }
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return [list none open $inversions]
}

if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {

  # Spare table and used list
  set spares    [dict create]
  set unparsed  {}
  if {[catch {open $::env(CHECK_SPARES)} handle]} {
    check 0 "spare table $::env(CHECK_SPARES) readable"
    set handle ""
  }
  if {$handle ne ""} {
    set header 1
    while {[gets $handle line] >= 0} {
      if {[string match "#*" $line]} {
        continue
      }
      set fields [split $line ,]
      if {$header} {
        set header 0
        if {[lindex $fields 0] ne "instance"} {
          lappend unparsed $line
        }
      } elseif {[llength $fields] == 8 && [lindex $fields 0] ne ""} {
        dict set spares [lindex $fields 0] [lindex $fields 2]
      } else {
        lappend unparsed $line
      }
    }
    close $handle
    check [expr {[dict size $spares] > 0 && [llength $unparsed] == 0}] \
      "spare table: [dict size $spares] cells, [llength $unparsed] lines not read [lrange $unparsed 0 4]"
  }

  set used {}
  if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    if {[catch {open $::env(CHECK_SPARES_USED)} handle]} {
      check 0 "used spares $::env(CHECK_SPARES_USED) readable"
    } else {
      foreach name [split [read $handle] \n] {
        set name [string trim $name]
        if {$name ne "" && ![string match "#*" $name]} {
          lappend used $name
        }
      }
      close $handle
      set unknown [lmap name $used {
        if {[dict exists $spares $name]} continue else {set name}
      }]
      check [expr {[llength $unknown] == 0}] \
        "used spares: [llength $used] named, [llength $unknown] not in the table [lrange $unknown 0 4]"
    }
  }

  # Spares of the table in the layout
  set absent [lmap name [dict keys $spares] {
    if {[$block findInst $name] eq "NULL"} {set name} else continue
  }]
  check [expr {[llength $absent] == 0}] \
    "spares of the table in the layout ([llength $absent] absent) [lrange $absent 0 4]"

  # Every other scan flop on a chain
  set chained   0
  set passed    0
  set unchained {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $spares $name] && $name ni $used} {
      incr passed
      continue
    }
    set scan_in     [$inst findITerm SI]
    set scan_enable [$inst findITerm SE]
    lassign [net_source [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]] kind source
    set shift [expr {($kind eq "port" && [regexp {^scan_in(\[\d+\])?$} $source])
                     || ([string match SDF* $kind] && [lindex $source 1] eq "QN"
                         && [lindex $source 0] ne $name)}]
    lassign [net_source [expr {$scan_enable eq "NULL" ? "NULL" : [$scan_enable getNet]}]] \
      kind source inversions
    set enable [expr {$kind eq "port" && $source eq "scan_en" && $inversions % 2 == 0}]
    if {$shift && $enable} {
      incr chained
    } else {
      lappend unchained "$name (SI [expr {$shift ? "ok" : "off"}], SE [expr {$enable ? "ok" : "off"}])"
    }
  }
  check [expr {[llength $unchained] == 0}] \
    "$chained scan flops on chains, $passed unused spare flops passed, [llength $unchained] off the chains"
  foreach entry [lrange $unchained 0 9] {
    puts "      $entry"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: passed"
