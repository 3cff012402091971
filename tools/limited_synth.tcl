# =============================================================================
# limited_synth.tcl : gatesyn mapping of the limited-range change's gates
# =============================================================================

# Arguments are the output folder, the constraints and the source, and
# SYNTH_LIBS lists the Liberty files
lassign $argv out_dir sdc_file source_file

set_thread_count 4

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# The cells of the main synthesis, without flops: the layout change places
# its two registers itself
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R}

read_rtl -top limited_logic $source_file
read_sdc $sdc_file

synthesize -effort high

report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 3 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist -flat $out_dir/limited_logic.v
