# =============================================================================
# views.tcl : hand-off views of the routed block
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

set views  $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# -----------------------------------------------------------------------------
# Corner-free views
# -----------------------------------------------------------------------------

if {$corner eq "none"} {
  read_def $::env(VIEW_DEF)
  write_abstract_lef -bloat_occupied_layers $views/avesta_edr.lef
  write_verilog $views/avesta_edr.v
  exit
}

# -----------------------------------------------------------------------------
# Timing views of one corner
# -----------------------------------------------------------------------------

# Each corner runs in a session of its own, because with several corners
# loaded the fast model takes the slow corner's clock-to-output.
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/avesta_edr_$::env(VIEW_CORNER_NAME).spef

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/avesta_edr_func.sdc
write_timing_model -library_name avesta_edr_$::env(VIEW_CORNER_NAME) \
  $views/avesta_edr_$::env(VIEW_CORNER_NAME).lib
