# =============================================================================
# synth.tcl : gatesyn synthesis of avesta_edr at the slow corner
# =============================================================================

# Arguments are the output folder, the constraints and the RTL files, and
# SYNTH_LIBS lists the Liberty files
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set_thread_count 8

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# The platform bars the xp and x1p sizes, scan flops and clock gates. The flops
# with a Q output (DFFHQx4, DFFLQx4) are barred too, because every scan flop
# has only QN and the scan swap after the floorplan needs a twin for each flop.
# Latches have no use here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# LVT is the base and SLVT serves the late paths. RVT is read only for the
# clock gate cell that the RTL instantiates and for the port driver of the
# constraints.
set_dont_use {*_ASAP7_75t_R}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Registers stay as written, clones and constant ones included, and store the
# value of the RTL, so that sign-off can pair every flop with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Cells keep the path of their unit in the flat netlist
set_keep_hierarchy -all -across

# Paths between registers get 5% beyond the derates of the constraints, as
# room for the wires, scan flops and clock tree of the layout
set_layout_estimate -figures {derate 0.05}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

read_rtl -top avesta_edr {*}$rtl_files

# The constraints name cells as the flat netlist does (u_regs.u_req_sync.meta).
# With the units kept as modules, gatesyn wants a slash behind each level, so
# it reads a copy with the dots of the unit paths turned into slashes.
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in
regsub -all {\m(u_\w+)\.} $sdc_text {\1/} sdc_text
set sdc_out [open $out_dir/constraints.sdc w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc -read_dir /opt/signoff $out_dir/constraints.sdc

# The instantiated clock gates stay, also any whose enable synthesis proves
set_dont_touch [get_cells -hierarchical *u_icg]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

report_results              > $out_dir/results.rpt
report_cell_usage -flat     > $out_dir/cells.rpt
report_estimate             > $out_dir/estimate.rpt
report_checks -path_count 50 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_check_types          > $out_dir/electrical.rpt

write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/avesta_edr.v

# -----------------------------------------------------------------------------
# Cells by unit
# -----------------------------------------------------------------------------

set kinds {flops logic buffers gates macros cells}
set slvt 0
foreach kind $kinds {
  dict set count total,$kind 0
}

foreach cell [get_cells *] {
  set unit [lindex [split [get_full_name $cell] ./] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  if {![dict exists $count $unit,cells]} {
    foreach kind $kinds {
      dict set count $unit,$kind 0
    }
  }

  set master [get_property $cell ref_name]
  if {[string match DFF* $master]} {
    set kind flops
  } elseif {[string match ICG* $master]} {
    set kind gates
  } elseif {[string match fakeram* $master]} {
    set kind macros
  } elseif {[get_property $cell is_buffer]} {
    set kind buffers
  } else {
    set kind logic
  }
  foreach key [list $unit,$kind $unit,cells total,$kind total,cells] {
    dict incr count $key
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}

set units [lsort -unique [lmap key [dict keys $count] {lindex [split $key ,] 0}]]
set units [concat [lsearch -all -inline -not $units total] total]
set report [open $out_dir/units.rpt w]
puts $report [format "%-16s %8s %8s %8s %8s %8s %8s" unit {*}$kinds]
foreach unit $units {
  puts $report [format "%-16s %8d %8d %8d %8d %8d %8d" $unit {*}[lmap kind $kinds {dict get $count $unit,$kind}]]
}
set cells [dict get $count total,cells]
puts $report [format "\nSLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $report
