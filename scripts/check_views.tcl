# =============================================================================
# check_views.tcl : port timing of the layout or of its model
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

foreach library $::env([dict get {ss WC ff BC} $corner]_LIB_FILES) {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {$side eq "model"} {
  # The model stands in a wrapper with the same ports, timed with the clocks,
  # loads and port clocks that the layout's session found
  read_liberty $::env(CHECK_LIBERTY)
  read_verilog $::env(CHECK_WRAPPER)
  link_design avesta_edr_wrapper
  set handle [open $::env(CHECK_LAYOUT_RESULTS)]
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      clock {
        lassign $fields - name port period
        create_clock -name $name -period $period [get_ports $port]
      }
      load {
        set_load [lindex $fields 2] [get_ports [lindex $fields 1]]
      }
      arc {
        lassign $fields - port kind clock
        if {$clock eq "-"} {
          continue
        }
        if {$kind in {setup hold}} {
          set_input_delay 0 -clock $clock [get_ports $port]
        } else {
          set_output_delay 0 -clock $clock [get_ports $port]
        }
      }
    }
  }
  close $handle
} elseif {[info exists ::env(CHECK_DEF)]} {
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

if {$side ne "model"} {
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
# Port arcs
# -----------------------------------------------------------------------------

# An input's setup arc is the latest data delay to a register, plus its setup
# time, less the earliest clock delay to that register. The hold arc is the
# latest clock delay, plus the hold time, less the earliest data delay. Both
# are taken over every register that the input reaches, rise and fall apart.
proc input_arcs {port kind} {
  set delay [dict get {setup max hold min} $kind]
  set found {}
  set clock -
  foreach edge {rise fall} {
    set worst -
    foreach end [sta::find_timing_paths -path_delay $delay -${edge}_from $port \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      if {![$end is_check]} {
        continue
      }
      set path [$end path]
      set data [expr {[$path arrival] - [[$path start_path] arrival]}]
      if {$kind eq "setup"} {
        set arc [expr {$data + [$end margin] - [$end target_clk_delay]}]
      } else {
        set arc [expr {[$end target_clk_delay] + [$end margin] - $data}]
      }
      if {$worst eq "-" || $arc > $worst} {
        set worst $arc
        set clock [get_name [$end target_clk]]
      }
    }
    lappend found [expr {$worst eq "-" ? "-" : [picoseconds $worst]}]
  }
  emit arc [get_full_name $port] $kind $clock {*}$found
}

# An output's arc is its arrival after the clock edge at the clock port, the
# latest for the clock-to-output and the earliest for the note on it
proc output_arcs {port kind} {
  set delay [dict get {clock_to_output max earliest_output min} $kind]
  set found {}
  set clock -
  foreach edge {rise fall} {
    set arrival -
    foreach end [sta::find_timing_paths -path_delay $delay -${edge}_to $port \
                   -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_output_delay]} {
        set arrival [picoseconds [$end data_arrival_time]]
        set clock [get_name [$end target_clk]]
      }
    }
    lappend found $arrival
  }
  emit arc [get_full_name $port] $kind $clock {*}$found
}

set inputs  [get_ports {in_* fill_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set outputs [get_ports {out_* apb_prdata* apb_pready apb_pslverr}]

if {$side eq "layout"} {
  foreach clock [all_clocks] {
    emit clock [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]] \
      [get_property $clock period]
  }
  foreach port $outputs {
    emit load [get_full_name $port] [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  }
}

foreach port $inputs {
  input_arcs $port setup
  input_arcs $port hold
}
foreach port $outputs {
  output_arcs $port clock_to_output
  output_arcs $port earliest_output
}
emit end
close $results
