# =============================================================================
# views.tcl : hand-off views of the routed block
# =============================================================================

set views $::env(VIEW_DIR)
set step  $::env(VIEW_STEP)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# -----------------------------------------------------------------------------
# Layout views: abstract, netlist and parasitics
# -----------------------------------------------------------------------------

if {$step eq "layout"} {
  read_def $::env(VIEW_DEF)
  write_abstract_lef -bloat_occupied_layers $views/avesta_edr.lef

  # Fill, tap and decap cells have no signal pin and stay out of the netlist
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set term
      }]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/avesta_edr.v

  # The technology LEF gives the cuts no resistance, so they take the
  # platform's values (kohm) before extraction
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $rc

  # The platform has one set of extraction rules, so both corners get the
  # same parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/avesta_edr_ss.spef
  write_spef $views/avesta_edr_ff.spef
  exit
}

# -----------------------------------------------------------------------------
# Timing model of one corner
# -----------------------------------------------------------------------------

# The model writer sets the derates of the constraints aside, so the
# on-chip variation goes in through early and late copies of the libraries.
# Wire derates are not carried.
set corner  $::env(VIEW_CORNER)
set copies  $::env(VIEW_LIBRARY_DIR)
puts [exec python3 $::env(VIEW_DERATE_SCRIPT) --constraints $::env(VIEW_DERATES) --output $copies \
  {*}$::env([dict get {ss WC ff BC} $corner]_LIB_FILES)]

set listing [open $copies/libraries.txt]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line bound library
  read_liberty -$bound $library
}
close $listing

read_def $::env(VIEW_DEF)
read_spef $views/avesta_edr_$corner.spef

# Each corner runs in a session of its own, because with several corners
# loaded the fast model takes the slow corner's clock-to-output
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name avesta_edr_$corner $views/avesta_edr_$corner.lib
