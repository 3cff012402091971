# =============================================================================
# eco.tcl : timing repair of the routed layout, rerouted in place
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Sign-off's own extraction is taken when it has one for both corners, so the
# repair sees the slack that sign-off saw. Flow corners WC and BC are its SS
# and FF.
set signoff_files [dict create WC $::env(ECO_PARASITICS)/SS.spef BC $::env(ECO_PARASITICS)/FF.spef]
set from_signoff 1
dict for {corner file} $signoff_files {
  if {![file exists $file]} {
    set from_signoff 0
  }
}
if {$from_signoff} {
  dict for {corner file} $signoff_files {
    read_spef -corner $corner $file
  }
  puts "ECO: parasitics of sign-off from $::env(ECO_PARASITICS)"
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_OUTPUT).spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_OUTPUT).spef
  }
  puts "ECO: parasitics extracted from the layout"
}

# -----------------------------------------------------------------------------
# Violations
# -----------------------------------------------------------------------------

proc worst_slack {side} {
  set worst Inf
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay $side -scene $corner -sort_by_slack] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
set slews       [sta::max_slew_violation_count]
set loads       [sta::max_capacitance_violation_count]

puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_slack $hold_slack $slews $loads]

# Hold is judged against a margin that covers the difference between this
# timer and sign-off's on the same parasitics
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$setup_slack >= 0 && $hold_slack >= $hold_margin && $slews == 0 && $loads == 0} {
  puts "ECO: nothing fails, the layout stays as it is"
  exit 0
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# With ECO_ROUTE_HELD set, the changed nets are routed afterwards in a session
# that holds every other wire (flow/route_held.tcl), so none is routed here
set route_held [expr {[info exists ::env(ECO_ROUTE_HELD)] && $::env(ECO_ROUTE_HELD)}]

remove_fillers
if {!$route_held} {
  global_route -start_incremental
}

if {$slews > 0 || $loads > 0} {
  repair_design
}
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
# HOLD_REPAIR_ARGS keeps the ends above the margin unpadded (tools/pnr.mk)
if {$hold_slack < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
}

# Cells that kept their size are locked, so that only new and resized cells
# move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Reroute
# -----------------------------------------------------------------------------

# Nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach net [signal_nets] {
  set name    [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict get $cells_before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [llength $touched] nets routed again"

if {$route_held} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set file [open $::env(ECO_OUTPUT).nets w]
  puts $file [join [lsort $touched] \n]
  close $file
  write_def $::env(ECO_OUTPUT).unrouted.def
  exit 0
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db  $::env(ECO_OUTPUT).odb
write_sdc $::env(ECO_OUTPUT).sdc
