# =============================================================================
# cts_pre.tcl : clock wire values and SRAM clock pins off the tree
# =============================================================================

# The platform prices clock wires at the signal average (51 ohm/um). The tree
# is routed from M4 up, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung on the
# register tree after it is built (cts_post.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "Clock pins of [llength $::sram_clock_pins] SRAM macros taken off the clock net"
