# =============================================================================
# limited_eco.tcl : limited-range output added to the routed release layout
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LIMITED_START)

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Lookups
# -----------------------------------------------------------------------------

# Registers by their RTL name (u_blend.centre_22[3]), without the escapes and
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
    error "ECO: register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

# -----------------------------------------------------------------------------
# Snapshot
# -----------------------------------------------------------------------------

proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# New registers
# -----------------------------------------------------------------------------

# Each new flop hangs on the leaf of its clock gate's tree that lies nearest
# the gate, stands beside a flop of that leaf, and follows that flop in its
# scan chain. A gate of the register file clocks only clk flops, so the chain
# is one of 0 to 7 and never the pclk chain 8.
proc gate_leaves {gate} {
  set leaves {}
  set nets [list [pin_net $gate GCLK]]
  while {[llength $nets] > 0} {
    set net   [lindex $nets 0]
    set nets  [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]]} {
          incr flops
        } elseif {[$master getType] eq "CORE" && [[$iterm getMTerm] getName] eq "A"} {
          lappend nets [pin_net [$iterm getInst] Y]
        }
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: leaf [$net getName] has no driver"
}

proc scan_next {flop} {
  foreach iterm [[pin_net $flop QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

set sdfh [$db findMaster SDFHx1_ASAP7_75t_L]
set anchors [dict create]

proc add_register {name gate} {
  set gate_place [centre_of $gate]
  set leaf ""
  foreach net [gate_leaves $gate] {
    set place [distance [centre_of [leaf_driver $net]] $gate_place]
    if {$leaf eq "" || $place < $best} {
      set leaf $net
      set best $place
    }
  }

  set neighbour ""
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [scan_next $inst] ne ""} {
      set place [distance [centre_of $inst] $gate_place]
      if {$neighbour eq "" || $place < $best} {
        set neighbour $inst
        set best $place
      }
    }
  }
  if {$neighbour eq ""} {
    error "ECO: no chain flop on [$leaf getName]"
  }

  set flop [odb::dbInst_create $::block $::sdfh $name]
  set qn   [new_net "[string map {. _} [lindex [split $name $] 0]]_qn"]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [pin_net $neighbour SE]
  [$flop findITerm QN] connect $qn

  set next [scan_next $neighbour]
  $next disconnect
  $next connect $qn
  [$flop findITerm SI] connect [pin_net $neighbour QN]

  dict set ::anchors $flop [centre_of $neighbour]
  puts "ECO: $name on [$leaf getName], after [$neighbour getName] in its chain"
  return $flop
}

set pending [add_register {u_regs.limited_pending$_SDFFE_PP0P_} [$block findInst u_regs.u_pending_gate.u_icg]]
set active  [add_register {u_regs.cfg_limited$_SDFF_PP0_} [$block findInst u_regs.u_active_gate.u_icg]]

# -----------------------------------------------------------------------------
# Port bindings of the added logic
# -----------------------------------------------------------------------------

# Inputs name the nets that they read. Each output drives the listed D pin,
# which leaves its old net.
set inputs  [dict create]
set outputs [dict create]

# The stage-23 operands feed the final add, the block's latest path. Each is
# read through a small buffer beside its flop, so that the range tests load
# the flop with one input pin only.
set tap_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc tapped {flop} {
  set name [string map {. _ \\ {} \[ _ \] {}} [lindex [split [$flop getName] $] 0]]
  set tap  [odb::dbInst_create $::block $::tap_buffer limited_tap_$name]
  [$tap findITerm A] connect [pin_net $flop QN]
  [$tap findITerm Y] connect [new_net limited_tapped_$name]
  dict set ::anchors $tap [centre_of $flop]
  return [pin_net $tap Y]
}

for {set bit 0} {$bit < 10} {incr bit} {
  dict set inputs centre_n\[$bit\] [tapped [register u_blend.centre_22\[$bit\]]]
  set output_flop [register u_blend.out_luma\[$bit\]]
  dict set inputs  luma_d\[$bit\]    [pin_net $output_flop D]
  dict set outputs luma_next\[$bit\] [$output_flop findITerm D]
}
for {set bit 0} {$bit < 14} {incr bit} {
  dict set inputs product_high_n\[$bit\] [tapped [register u_blend.product_high_22\[$bit\]]]
}
for {set bit 0} {$bit < 13} {incr bit} {
  dict set inputs product_low_n\[$bit\] [tapped [register u_blend.product_low_22\[$bit\]]]
}
for {set bit 2} {$bit < 12} {incr bit} {
  dict set inputs addr_word_n\[$bit\] [pin_net [register u_bridge.addr_word\[$bit\]] QN]
}
for {set bit 0} {$bit < 5} {incr bit} {
  dict set inputs settle_n\[$bit\] [pin_net [register u_regs.settle\[$bit\]] QN]
}
dict set inputs wdata_n        [pin_net [register u_bridge.wdata\[2\]] QN]
dict set inputs req_seen_n     [pin_net [register u_regs.u_req_sync.q] QN]
dict set inputs ack_n          [pin_net [register u_regs.ack] QN]
dict set inputs req_low_seen_n [pin_net [register u_regs.req_low_seen] QN]

# The added logic takes the clk reset from a buffer of its own beside the
# reset bypass. The bypass output also starts the reset tree, whose path to
# the fill controllers is among the block's latest, so only one small input
# is added there.
set bypass    [$block findInst u_core_reset.u_bypass]
set reset_tap [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] limited_reset_tap]
[$reset_tap findITerm A] connect [pin_net $bypass Y]
[$reset_tap findITerm Y] connect [new_net limited_reset]
dict set anchors $reset_tap [centre_of $bypass]
dict set inputs reset [pin_net $reset_tap Y]

set read_flop [register u_regs.rdata\[2\]]
dict set inputs  rdata_d    [pin_net $read_flop D]
dict set outputs rdata_next [$read_flop findITerm D]

dict set inputs  limited_pending_n [pin_net $pending QN]
dict set inputs  limited_active_n  [pin_net $active QN]
dict set outputs pending_next      [$pending findITerm D]
dict set outputs active_next       [$active findITerm D]

# -----------------------------------------------------------------------------
# Added logic
# -----------------------------------------------------------------------------

# The mapped netlist of limited_logic: one cell a statement, pins by name
set file [open $::env(LIMITED_GATES)]
set text [read $file]
close $file

set nets      [dict create]
set new_cells {}
foreach {statement master_name cell_name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set cell [odb::dbInst_create $block $master "limited_[string trim $cell_name _]"]
  lappend new_cells $cell

  foreach {pin_text pin signal} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master_name has no pin $pin"
    }
    if {[dict exists $inputs $signal]} {
      $iterm connect [dict get $inputs $signal]
    } else {
      if {![dict exists $nets $signal]} {
        dict set nets $signal [new_net "limited_net_[string trim [string map {\[ _ \] {}} $signal] _]"]
      }
      $iterm connect [dict get $nets $signal]
    }
  }
}

dict for {port pin} $outputs {
  if {![dict exists $nets $port]} {
    error "ECO: output $port of the added logic has no driver"
  }
  $pin disconnect
  $pin connect [dict get $nets $port]
}
puts "ECO: [llength $new_cells] cells of added logic, [dict size $nets] new nets"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Each added cell starts at the mean of the cells that it connects to, found
# by a few rounds of averaging, and the legalizer then moves it to the
# nearest free site. Start cells are locked, so none of them moves.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set places [dict create]
foreach cell $new_cells {
  dict set places $cell [centre_of [$block findInst u_regs.u_pending_gate.u_icg]]
}
dict for {flop place} $anchors {
  dict set places $flop $place
}
for {set round 0} {$round < 20} {incr round} {
  foreach cell $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $cell] {
      if {[dict exists $places $other]} {
        set place [dict get $places $other]
      } else {
        set place [centre_of $other]
      }
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
      incr count
    }
    if {$count > 0} {
      dict set places $cell [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {inst place} $places {
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

dict for {inst place} $places {
  set moved [expr {[distance [centre_of $inst] $place] / 1000.0}]
  if {$moved > 20} {
    puts "ECO: [$inst getName] placed [format %.1f $moved] um from its start"
  }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Nets whose pins changed or moved lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {$changed} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: $touched nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/limited_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "ECO: $added cells added, $moved start cells moved, $touched nets routed again"

write_db  $::env(LIMITED_OUTPUT).odb
write_sdc $::env(LIMITED_OUTPUT).sdc
