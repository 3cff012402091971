# =============================================================================
# check_views.tcl : port timing of the layout or of its models
# =============================================================================

set side    $::env(CHECK_SIDE)
set corner  $::env(CHECK_CORNER)
set results [open $::env(CHECK_OUTPUT) w]

proc emit {args} {
  puts $::results [join $args \t]
}

proc picoseconds {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {$side eq "model"} {
  # The top's reading: late model as maximum, early model as minimum, the
  # constraints' derates on the top's own cells and the model's own derate
  # on the block, which already carries its variation
  read_liberty -max $::env(CHECK_LATE)
  read_liberty -min $::env(CHECK_EARLY)
  read_verilog $::env(CHECK_WRAPPER)
  link_design avesta_edr_wrapper
  set_cmd_units -time ps -capacitance fF

  puts "CHECK constraints start"
  set handle [open $::env(CHECK_LAYOUT_RESULTS)]
  set lines [split [read $handle] \n]
  close $handle
  set budgeted {}
  foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      clock {
        lassign $fields - name port period
        create_clock -name $name -period $period [get_ports $port]
      }
      load {
        set_load [lindex $fields 2] [get_ports [lindex $fields 1]]
      }
      budget {
        # External arrival of the flat session, as a number for each clock
        lassign $fields - port clock latest earliest
        dict set budgeted $port 1
        if {$latest ne "-"} {
          set_input_delay -max $latest -clock $clock -add_delay [get_ports $port]
        }
        if {$earliest ne "-"} {
          set_input_delay -min $earliest -clock $clock -add_delay [get_ports $port]
        }
      }
      launch {
        lassign $fields - port clock
        set_output_delay 0 -clock $clock -add_delay [get_ports $port]
      }
      derate {
        lassign $fields - bound kind value
        set_timing_derate -$bound -$kind $value
      }
    }
  }

  # An input that the flat session times only under a path delay has no
  # external arrival there, and starts at 0 from each clock that it reaches
  foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "arc" && [lindex $fields 2] in {setup hold}} {
      lassign $fields - port kind clock
      if {[dict exists $budgeted $port] || [dict exists $budgeted "$port $clock"]} {
        continue
      }
      set_input_delay 0 -clock $clock -add_delay [get_ports $port]
      dict set budgeted "$port $clock" 1
    }
  }
  source $::env(CHECK_TRANSITIONS)
  lassign $::env(CHECK_MODEL_DERATE) early late
  set_timing_derate -cell_delay -early $early [get_lib_cells */avesta_edr]
  set_timing_derate -cell_delay -late $late [get_lib_cells */avesta_edr]
  puts "CHECK constraints end"
} else {
  foreach library $::env([dict get {ss WC ff BC} $corner]_LIB_FILES) {
    read_liberty $library
  }
  if {[info exists ::env(CHECK_DEF)]} {
    # The original constraints are read on the layout, as sign-off reads them
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_def $::env(CHECK_DEF)
  } else {
    read_verilog $::env(CHECK_NETLIST)
    link_design avesta_edr
  }
  set_cmd_units -time ps -capacitance fF
  read_spef $::env(CHECK_SPEF)

  puts "CHECK constraints start"
  set ::clock_tree_built 1
  source $::env(CHECK_SDC)
  puts "CHECK constraints end"
  emit helper [expr {[llength [info commands at_mean_arrival]] > 0}]

  # The constraints may have asked for arrivals before their loads were set,
  # so the parasitics are read again
  read_spef $::env(CHECK_SPEF)
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Port slacks
# -----------------------------------------------------------------------------

if {$side eq "slacks"} {
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    emit slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
  }
  emit end
  close $results
  exit
}

# -----------------------------------------------------------------------------
# Input arcs
# -----------------------------------------------------------------------------

# An input's setup arc is the latest data delay to a register, plus its setup
# time, less the earliest clock delay to that register, and the hold arc the
# latest clock delay, plus the hold time, less the earliest data delay. Both
# are taken over every register that the input reaches, for each capturing
# clock, rise and fall apart, as the model writer takes them.
proc input_arcs {port kind} {
  set delay [dict get {setup max hold min} $kind]
  set arcs {}
  foreach edge {rise fall} {
    foreach end [sta::find_timing_paths -path_delay $delay -${edge}_from $port \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_output_delay] || !([$end is_check] || [$end is_path_delay])} {
        continue
      }
      set clock [$end target_clk]
      if {$clock eq "NULL"} {
        continue
      }
      set clock [get_name $clock]
      set path [$end path]
      set start [[$path start_path] arrival]
      set data [expr {[$path arrival] - $start}]
      if {$kind eq "setup"} {
        set arc [expr {$data + [$end margin] - [$end target_clk_delay]}]
      } else {
        set arc [expr {[$end target_clk_delay] + [$end margin] - $data}]
      }
      set key [list $clock $edge]
      if {![dict exists $arcs $key] || $arc > [dict get $arcs $key]} {
        dict set arcs $key $arc
      }
    }
  }
  foreach clock [lsort -unique [lmap key [dict keys $arcs] {lindex $key 0}]] {
    set found {}
    foreach edge {rise fall} {
      lappend found [expr {[dict exists $arcs [list $clock $edge]] ? [picoseconds [dict get $arcs [list $clock $edge]]] : "-"}]
    }
    emit arc [get_full_name $port] $kind $clock {*}$found
  }
}

# The external arrival at an input for each clock that its constraints
# launch it from, latest and earliest: the budget and the register's arrival
# that the budget counts from, as one number
proc input_budgets {port} {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    set found {}
    foreach delay {max min} {
      set start -
      foreach edge {rise fall} {
        foreach end [sta::find_timing_paths -from $clock -${edge}_through $port -path_delay $delay \
                       -group_path_count 1 -endpoint_path_count 1] {
          set arrival [[[$end path] start_path] arrival]
          if {$start eq "-" || ($delay eq "max" ? $arrival > $start : $arrival < $start)} {
            set start $arrival
          }
        }
      }
      lappend found [expr {$start eq "-" ? "-" : [picoseconds $start]}]
    }
    if {[lindex $found 0] ne "-" || [lindex $found 1] ne "-"} {
      emit budget $name [get_name $clock] {*}$found
    }
  }
}

# -----------------------------------------------------------------------------
# Output arcs
# -----------------------------------------------------------------------------

# An output's arcs are its latest and earliest arrivals after the edge of the
# launching clock at its port, taken from every path at the port as the model
# writer takes them, whatever exception the path ends under
proc output_arcs {port} {
  set name [get_full_name $port]
  set clocks {}
  foreach clock [all_clocks] {
    if {[llength [sta::find_timing_paths -from $clock -to $port -path_delay max -unconstrained \
                    -group_path_count 1 -endpoint_path_count 1]]} {
      lappend clocks [get_name $clock]
    }
  }
  if {[llength $clocks] != 1} {
    emit arc $name clock_to_output [expr {[llength $clocks] ? [join $clocks ,] : "none"}] - -
    return
  }

  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach kind {clock_to_output earliest_output} bound {max min} {
    set found {}
    foreach edge {rise fall} {
      set arrival -
      set iterator [$vertex path_iterator $edge $bound]
      while {[$iterator has_next]} {
        set value [[$iterator next] arrival]
        if {$arrival eq "-" || ($bound eq "max" ? $value > $arrival : $value < $arrival)} {
          set arrival $value
        }
      }
      $iterator finish
      lappend found [expr {$arrival eq "-" ? "-" : [picoseconds $arrival]}]
    }
    emit arc $name $kind [lindex $clocks 0] {*}$found
  }
  return [lindex $clocks 0]
}

# -----------------------------------------------------------------------------
# Clock insertion
# -----------------------------------------------------------------------------

# Earliest and latest network latency of each clock to its registers and
# macros, rise and fall, as the timer reports it
proc insertion {clock} {
  with_output_to_variable report [list report_clock_latency -clock [get_clocks $clock] -digits 4]
  set values {}
  set edge ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edge $from
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> earliest latest] && $edge ne ""} {
      dict set values $edge [list $earliest $latest]
    }
  }
  if {![dict exists $values rise] || ![dict exists $values fall]} {
    error "report_clock_latency for $clock not understood:\n$report"
  }
  emit insertion $clock [lindex [dict get $values rise] 0] [lindex [dict get $values fall] 0] \
    [lindex [dict get $values rise] 1] [lindex [dict get $values fall] 1]
}

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set inputs  [lsort [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  get_full_name $port
}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]

if {$side eq "layout"} {
  foreach clock [all_clocks] {
    emit clock [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]] \
      [get_property $clock period]
  }
  foreach name $outputs {
    emit load $name [format %.4f [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]]
  }
  foreach bound {early late} {
    emit derate $bound cell_delay $::env(CHECK_TOP_DERATE_[string toupper $bound])
    emit derate $bound net_delay $::env(CHECK_TOP_DERATE_[string toupper $bound])
  }
}

foreach name $inputs {
  set port [get_ports $name]
  input_arcs $port setup
  input_arcs $port hold
  if {$side eq "layout" && $::env(CHECK_BUDGETS)} {
    input_budgets $port
  }
}
foreach name $outputs {
  set clock [output_arcs [get_ports $name]]
  if {$side eq "layout" && $clock ne ""} {
    emit launch $name $clock
  }
}
if {$side eq "layout"} {
  foreach clock [all_clocks] {
    insertion [get_name $clock]
  }
}
emit end
close $results
