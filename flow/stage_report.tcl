# =============================================================================
# stage_report.tcl : timing, cells and thresholds of a flow database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Routed databases are extracted and the result read for each corner, since a
# single read leaves the fast corner's hold a few ps off
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(REPORT_PARASITICS) eq "extract"} {
  set spef $::env(REPORT_STEM).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

set report [open $::env(REPORT_STEM).rpt w]

proc line {report text} {
  puts $report $text
  puts $text
}

proc slacks {side corner} {
  set worst [find_timing_paths -path_delay $side -scene $corner -sort_by_slack]
  set failing [find_timing_paths -path_delay $side -scene $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [get_property [lindex $worst 0] slack] $total [llength $failing]]
}

line $report "Stage report: $::env(REPORT_ODB) ($::env(REPORT_PARASITICS) parasitics)"
line $report ""
line $report [format "%-8s %-6s %10s %12s %10s" Check Corner "WNS (ps)" "TNS (ps)" Failing]
foreach {side name} {max setup min hold} {
  foreach corner $::env(CORNERS) {
    lassign [slacks $side $corner] worst total count
    line $report [format "%-8s %-6s %10.1f %12.1f %10d" $name $corner $worst $total $count]
  }
}

line $report ""
line $report [format "%-28s %8d" "max slew violations" [sta::max_slew_violation_count]]
line $report [format "%-28s %8d" "max capacitance violations" [sta::max_capacitance_violation_count]]
line $report [format "%-28s %8d" "max fanout violations" [sta::max_fanout_violation_count]]

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set counts [dict create logic 0 slvt 0 lvt 0 rvt 0 taps 0 fill 0 macros 0 buffers 0]
set areas  [dict create logic 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
  } else {
    dict incr counts logic
    dict set areas logic [expr {[dict get $areas logic] + $area}]
    switch -glob $name {
      *_SL    { dict incr counts slvt }
      *_L     { dict incr counts lvt }
      *_R     { dict incr counts rvt }
    }
    if {[string match BUF* $name]} {
      dict incr counts buffers
    }
  }
}

set logic [dict get $counts logic]
set used  [expr {[dict get $areas logic] + [dict get $areas taps] + [dict get $areas macros]}]
line $report ""
line $report [format "%-28s %8d" "standard cells" $logic]
line $report [format "%-28s %8d" "  of them buffers" [dict get $counts buffers]]
line $report [format "%-28s %8d" "macros" [dict get $counts macros]]
line $report [format "%-28s %8d" "taps" [dict get $counts taps]]
line $report [format "%-28s %8d" "fillers and decaps" [dict get $counts fill]]
line $report [format "%-28s %10.1f um2" "standard-cell area" [dict get $areas logic]]
line $report [format "%-28s %10.1f %%" "utilization" [expr {100.0 * $used / $core_area}]]
foreach flavour {lvt slvt rvt} {
  line $report [format "%-28s %10.1f %%" "[string toupper $flavour] share of cells" \
    [expr {100.0 * [dict get $counts $flavour] / $logic}]]
}
close $report
