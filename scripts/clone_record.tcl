# =============================================================================
# clone_record.tcl : fanout and slack of the hand-cloned registers
# =============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

source $::env(CLONE_GROUPS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Every input comes from the output folder of a sign-off run
set signoff $::env(CLONE_SIGNOFF)
set netlist $signoff/layout/final.v
set spef    $signoff/parasitics/SS.spef
set report  $signoff/report.json
foreach file [list $netlist $spef $report $signoff/liberty] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Sign-off keeps its own copies of some libraries under their original path
foreach library $::env(WC_LIB_FILES) {
  if {[file exists $signoff/liberty$library]} {
    set library $signoff/liberty$library
  }
  read_liberty $library
}

read_verilog $netlist
link_design avesta_edr

set ::clock_tree_built 1
read_sdc $::env(CLONE_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef

package require json
set handle [open $report]
set figures [dict get [json::json2dict [read $handle]] figures]
close $handle
if {![dict exists $figures wire_capacitance_SS_pf]} {
  puts "FAIL  $report gives no wire capacitance at SS"
  exit 1
}
set capacitance [dict get $figures wire_capacitance_SS_pf]

# -----------------------------------------------------------------------------
# Measurement
# -----------------------------------------------------------------------------

foreach cell [all_registers] {
  dict set registers [regsub {\$.*$} [get_full_name $cell] ""] $cell
}

# Sinks are the cell inputs that an output reaches through buffers and
# inverters, so that a register whose net the flow has buffered still counts
# its logic loads
proc sinks {net} {
  set count 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell    [get_cells -of_objects $pin]
    set library [get_lib_cells -quiet -of_objects $cell]
    if {$library ne "" && ([get_property $library is_buffer] || [get_property $library is_inverter])} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      incr count [sinks [get_nets -of_objects $output]]
    } else {
      incr count
    }
  }
  incr count [llength [get_ports -quiet -of_objects $net]]
  return $count
}

# The merged design must lack exactly the registers that the merge removes,
# and the design as built must hold every copy
set removed {}
foreach merge $clone_merges {
  dict set removed [lindex $merge 0] 1
}
set merged_side [expr {[setting CLONE_BEFORE] eq ""}]

set failures {}
set measured {}
foreach copy $clone_copies {
  foreach name [lindex $copy 2] {
    set expected [expr {!($merged_side && [dict exists $removed $name])}]
    set present  [dict exists $registers $name]
    if {$present && !$expected} {
      lappend failures "$name is still in the merged design"
    } elseif {!$present && $expected} {
      lappend failures "$name is missing"
    }
    if {!$present} {
      dict set measured $name {}
      continue
    }
    set cell   [dict get $registers $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set data   [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set net    [get_nets -of_objects $output]
    set loads  [expr {[llength [get_pins -of_objects $net -filter "direction == input"]] \
                 + [llength [get_ports -quiet -of_objects $net]]}]
    dict set measured $name [list $loads [sinks $net] \
      [get_property $data slack_max] [get_property $output slack_max]]
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  exit 1
}

set design [list [llength [dict keys $registers]] [sta::time_sta_ui [sta::worst_slack_cmd max]] $capacitance]

set tsv [open $::env(CLONE_TSV) w]
puts $tsv [join [list design {*}$design] \t]
dict for {name values} $measured {
  puts $tsv [join [list register $name {*}$values] \t]
}
close $tsv

if {[setting CLONE_BEFORE] eq ""} {
  exit 0
}

# -----------------------------------------------------------------------------
# Before and after
# -----------------------------------------------------------------------------

set handle [open $::env(CLONE_BEFORE)]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    design   { set before_design [lrange $fields 1 end] }
    register { dict set before [lindex $fields 1] [lrange $fields 2 end] }
  }
}
close $handle

set merged_onto {}
foreach merge $clone_merges {
  dict set merged_onto {*}$merge
}

# A register that the merge removed is stood for by the one that took its
# loads
proc before_values {name} {
  while {[dict exists $::merged_onto $name] && [dict get $::before $name] eq {}} {
    set name [dict get $::merged_onto $name]
  }
  return [dict get $::before $name]
}

proc summary {values_list index worst} {
  set values {}
  foreach values_row $values_list {
    if {$values_row ne {}} {
      lappend values [lindex $values_row $index]
    }
  }
  if {[llength $values] == 0} {
    return --
  }
  set value [tcl::mathfunc::$worst {*}$values]
  return [expr {[string is integer $value] ? $value : [format %.1f $value]}]
}

set fanout_rows {}
set slack_rows  {}
foreach copy $clone_copies {
  lassign $copy group name members
  set after_values  [lmap member $members {dict get $measured $member}]
  set before_values [lmap member $members {before_values $member}]
  set merged 0
  foreach member $members {
    if {[dict get $before $member] eq {}} {
      incr merged
    }
  }
  if {$merged == 0} {
    set state no
  } elseif {$merged == [llength $members]} {
    set state yes
  } else {
    set state "$merged of [llength $members]"
  }
  lappend fanout_rows [list $group "``$name``" [llength $members] $state \
    [summary $after_values 0 max] [summary $before_values 0 max] \
    [summary $after_values 1 max] [summary $before_values 1 max]]
  lappend slack_rows [list $group "``$name``" \
    [summary $after_values 3 min] [summary $before_values 3 min] \
    [summary $after_values 2 min] [summary $before_values 2 min]]
}

# Groups in which nothing merges
set involved {}
foreach merge $clone_merges {
  dict set involved [lindex $merge 0] 1
  dict set involved [lindex $merge 1] 1
}
set groups {}
foreach copy $clone_copies {
  lassign $copy group name members
  if {![dict exists $groups $group]} {
    dict set groups $group 0
  }
  foreach member $members {
    if {[dict exists $involved $member]} {
      dict set groups $group 1
    }
  }
}
set unmerged [dict keys [dict filter $groups value 0]]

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

set header ".. Generated by scripts/clone_record.tcl"
if {[setting CLONE_RUN] ne ""} {
  append header " for run [setting CLONE_RUN]"
}
if {[setting CLONE_COMMIT] ne ""} {
  append header " at commit [setting CLONE_COMMIT]"
}

set text {}
lappend text "$header."
lappend text ""
lappend text "==========================="
lappend text "AVESTA-EDR Cloned Registers"
lappend text "==========================="
lappend text ""
lappend text "1 Method"
lappend text "========"
lappend text ""
lappend text "The design as built is compared with the same design whose cloned registers"
lappend text "were merged onto their first copy after synthesis"
lappend text "(``tests/clones/merge_clones.tcl``). A register merges only where its inputs"
lappend text "share nets with the first copy. Both designs are laid out by the same flow"
lappend text "scripts to the final DEF, routed and filled, and both layouts are extracted by"
lappend text "the sign-off command. The design as built is taken from its sign-off run, and"
lappend text "the merged one from a run of the parasitics check alone. Each is timed from"
lappend text "the netlist and SS.spef of its run, with the run's own copies of the"
lappend text "libraries, at SS with [file tail $::env(CLONE_SDC)] and propagated clocks."
if {[setting CLONE_ECO no] eq "yes"} {
  lappend text ""
  lappend text "The design as built has also passed the ECO stage, which the merged design"
  lappend text "skips, so its layout carries the repairs of the ECO as well."
}
lappend text ""
lappend text "The two designs are listed below."
lappend text ""
lappend text [rst_table {Design "Sequential cells" "Worst slack (ps)" "Wire capacitance (pF)"} [list \
  [list "After (cloned)"  [lindex $design 0] [format %.1f [lindex $design 1]] [format %.2f [lindex $design 2]]] \
  [list "Before (merged)" [lindex $before_design 0] [format %.1f [lindex $before_design 1]] [format %.2f [lindex $before_design 2]]]]]
if {[llength $unmerged] > 0} {
  lappend text ""
  lappend text "The copies of [join $unmerged { and }] share no bit in the netlist, so"
  lappend text "none of them merges."
}
lappend text ""
lappend text "2 Fanout"
lappend text "========"
lappend text ""
lappend text "Loads are the pins on the output net of a copy, and sinks the cell inputs"
lappend text "reached through buffers and inverters. A copy of several bits shows its"
lappend text "largest bit. In the merged design a removed bit is stood for by the register"
lappend text "that took its loads. The fanout of each copy is listed below."
lappend text ""
lappend text [rst_table {Group Copy Bits Merged "Loads after" "Loads before" "Sinks after" "Sinks before"} $fanout_rows]
lappend text ""
lappend text "3 Slack"
lappend text "======="
lappend text ""
lappend text "Slack out is the worst setup slack of the paths that start at a copy, and"
lappend text "slack in that of the paths that end at it, taken over its bits in ps. The"
lappend text "slack of each copy is listed below."
lappend text ""
lappend text [rst_table {Group Copy "Out after" "Out before" "In after" "In before"} $slack_rows]

set output [open $::env(CLONE_OUTPUT) w]
puts $output [join $text \n]
close $output
puts "Clone record written to $::env(CLONE_OUTPUT)"
