# =============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains by clock port, clk first
set chain_clocks {clk 8 pclk 1}

# Rows of one serpentine band (eight rows are 2.16 um)
set band_rows 8

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Port and inversion count behind a clock pin, through clock gates, buffers
# and inverters
proc clock_source {iterm} {
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list {} $inversions]
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list {} $inversions]
    }
    set inst [$driver getInst]
    switch -regexp -- [master_of $driver] {
      {^ICG}          { set iterm [$inst findITerm CLK] }
      {^(BUF|HB)}     { set iterm [$inst findITerm A] }
      {^INV}          { set iterm [$inst findITerm A]; incr inversions }
      default         { return [list {} $inversions] }
    }
  }
}

# Scan flop whose D pin the flop's output reaches through buffers and
# inverters alone, or NULL
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [master_of $iterm]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "D"} {
        return [$iterm getInst]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------

set flops_by_clock [dict create]
set first_stages   {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFL|DFFL|DLL|DHL)} $master]} {
    utl::error FLW 911 "[$inst getName] ($master) is not a rising-edge flop."
  }
  if {![string match SDF* $master]} {
    continue
  }

  lassign [clock_source [$inst findITerm CLK]] clock inversions
  if {$clock eq "" || ![dict exists $chain_clocks $clock]} {
    utl::error FLW 912 "No chain clock found behind [$inst getName] (reached '$clock')."
  }
  if {$inversions % 2} {
    utl::error FLW 913 "[$inst getName] takes an inverted $clock."
  }
  dict lappend flops_by_clock $clock $inst

  # First stages of edr_sync and the reset synchronizers
  if {[regexp {[./]meta(\[\d+\])?(\$|$)} [$inst getName]]} {
    lappend first_stages $inst
  }
}

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# A synchronizer's first stage is followed by its own second stage, so that
# its output reaches no other flop even while scan_en is high. Every other
# flop is a unit of its own.
set paired [dict create]
set units_by_clock [dict create]
foreach inst $first_stages {
  set second [next_stage $inst]
  if {$second ne "NULL" && ![dict exists $paired [$second getName]]} {
    dict set paired [$inst getName] $second
    dict set paired [$second getName] $inst
  }
}

dict for {clock insts} $flops_by_clock {
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $paired $name]} {
      set partner [dict get $paired $name]
      if {[lsearch -exact $first_stages $inst] < 0} {
        continue
      }
      set flops [list $inst $partner]
    } else {
      set flops [list $inst]
    }
    lappend units [list {*}[centre $inst] $flops]
  }
  dict set units_by_clock $clock $units
}

# -----------------------------------------------------------------------------
# Ordering
# -----------------------------------------------------------------------------

set site [[lindex [$block getRows] 0] getSite]
set band [expr {[$site getHeight] * $band_rows}]

# Bands from south to north, or north to south, each run in alternating x
proc serpentine {units band upward} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int($y / $band)}]
    if {$row % 2 == ($upward ? 0 : 1)} {
      set key $x
    } else {
      set key [expr {-$x}]
    }
    lappend keyed [list [expr {$upward ? $row : -$row}] $key $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Up the west half and back down the east half, so that both ends of a chain
# lie on its south side, near the scan ports
proc chain_order {units band} {
  set units [lsort -integer -index 0 $units]
  set half  [expr {([llength $units] + 1) / 2}]
  return [concat \
    [serpentine [lrange $units 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $units $half end] $band 0]]
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Chains of one clock take columns of the placement from west to east. Their
# lengths differ by one flop at most: where a pair would overfill a chain, the
# next single flop is taken in its place.
set chains {}
dict for {clock count} $chain_clocks {
  set pool  [lsort -integer -index 0 [dict get $units_by_clock $clock]]
  set total [flop_count $pool]
  for {set index 0} {$index < $count} {incr index} {
    set target [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set taken  {}
    set filled 0
    while {$filled < $target} {
      set position 0
      foreach unit $pool {
        if {$filled + [llength [lindex $unit 2]] <= $target} {
          break
        }
        incr position
      }
      if {$position == [llength $pool]} {
        utl::error FLW 914 "Chain [llength $chains] on $clock cannot reach $target flops."
      }
      set unit [lindex $pool $position]
      set pool [lreplace $pool $position $position]
      lappend taken $unit
      incr filled [llength [lindex $unit 2]]
    }

    # The last flop drives scan_out, so a lone first stage there changes
    # places with the unit before it
    set ordered [chain_order $taken $band]
    if {[lsearch -exact $first_stages [lindex $ordered end 2 end]] >= 0} {
      set ordered [concat [lrange $ordered 0 end-2] [list [lindex $ordered end] [lindex $ordered end-1]]]
    }
    set flops {}
    foreach unit $ordered {
      lappend flops {*}[lindex $unit 2]
    }
    lappend chains [list $clock $flops]
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Removes the tie cell and buffers that drive a net, back to the first net
# that has other loads
proc remove_driver {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst   [$driver getInst]
  set master [master_of $driver]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $inst
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL" && [load_count $input] == 0} {
      remove_driver $input
      odb::dbNet_destroy $input
    }
  } else {
    utl::error FLW 915 "[$net getName] is driven by [$inst getName] ($master), not a tie cell."
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

set report {}
set index 0
foreach chain $chains {
  lassign $chain clock flops

  # Chain input
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  set wire  0
  set place [centre [lindex $flops 0]]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]

    lassign $place x y
    set place [centre $inst]
    set wire  [expr {$wire + abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
  }

  # Chain output. The RTL ties scan_out low, so its tie cell gives way to a
  # buffer beside the last flop, which keeps the port's wire off the flop's
  # own net.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  if {[load_count $port_net] != 1} {
    utl::error FLW 916 "scan_out\[$index\] shares its net with other loads."
  }
  remove_driver $port_net

  set last   [lindex $flops end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  lappend report [list $index $clock [llength $flops] [expr {$wire / double($dbu)}] [$last getName]]
  incr index
}

# The new buffers join the supply nets
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "Scan chains"
puts [format "  %-5s %-5s %6s %10s  %s" chain clock flops "wire (um)" "last flop"]
foreach line $report {
  lassign $line index clock length wire last
  puts [format "  %-5d %-5s %6d %10.1f  %s" $index $clock $length $wire $last]
}

if {[info exists ::env(REPORTS_DIR)]} {
  set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
  set index 0
  foreach chain $chains {
    lassign $chain clock flops
    set position 0
    foreach inst $flops {
      puts $listing "$index $clock $position [$inst getName]"
      incr position
    }
    incr index
  }
  close $listing
}
