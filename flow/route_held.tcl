# =============================================================================
# route_held.tcl : route listed nets with every other wire held
# =============================================================================

# The router loads existing wires but may move them to make way, clock trunks
# included, and neither a FIXED wire type nor dont_touch stops it. In this
# scratch session every other routed net therefore becomes a special net whose
# shapes the router must keep clear of. Only the listed nets are routed, and
# their wiring is spliced into the layout afterwards (flow/splice_nets.py).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_DEF)

set block [ord::get_db_block]

set file [open $::env(HELD_NETS)]
set routed [dict create]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_held: no net $name"
  }
  dict set routed $name $net
}
close $file

# -----------------------------------------------------------------------------
# Held nets
# -----------------------------------------------------------------------------

set held   0
set shapes 0
set shape  [odb::dbShape]
set items  [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $routed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $items begin $wire
  while {[$items next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      } else {
        odb::dbSBox_create $special $via $x $y NONE
      }
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route_held: $held nets held as $shapes special shapes, [dict size $routed] nets to route"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(HELD_OUTPUT).drc.rpt -verbose 1 -no_timing

# A net left with one pin, such as a tie net whose loads a change has all
# taken, has nothing to route
set open 0
dict for {name net} $routed {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    puts "route_held: $name has no wire"
    incr open
  }
}
if {$open > 0} {
  error "route_held: $open listed nets were not routed"
}

write_def $::env(HELD_OUTPUT).def
