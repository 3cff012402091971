# =============================================================================
# cts_pre.tcl : clock gates sized up ahead of the compact tree
# =============================================================================

source $::env(SHARED_CTS_PRE_TCL)

# Every clock gate comes from synthesis as the weakest RVT gate. On the
# compact outline the root feeds the gates directly, and with the root's
# slew of about 45 ps at SS a gate took 58 ps, against 36 ps in release 1.2,
# which made the gated branches, and with them the whole tree, 11 ps later
# than release 1.1's. The gates take the RVT gate of twice the drive, with
# the same pins, which brings the mean arrival within 5 ps of release 1.1
# (the LVT gate took it 9 ps early).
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
