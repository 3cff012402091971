# =============================================================================
# stage_table.tcl : worst register-to-register delay of each stage
# =============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

source [setting STAGE_MAP [file join [file dirname [info script]] stage_map.tcl]]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Sign-off times with its own copies of some libraries, kept under its
# liberty folder by their original path, so those copies are taken first
set liberty_dir [setting STAGE_LIBERTY_DIR]
foreach library $::env(WC_LIB_FILES) {
  if {$liberty_dir ne "" && [file exists $liberty_dir$library]} {
    set library $liberty_dir$library
  }
  read_liberty $library
}

set def     [setting STAGE_DEF]
set netlist [setting STAGE_NETLIST]
set spef    [setting STAGE_SPEF]
if {$def ne ""} {
  read_def $def
  set source $def
} else {
  read_verilog $netlist
  link_design avesta_edr
  set source $netlist
}

set clocks [setting STAGE_CLOCKS [expr {$spef ne "" ? "propagated" : "ideal"}]]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Spread limit from the clk period of the constraints, in ps with a tenth
# shown only where it is not zero
set stage_spread_limit [expr {$stage_spread_share * [get_property [get_clocks clk] period]}]
set spread_limit_text [regsub {\.0$} [format %.1f $stage_spread_limit] {}]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set wires "wires from [file tail $spef]"
} elseif {[setting STAGE_PARASITICS placement] eq "none"} {
  set wires "no wires"
} elseif {[setting STAGE_PARASITICS placement] eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

# -----------------------------------------------------------------------------
# Registers by stage
# -----------------------------------------------------------------------------

# A pattern becomes an anchored expression that stops at a bit, a synthesis
# suffix or a level of the instance path
proc pattern_expression {pattern} {
  set quoted [regsub -all {[][\\.$^(){}+?|]} $pattern {\\&}]
  return "^[string map {* .*} $quoted](\\\[|\\\$|\\.|\$)"
}

set stages {}
set expressions {}
foreach {stage unit patterns} $stage_map {
  lappend stages $stage
  dict set units $stage $unit
  dict set expressions $stage [lmap pattern $patterns {pattern_expression $pattern}]
  dict set members $stage {}
}

set failures {}
set unmapped 0
set used {}
foreach cell [all_registers] {
  set name [get_full_name $cell]
  set found {}
  foreach stage $stages {
    foreach expression [dict get $expressions $stage] {
      if {[regexp $expression $name]} {
        lappend found $stage
        dict set used $expression 1
        break
      }
    }
  }
  if {[llength $found] > 1} {
    lappend failures "$name matches stages [join $found {, }]"
  } elseif {[llength $found] == 1} {
    dict lappend members [lindex $found 0] $cell
  } else {
    incr unmapped
  }
}

# A pattern that matches nothing means the map has fallen behind the RTL
foreach {stage unit patterns} $stage_map {
  if {[llength [dict get $members $stage]] == 0} {
    lappend failures "stage $stage matches no register"
    continue
  }
  foreach pattern $patterns {
    if {![dict exists $used [pattern_expression $pattern]]} {
      lappend failures "stage $stage pattern $pattern matches no register"
    }
  }
}

# -----------------------------------------------------------------------------
# Worst path of each stage
# -----------------------------------------------------------------------------

# Every endpoint keeps a few paths, because with a clock tree the worst slack
# and the longest delay into one register can start at different registers
set paths_per_endpoint [setting STAGE_PATHS 3]
set launch_pins [all_registers -clock_pins]

# Flops end at D only, so that the scan input does not count in the func mode.
# Macros end at every input but the clock.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $data] == 0} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
          lappend data $pin
        }
      }
    }
    lappend pins {*}$data
  }
  return $pins
}

foreach stage $stages {
  dict set endpoints $stage [data_pins [dict get $members $stage]]
}

# Launch clock arrival of every register, taken before any path search,
# because a later arrival query discards the paths that a search has found.
# Ideal clocks launch at the edge.
set launch_arrival {}
foreach pin $launch_pins {
  set arrival 0.0
  if {$clocks eq "propagated"} {
    set arrival [get_property $pin arrival_max_rise]
  }
  dict set launch_arrival [get_full_name [$pin instance]] $arrival
}

foreach stage $stages {
  dict set worst $stage {}
  set ends_at [dict get $endpoints $stage]
  if {[llength $ends_at] == 0} {
    continue
  }
  set ends [find_timing_paths -from $launch_pins -to $ends_at -path_delay max \
    -group_path_count [expr {$paths_per_endpoint * [llength $ends_at]}] \
    -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint]
  set longest -1.0
  foreach end $ends {
    if {![$end is_check]} {
      continue
    }
    set start_cell [get_full_name [[[[$end path] start_path] pin] instance]]
    set arrival    [sta::time_sta_ui [$end data_arrival_time]]
    set setup      [sta::time_sta_ui [$end margin]]
    set delay      [expr {$arrival - [dict get $launch_arrival $start_cell] + $setup}]
    if {$delay > $longest} {
      set longest $delay
      dict set worst $stage [list $delay [sta::time_sta_ui [$end slack]] \
        $start_cell [get_full_name [[$end pin] instance]]]
    }
  }
}

# -----------------------------------------------------------------------------
# Spread of the interpolator and blender stages
# -----------------------------------------------------------------------------

set spread_stages {}
foreach stage $stages {
  if {$stage >= $stage_spread_first && $stage <= $stage_spread_last} {
    if {[dict get $worst $stage] eq ""} {
      lappend failures "stage $stage has no timed path"
    } else {
      lappend spread_stages $stage
    }
  }
}

set spread 0.0
if {[llength $spread_stages] > 0} {
  set delays [lsort -real -index 1 [lmap stage $spread_stages {
    list $stage [lindex [dict get $worst $stage] 0]
  }]]
  lassign [lindex $delays 0] shortest_stage shortest
  lassign [lindex $delays end] longest_stage longest
  set spread [expr {$longest - $shortest}]
  if {$spread > $stage_spread_limit} {
    lappend failures [format "stages %d to %d spread %.1f ps, over %s ps" \
      $stage_spread_first $stage_spread_last $spread $spread_limit_text]
  }
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

proc rst_table {columns rows} {
  set widths [lmap column $columns {string length $column}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text [list $rule [string trimright [join [lmap width $widths column $columns {format "%-*s" $width $column}] "  "]] $rule]
  foreach row $rows {
    lappend text [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  lappend text $rule
  return [join $text \n]
}

# Names lose the synthesis suffix, so that they read as in the RTL
proc register_name {cell} {
  return [regsub {\$.*$} $cell ""]
}

set rows {}
foreach stage $stages {
  set count [llength [dict get $members $stage]]
  if {[dict get $worst $stage] eq ""} {
    lappend rows [list $stage [dict get $units $stage] $count -- -- -- --]
    continue
  }
  lassign [dict get $worst $stage] delay slack start_cell end_cell
  lappend rows [list $stage [dict get $units $stage] $count [format %.1f $delay] \
    [format %.1f $slack] "``[register_name $start_cell]``" "``[register_name $end_cell]``"]
}

set header ".. Generated by scripts/stage_table.tcl"
if {[setting STAGE_RUN] ne ""} {
  append header " for run [setting STAGE_RUN]"
}
if {[setting STAGE_COMMIT] ne ""} {
  append header " at commit [setting STAGE_COMMIT]"
}

set text {}
lappend text "$header."
lappend text ""
lappend text "===================================="
lappend text "AVESTA-EDR Per-Stage Register Delays"
lappend text "===================================="
lappend text ""
lappend text "1 Method"
lappend text "========"
lappend text ""
lappend text "Every register of the pipeline is placed in its stage by the patterns of"
lappend text "``scripts/stage_map.tcl``. The delay of a stage is the longest path from the"
lappend text "clock pin of any register or macro to the D pin (or macro input) of a register"
lappend text "of that stage, plus the setup time there. Paths from ports are left out, and"
lappend text "the macros count among the registers of the stage of their read. The"
lappend text "figures are at SS with [file tail $::env(STAGE_SDC)], $clocks clocks and $wires."
lappend text "Slack is that of the same path. $unmapped control registers belong to no stage."
lappend text ""
lappend text "2 Stages"
lappend text "========"
lappend text ""
lappend text "The worst delay of each stage is listed below."
lappend text ""
lappend text [rst_table {Stage Unit Registers "Delay (ps)" "Slack (ps)" Start End} $rows]
lappend text ""
lappend text "3 Interpolator and Blender Spread"
lappend text "================================="
lappend text ""
if {[llength $spread_stages] > 0} {
  lappend text [format "Stages %d to %d range from %.1f ps (stage %d) to %.1f ps (stage %d). The" \
    $stage_spread_first $stage_spread_last $shortest $shortest_stage $longest $longest_stage]
  lappend text [format "spread of %.1f ps is %s the limit of %s ps." $spread \
    [expr {$spread > $stage_spread_limit ? "over" : "within"}] $spread_limit_text]
  lappend text ""
}
if {$verdict eq "PASS"} {
  lappend text "Result: PASS."
} else {
  lappend text "Result: FAIL, for the reasons below."
  lappend text ""
  foreach failure $failures {
    lappend text "- $failure"
  }
}

set output [open $::env(STAGE_OUTPUT) w]
puts $output [join $text \n]
close $output

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL  $failure"
}
puts [format "Stage table: %s, stages %d to %d spread %.1f ps (limit %s)" \
  $verdict $stage_spread_first $stage_spread_last $spread $spread_limit_text]
if {$verdict eq "FAIL"} {
  exit 1
}
