# =============================================================================
# clamping_synth.tcl : gatesyn mapping of the CTRL bit 3 cone to spare kinds
# =============================================================================

# Arguments are the output folder, the constraints and the source, and
# SYNTH_LIBS lists the Liberty files
lassign $argv out_dir sdc_file source_file

set_thread_count 4

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Only the logic kinds that every spare group holds
set_dont_use {*}
unset_dont_use {INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
                AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L XOR2xp5_ASAP7_75t_L AOI21xp5_ASAP7_75t_L
                OAI21xp5_ASAP7_75t_L}

read_rtl -top clamping_logic $source_file
read_sdc $sdc_file

synthesize -effort high

report_checks -path_count 3 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist -flat $out_dir/clamping_logic.v
