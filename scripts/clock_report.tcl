# =============================================================================
# clock_report.tcl : clock latency, skew and port-register spread
# =============================================================================

set latency_limit   350.0
set skew_limit      80.0
set spread_limit    25.0
set shift_limit     10.0

set corner $::env(CLOCK_CORNER)
set libraries [dict get {SS WC_LIB_FILES FF BC_LIB_FILES} $corner]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach library $::env($libraries) {
  read_liberty $library
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(CLOCK_PARASITICS) eq "extract"} {
  set spef [file rootname $::env(CLOCK_OUTPUT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

# The latency of a sink is taken midway between its early and late arrival.
# Clock gates pass the clock on and are not sinks.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

set registers [dict create]
set macros    [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict set registers [get_name $clock] [get_full_name $pin] [latency $pin]
  }
}
foreach cell [get_cells -hierarchical *] {
  if {![string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] ne "clk"} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict set macros [get_name $clock] [get_full_name $pin] [latency $pin]
    }
  }
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Registers that take a timed input port or drive an output port. Clocks,
# resets and test controls reach every register and are left out.
set controls {rst_n presetn scan_en test_mode}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $controls} {
    lappend inputs $port
  }
}

set at_ports [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
    dict set at_ports [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    dict set at_ports [get_full_name $pin] 1
  }
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set failures 0
set report [open $::env(CLOCK_OUTPUT) w]

proc line {report text} {
  puts $report $text
  puts $text
}

proc judge {report name value limit} {
  set verdict [expr {$value <= $limit ? "ok" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  line $report [format "  %-34s %8.1f ps  (limit %5.1f)  %s" $name $value $limit $verdict]
}

# -----------------------------------------------------------------------------
# Reference arrivals
# -----------------------------------------------------------------------------

# A layout that must drop in where another stood keeps its mean clk arrivals,
# at the registers and at the port registers, within shift_limit of that
# layout's own report at the same corner
set reference [dict create]
if {[info exists ::env(CLOCK_REFERENCE)] && $::env(CLOCK_REFERENCE) ne ""} {
  set input [open $::env(CLOCK_REFERENCE)]
  set clock ""
  foreach text [split [read $input] \n] {
    if {[regexp {^Clock report, (\w+) corner} $text -> reference_corner]} {
      dict set reference corner $reference_corner
    }
    regexp {^(\w+): \d+ registers} $text -> clock
    if {[regexp {^  mean of registers +(-?[0-9.]+) ps} $text -> value]} {
      dict set reference $clock,registers $value
    }
    if {[regexp {^  mean of \d+ port registers +(-?[0-9.]+) ps} $text -> value]} {
      dict set reference $clock,ports $value
    }
  }
  close $input
  foreach key {corner clk,registers clk,ports} {
    if {![dict exists $reference $key]} {
      puts "FAIL  $::env(CLOCK_REFERENCE) gives no $key"
      exit 1
    }
  }
  if {[dict get $reference corner] ne $corner} {
    puts "FAIL  $::env(CLOCK_REFERENCE) is of the [dict get $reference corner] corner, not $corner"
    exit 1
  }
}

proc judge_shift {report name value key} {
  if {![dict exists $::reference $key]} {
    return
  }
  set shift [expr {$value - [dict get $::reference $key]}]
  line $report [format "  %-34s %8.1f ps" "reference $name" [dict get $::reference $key]]
  judge $report "shift of $name" [expr {abs($shift)}] $::shift_limit
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

line $report "Clock report, $corner corner, $::env(CLOCK_PARASITICS) parasitics"
line $report "  $::env(CLOCK_DEF)"
if {[dict size $reference] > 0} {
  line $report "  reference $::env(CLOCK_REFERENCE)"
}

foreach clock [lsort [dict keys $registers]] {
  set flops  [dict get $registers $clock]
  set blocks [expr {[dict exists $macros $clock] ? [dict get $macros $clock] : {}}]
  set all    [dict merge $flops $blocks]
  set times  [dict values $all]
  set sink_mean [mean [dict values $flops]]

  line $report ""
  line $report [format "%s: %d registers, %d macro clock pins" $clock [dict size $flops] [dict size $blocks]]
  line $report [format "  %-34s %8.1f ps" "earliest sink" [tcl::mathfunc::min {*}$times]]
  line $report [format "  %-34s %8.1f ps" "mean of registers" $sink_mean]
  if {[dict size $blocks] > 0} {
    line $report [format "  %-34s %8.1f to %.1f ps" "macro clock pins" \
      [tcl::mathfunc::min {*}[dict values $blocks]] [tcl::mathfunc::max {*}[dict values $blocks]]]
  }
  judge_shift $report "registers mean" $sink_mean $clock,registers
  judge $report "insertion delay" [tcl::mathfunc::max {*}$times] $latency_limit
  judge $report "skew, registers and macros" \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $skew_limit

  set ports {}
  dict for {pin time} $flops {
    if {[dict exists $at_ports $pin]} {
      lappend ports $pin $time
    }
  }
  if {[llength $ports] == 0} {
    continue
  }
  set port_mean [mean [dict values $ports]]
  set worst_pin  ""
  set worst_gap  -1.0
  set worst_sink 0.0
  dict for {pin time} $ports {
    set gap [expr {abs($time - $port_mean)}]
    if {$gap > $worst_gap} {
      set worst_gap $gap
      set worst_pin $pin
    }
    set worst_sink [expr {max($worst_sink, abs($time - $sink_mean))}]
  }
  line $report [format "  %-34s %8.1f ps" "mean of [expr {[llength $ports] / 2}] port registers" $port_mean]
  judge_shift $report "port registers mean" $port_mean $clock,ports
  judge $report "port registers from their mean" $worst_gap $spread_limit
  line $report [format "  %-34s %8.1f ps" "port registers from register mean" $worst_sink]
  line $report "  farthest port register: $worst_pin"
}

line $report ""
if {$failures > 0} {
  line $report "Clock report: $failures targets missed at $corner"
  close $report
  exit 1
}
line $report "Clock report: all targets met at $corner"
close $report
