# =============================================================================
# views.tcl : hand-off views of the routed block
# =============================================================================

set views $::env(VIEW_DIR)
set name  $::env(VIEW_NAME)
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
  write_abstract_lef -bloat_occupied_layers $views/$name.lef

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
  write_verilog -remove_cells $physical $views/$name.v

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
  write_spef $views/${name}_ss.spef
  write_spef $views/${name}_ff.spef
  exit
}

# -----------------------------------------------------------------------------
# Library copies of one corner
# -----------------------------------------------------------------------------

# Early and late copies scaled by the constraints' cell derates, with a
# listing for each timing session
if {$step eq "copies"} {
  puts [exec python3 $::env(VIEW_DERATE_SCRIPT) --constraints $::env(VIEW_DERATES) \
          --output $::env(VIEW_LIBRARY_DIR) {*}$::env([dict get {ss WC ff BC} $::env(VIEW_CORNER)]_LIB_FILES)]
  exit
}

# -----------------------------------------------------------------------------
# Timing model of one corner, mode and session
# -----------------------------------------------------------------------------

# The model writer sets the derates and port loads of the constraints aside.
# Cell derates therefore come in through early and late copies of the
# libraries, and wire derates and output loads through the parasitics, each
# side read on its own.
set listing [open $::env(VIEW_LIBRARIES)]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line bound library
  if {$bound eq "both"} {
    read_liberty $library
  } else {
    read_liberty -$bound $library
  }
}
close $listing

read_def $::env(VIEW_DEF)
if {$::env(VIEW_SPEF_MIN) eq $::env(VIEW_SPEF_MAX)} {
  read_spef $::env(VIEW_SPEF_MIN)
} else {
  read_spef -min $::env(VIEW_SPEF_MIN)
  read_spef -max $::env(VIEW_SPEF_MAX)
}

# Each session holds one corner, because with several corners loaded the
# fast model takes the slow corner's clock-to-output
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY_NAME) $::env(VIEW_MODEL)
