# =============================================================================
# hold_slack.tcl : hold slack of buffered ends at one corner
# =============================================================================

set corner $::env(HOLD_CORNER)
set libraries [dict get {SS WC_LIB_FILES FF BC_LIB_FILES} $corner]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach library $::env($libraries) {
  read_liberty $library
}
read_def $::env(HOLD_DEF)

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set wires [file tail $::env(HOLD_SPEF)]
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set wires extracted
}

# -----------------------------------------------------------------------------
# Ends
# -----------------------------------------------------------------------------

set ends [open $::env(HOLD_ENDS)]
set output [open $::env(HOLD_OUTPUT) w]
puts $output "# corner $corner constraints [file tail $::env(HOLD_SDC)] wires $wires"

set count 0
set unchecked 0
while {[gets $ends line] >= 0} {
  # Names keep the escapes of the DEF, so the line is not read as a list
  if {![regexp {^(pin|gate|port) (\S+)$} $line -> type name]} {
    puts "FAIL  unparsed end: $line"
    exit 1
  }
  if {$type eq "port"} {
    set object [get_ports -quiet $name]
  } else {
    set object [get_pins -quiet $name]
  }
  if {[llength $object] != 1} {
    puts "FAIL  $type $name is not in the layout"
    exit 1
  }

  # A search through a gate pin to every endpoint takes about 50 ms, so it
  # is bounded by the endpoints that the pin reaches
  set paths {}
  if {$type eq "gate"} {
    set reached [get_fanout -from $object -endpoints_only -flat]
    if {[llength $reached] > 0} {
      set paths [find_timing_paths -through $object -to $reached -path_delay min]
    }
  } else {
    set paths [find_timing_paths -to $object -path_delay min]
  }

  # The path is read at once, because a pin query in between can free it
  if {[llength $paths] == 0} {
    puts $output "$line\tnone\t\t"
    incr unchecked
  } else {
    set path [lindex $paths 0]
    puts $output [format "%s\t%.2f\t%s\t%s" $line [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  incr count
}
close $ends
close $output

puts "Hold slack at $corner, $wires wires: $count ends, $unchecked without a hold check"
