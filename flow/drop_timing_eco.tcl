# =============================================================================
# drop_timing_eco.tcl : errors passed on before their registers, metal only
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(DROP_START)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Lookups
# -----------------------------------------------------------------------------

# Registers by their RTL name (u_gather.fill_drop), without the escapes and
# the type suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_\w+$} $name {} name
    dict lappend registers $name $inst
  }
}

proc register {name} {
  set found {}
  if {[dict exists $::registers $name]} {
    set found [dict get $::registers $name]
  }
  if {[llength $found] != 1} {
    error "drop: register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "drop: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A load serves only the scan chains when it is a scan input, or a buffer
# whose output reaches scan inputs alone
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match {HB*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

proc function_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# -----------------------------------------------------------------------------
# Snapshot
# -----------------------------------------------------------------------------

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# Unused spares by cell, from the spare table less those already used
set used {}
if {[file exists $::env(DROP_USED_BEFORE)]} {
  set file [open $::env(DROP_USED_BEFORE)]
  set used [split [string trim [read $file]] \n]
  close $file
}
set free [dict create]
set file [open $::env(SPARE_CELLS)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string match instance,* $line]} {
    continue
  }
  lassign [split $line ,] name group kind master
  if {$name ni $used} {
    dict lappend free $master [$block findInst $name]
  }
}
close $file

proc take_spare {master point} {
  if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
    error "drop: no unused spare $master"
  }
  set best ""
  foreach inst [dict get $::free $master] {
    lassign [centre_of $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  lappend ::taken [$best getName]
  return $best
}

# Mean place of the driver of each input net and of each load
proc mean_place {nets loads} {
  set points {}
  foreach net $nets {
    set inst [driver_of $net]
    if {$inst ne "NULL"} {
      lappend points [centre_of $inst]
    }
  }
  foreach iterm $loads {
    lappend points [centre_of [$iterm getInst]]
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# gate(master, name, input nets, loads): a spare of the cell between its
# inputs and loads, driving a new net that takes the loads
set taken {}
proc gate {master name inputs loads} {
  set spare [take_spare $master [mean_place $inputs $loads]]
  set net [odb::dbNet_create $::block "drop_$name"]
  $net setSigType SIGNAL
  $spare setDoNotTouch 0
  foreach pin {A B} input $inputs {
    if {$input eq ""} {
      continue
    }
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $input
  }
  set output [$spare findITerm Y]
  $output disconnect
  $output connect $net
  $spare setDoNotTouch 1
  move_loads $loads $net
  puts "drop: [$spare getName] ($master) drives drop_$name, [llength $loads] loads"
  return $net
}

# -----------------------------------------------------------------------------
# Registers of the change
# -----------------------------------------------------------------------------

set stripe_drop [register u_line_buffer.u_control.stripe_drop]
set fill_drop   [register u_gather.fill_drop]
set open        [register u_line_buffer.u_control.open]
set first_read  [register u_gather.stripe_first_read]
set row_read    [register u_gather.row_first_read]

set line_error [pin_net $stripe_drop D]
set fill_error [pin_net $fill_drop D]

# -----------------------------------------------------------------------------
# Stream errors to the fill controllers
# -----------------------------------------------------------------------------

# The loads of the drop register's inverted output take the inverted error
# itself, so QUIET follows from the edge after the error
gate INVx1_ASAP7_75t_L stripe_drop_n [list $line_error] [function_loads [pin_net $stripe_drop QN]]

# -----------------------------------------------------------------------------
# Fill errors to the stripe sequencer
# -----------------------------------------------------------------------------

# The fill drop register reaches the sequencer through one inverter, into two
# OR gates: the drop, whose other input also feeds the stream error, and the
# refused line start, whose other input is the inverted start
set fill_loads [function_loads [pin_net $fill_drop QN]]
set fill_inverter [[lindex $fill_loads 0] getInst]
if {[llength $fill_loads] != 1 || ![string match INV* [[$fill_inverter getMaster] getName]]} {
  error "drop: the fill drop register does not drive one inverter"
}
set fill_drop_net [[$fill_inverter findITerm Y] getNet]

set error_inputs {}
foreach iterm [[driver_of $line_error] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend error_inputs [[$iterm getNet] getName]
  }
}

set drop_pin  ""
set start_pin ""
set not_start ""
foreach iterm [function_loads $fill_drop_net] {
  set inst [$iterm getInst]
  if {![string match OR2* [[$inst getMaster] getName]]} {
    error "drop: fill drop load [$inst getName] is not an OR gate"
  }
  set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
  if {[[$other getNet] getName] in $error_inputs} {
    set drop_pin $iterm
  } else {
    set start_pin $iterm
    set not_start [$other getNet]
  }
}
if {$drop_pin eq "" || $start_pin eq ""} {
  error "drop: the drop and the line start gates were not both found"
}

# The drop takes the fill error of the same clock
move_loads [list $drop_pin] $fill_error
puts "drop: [[$drop_pin getInst] getName] takes the fill error"

# A line start is no longer refused: both inputs of its gate take the start
move_loads [list $start_pin] $not_start
puts "drop: [[$start_pin getInst] getName] takes the line start alone"

# A fill error at the edge of a line start still closes the prefill window
set open_d [pin_net $open D]
set open_pin [$open findITerm D]
set fill_ok [gate INVx1_ASAP7_75t_L fill_error_n [list $fill_error] {}]
set keep_open [gate OR2x2_ASAP7_75t_L keep_open [list $not_start $fill_ok] {}]
gate AND2x2_ASAP7_75t_L open_next [list $open_d $keep_open] [list $open_pin]

# -----------------------------------------------------------------------------
# First reads at their own edge
# -----------------------------------------------------------------------------

# The pixel in stage 12 is read at this edge, so its flags mark the close of a
# window one clock after the old first-read registers did
set valid_n [pin_net [register u_gather.valid_12] QN]
set sof_n   [pin_net [register {u_gather.pixel_12[19]}] QN]
set sol_n   [pin_net [register {u_gather.pixel_12[18]}] QN]

gate OR2x2_ASAP7_75t_L stripe_first_read_n [list $valid_n $sof_n] [function_loads [pin_net $first_read QN]]
gate OR2x2_ASAP7_75t_L row_first_read_n [list $valid_n $sol_n] [function_loads [pin_net $row_read QN]]

puts "drop: [llength $taken] spares used"

# -----------------------------------------------------------------------------
# Base layers
# -----------------------------------------------------------------------------

# Every cell, fill included, keeps its master, place and orientation
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed_cells
  }
}
if {$changed_cells > 0 || [dict size $cells_before] != [llength [$block getInsts]]} {
  error "drop: $changed_cells cells changed in the base layers"
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again with every
# other wire held (flow/route_held.tcl)
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "drop: [llength $touched] nets to route"

set file [open $::env(DROP_OUTPUT).nets w]
puts $file [join [lsort $touched] \n]
close $file
set file [open $::env(DROP_OUTPUT).used w]
puts $file [join [lsort [concat $used $taken]] \n]
close $file

write_def $::env(DROP_OUTPUT).def
