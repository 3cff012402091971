# =============================================================================
# clamping_eco.tcl : CTRL bit 3 cone mapped onto spare cells, metal only
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(METAL_START)

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Lookups
# -----------------------------------------------------------------------------

# Registers by their RTL name (u_regs.rdata[3]), without the escapes and the
# type suffix that synthesis adds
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
    error "metal: register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is not connected"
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
# Port bindings of the cone
# -----------------------------------------------------------------------------

set inputs [dict create]
for {set bit 2} {$bit < 12} {incr bit} {
  dict set inputs addr_word_n\[$bit\] [pin_net [register u_bridge.addr_word\[$bit\]] QN]
}
for {set bit 0} {$bit < 5} {incr bit} {
  dict set inputs settle_n\[$bit\] [pin_net [register u_regs.settle\[$bit\]] QN]
}
dict set inputs req_seen_n       [pin_net [register u_regs.u_req_sync.q] QN]
dict set inputs ack_n            [pin_net [register u_regs.ack] QN]
dict set inputs req_low_seen_n   [pin_net [register u_regs.req_low_seen] QN]
dict set inputs limited_active_n [pin_net [register u_regs.cfg_limited] QN]

set read_flop [register u_regs.rdata\[3\]]
dict set inputs rdata_d [pin_net $read_flop D]
set output_pin [$read_flop findITerm D]

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# Unused spares by kind, from the spare table less those already used
set used {}
if {[file exists $::env(METAL_USED_BEFORE)]} {
  set file [open $::env(METAL_USED_BEFORE)]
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
    error "metal: no unused spare $master"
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
  return $best
}

# -----------------------------------------------------------------------------
# Cone
# -----------------------------------------------------------------------------

# The mapped netlist of clamping_logic: one cell a statement, pins by name
set file [open $::env(METAL_GATES)]
set text [read $file]
close $file

set gates {}
foreach {statement master_name cell_name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {pin_text pin signal} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
    lappend pins $pin $signal
  }
  lappend gates [list $master_name $pins]
}

set target [centre_of $read_flop]

# Places of the cone's inputs: the registers that drive them, and for the old
# D net the read register itself, which stands beside the read multiplexer
set places [dict create]
dict for {signal net} $inputs {
  set place [centre_of $read_flop]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set place [centre_of [$iterm getInst]]
    }
  }
  dict set places $signal $place
}

# Gates are mapped from the inputs on. Each takes the nearest unused spare of
# its cell to the mean of its inputs' places and the read register's, so
# that a gate of far inputs stands between them and the end of the cone.
set nets    [dict create]
set taken   {}
set pending $gates
while {[llength $pending] > 0} {
  set waiting {}
  foreach gate $pending {
    lassign $gate master_name pins
    set sum_x [lindex $target 0]
    set sum_y [lindex $target 1]
    set count 1
    set ready 1
    foreach {pin signal} $pins {
      if {$pin eq "Y"} {
        continue
      }
      if {![dict exists $places $signal]} {
        set ready 0
        break
      }
      lassign [dict get $places $signal] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$ready} {
      lappend waiting $gate
      continue
    }

    set spare [take_spare $master_name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    lappend taken [$spare getName]
    $spare setDoNotTouch 0
    foreach {pin signal} $pins {
      set iterm [$spare findITerm $pin]
      if {$iterm eq "NULL"} {
        error "metal: $master_name has no pin $pin"
      }
      $iterm disconnect
      if {[dict exists $inputs $signal]} {
        $iterm connect [dict get $inputs $signal]
      } else {
        if {![dict exists $nets $signal]} {
          set net [odb::dbNet_create $block "clamping_[string trim [string map {\[ _ \] {}} $signal] _]"]
          $net setSigType SIGNAL
          dict set nets $signal $net
        }
        $iterm connect [dict get $nets $signal]
      }
      if {$pin eq "Y"} {
        dict set places $signal [centre_of $spare]
      }
    }
    $spare setDoNotTouch 1
  }
  if {[llength $waiting] == [llength $pending]} {
    error "metal: [llength $waiting] gates wait for inputs that no gate drives"
  }
  set pending $waiting
}

if {![dict exists $nets rdata_next]} {
  error "metal: output rdata_next of the cone has no driver"
}
$output_pin disconnect
$output_pin connect [dict get $nets rdata_next]
puts "metal: [llength $taken] spares used, [dict size $nets] new nets"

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
  error "metal: $changed_cells cells changed in the base layers"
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
puts "metal: [llength $touched] nets to route"

set file [open $::env(METAL_OUTPUT).nets w]
puts $file [join [lsort $touched] \n]
close $file
set file [open $::env(METAL_OUTPUT).used w]
puts $file [join [lsort [concat $used $taken]] \n]
close $file

write_def $::env(METAL_OUTPUT).def
