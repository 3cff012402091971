# =============================================================================
# placed_timing.tcl : setup and hold of a placed layout at one corner
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

set corner $::env(TIMING_CORNER)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}

read_def $::env(TIMING_DEF)
read_sdc $::env(TIMING_SDC)

# Wires by the platform's estimate, since nothing is routed yet
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Figures
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner $setup $total $hold]

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
