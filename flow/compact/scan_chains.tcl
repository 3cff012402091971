# =============================================================================
# scan_chains.tcl : chains stitched around the fixed spare flops
# =============================================================================

set block [ord::get_db_block]

# The stitcher puts every scan flop on a chain, and a spare flop has no clock.
# The spare flops are therefore taken out while it runs and put back at the
# same sites with the same ties.
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match spare_g*_flop* [$inst getName]]} {
    continue
  }
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend ties [[$iterm getMTerm] getName] [$net getName]
      $net setDoNotTouch 0
    }
  }
  lappend spare_flops [list [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] {*}[$inst getLocation] $ties]
  odb::dbInst_destroy $inst
}

source $::env(SCAN_STITCH_TCL)

set db [ord::get_db]
foreach entry $spare_flops {
  lassign $entry name master_name orient x y ties
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  foreach {pin net} $ties {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
}
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect
puts "Scan chains stitched around [llength $spare_flops] spare flops"
