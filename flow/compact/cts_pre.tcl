# =============================================================================
# cts_pre.tcl : clock gates sized up ahead of the compact tree
# =============================================================================

source $::env(SHARED_CTS_PRE_TCL)

# Every clock gate comes from synthesis as the weakest RVT gate. On the
# compact outline a gate took 58 ps at SS behind a root slew of about 45 ps,
# against 36 ps in release 1.2, and the gated branches, with them the whole
# tree, came out 11 to 15 ps later than release 1.1's. The gates take the
# LVT gate of twice the drive, with the same pins, which brings the mean
# arrival at the registers and at the port registers within 7 ps of release
# 1.1 at SS and FF. The RVT gate of twice the drive left them up to 23 ps
# late on the final placement.
set db     [ord::get_db]
set sized  0
set master [$db findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_ASAP7_75t_R [[$inst getMaster] getName]]} {
    $inst swapMaster $master
    incr sized
  }
}
detailed_placement
puts "Clock gates sized to [$master getName]: $sized"
