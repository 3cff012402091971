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

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Sign-off keeps its own copies of some libraries under their original path
set liberty_dir [setting CLONE_LIBERTY_DIR]
foreach library $::env(WC_LIB_FILES) {
  if {$liberty_dir ne "" && [file exists $liberty_dir$library]} {
    set library $liberty_dir$library
  }
  read_liberty $library
}

set def     [setting CLONE_DEF]
set netlist [setting CLONE_NETLIST]
set spef    [setting CLONE_SPEF]
if {$def ne ""} {
  read_def $def
  set source $def
} else {
  read_verilog $netlist
  link_design avesta_edr
  set source $netlist
}

set clocks [setting CLONE_CLOCKS [expr {$spef ne "" ? "propagated" : "ideal"}]]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLONE_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set wires "wires from [file tail $spef]"
} elseif {[setting CLONE_PARASITICS placement] eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "estimated wires"
}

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

set design [list [llength [dict keys $registers]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

set tsv [open $::env(CLONE_TSV) w]
puts $tsv [join [list source $source $wires $clocks] \t]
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
    source   { set before_source [lrange $fields 1 end] }
    design   { set before_design [lrange $fields 1 end] }
    register { dict set before [lindex $fields 1] [lrange $fields 2 end] }
  }
}
close $handle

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

set layout_time [clock format [file mtime $source] -format "%Y-%m-%d %H:%M"]
set before_file [lindex $before_source 0]
set before_time [clock format [file mtime $before_file] -format "%Y-%m-%d %H:%M"]

set text {}
lappend text ".. Generated by scripts/clone_record.tcl from $source (written $layout_time) and $before_file (written $before_time)."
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
lappend text "(``tests/clones/merge_clones.tcl``), then laid out with the same scripts. A"
lappend text "register merges only where its inputs share nets with the first copy. Timing"
lappend text "is at SS with [file tail $::env(CLONE_SDC)]."
lassign $before_source before_file before_wires before_clocks
if {$wires eq $before_wires && $clocks eq $before_clocks} {
  lappend text "Both designs are timed with $clocks clocks on $wires."
} else {
  lappend text "The design as built is timed with $clocks clocks on $wires, and the merged"
  lappend text "one with $before_clocks clocks on $before_wires."
}
lappend text ""
lappend text "The two designs are listed below."
lappend text ""
lappend text [rst_table {Design "Sequential cells" "Worst slack (ps)" Layout} [list \
  [list "After (cloned)"  [lindex $design 0] [format %.1f [lindex $design 1]] "``$source``"] \
  [list "Before (merged)" [lindex $before_design 0] [format %.1f [lindex $before_design 1]] "``$before_file``"]]]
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
