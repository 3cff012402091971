# =============================================================================
# cts_post.tcl : delay at the clock root, then the shared tree hook
# =============================================================================

# The gather and chroma blocks beside the block are matched to the mean clk
# arrival of release 1.1, so the mean arrival at the registers and at the
# port registers must stay within 10 ps of it. Where the tree comes out
# early, delay cells are put between the clk port and the root buffer, which
# moves every sink of clk by the same time. CLOCK_ROOT_DELAY names the cells
# in order from the port; none is needed with the sized clock gates, and one
# BUFx2 added 16.6 ps at SS and 9.0 ps at FF.
set block [ord::get_db_block]
set db    [ord::get_db]

set port_net [[$block findBTerm clk] getNet]
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots $iterm
  }
}
if {[llength $roots] != 1} {
  utl::error FLW 940 "The clk port drives [llength $roots] cells, not the root buffer alone."
}
set root_pin [lindex $roots 0]
set root     [$root_pin getInst]
lassign [$root getLocation] root_x root_y

set index 0
set net   $port_net
foreach cell_name $::env(CLOCK_ROOT_DELAY) {
  set master [$db findMaster $cell_name]
  set cell   [odb::dbInst_create $block $master clkdelay_root_$index]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clknet_delay_root_$index]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  $cell setLocation [expr {$root_x - ($index + 1) * [$master getWidth]}] $root_y
  $cell setPlacementStatus PLACED
  incr index
}
if {$index > 0} {
  $root_pin disconnect
  $root_pin connect $net
  puts "Clock root: $index delay cells ($::env(CLOCK_ROOT_DELAY)) ahead of [$root getName]"
}

source $::env(SHARED_CTS_POST_TCL)
