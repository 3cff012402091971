# =============================================================================
# flow_checks.tcl : constraint, macro and supply checks of a flow database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Each pattern of every object query in the SDC must match something. The
# queries are wrapped while the file is read, so a miss is caught whatever
# the tool prints about it.
proc checked_query {query arguments} {
  set options  {}
  set patterns {}
  set valued   0
  foreach word $arguments {
    if {$valued} {
      lappend options $word
      set valued 0
    } elseif {$word in {-of_objects -filter -hsc}} {
      lappend options $word
      set valued 1
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set found [original_$query {*}$arguments]
  if {"-quiet" in $options || "-of_objects" in $options} {
    return $found
  }
  foreach pattern $patterns {
    if {[llength [original_$query -quiet {*}$options $pattern]] == 0} {
      fail "SDC: $query $pattern matches nothing"
    }
  }
  return $found
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query original_$query
  proc $query {args} "checked_query $query \$args"
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename original_$query $query
}

set report $::env(CHECK_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set endpoints [regexp -all -line {^\s+\S} [read $handle]]
close $handle
if {$endpoints > 0} {
  fail "timing: $endpoints unconstrained endpoints, see $report"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set tech       [[ord::get_db] getTech]
set grid       [$tech getManufacturingGrid]
set core       [$block getCoreArea]
set row        [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the row grid"
  }
}

foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set b [$inst getBBox]
    if {[$r xMin] < [$b xMax] && [$b xMin] < [$r xMax]
        && [$r yMin] < [$b yMax] && [$b yMin] < [$r yMax]} {
      fail "row [$row getName] runs under macro [$inst getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 0} {
  fail "supply: $open_pins supply pins are not connected"
}

# Before detailed placement the cells are off the rails, so only the grid and
# the macros are checked there
set stage_option [expr {$::env(CHECK_LEGAL) ? "" : "-floorplanning"}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$stage_option} message]} {
    fail "supply: $net grid check failed: $message"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "Flow checks: [llength $failures] failed"
  exit 1
}
puts "Flow checks: passed"
