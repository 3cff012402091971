# =============================================================================
# clone_groups.tcl : hand-cloned registers and how they merge
# =============================================================================

# clone_copies holds one row per copy: group, copy name and its registers.
# clone_merges pairs each register that a merge removes with the register
# that takes its loads. Registers are named as in the flat netlist, without
# the synthesis suffix.
set clone_copies {}
set clone_merges {}

proc add_copy {group copy registers} {
  lappend ::clone_copies [list $group $copy $registers]
}

proc add_merge {register onto} {
  lappend ::clone_merges [list $register $onto]
}

proc bits {name first last} {
  set registers {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend registers "$name\[$bit\]"
  }
  return $registers
}

# -----------------------------------------------------------------------------
# Edge detector
# -----------------------------------------------------------------------------

# Winning orientation at stage 6, one copy for each neighbour multiplexer of
# the vector selector, all loaded from orient_q
foreach copy {orient_minus2_q orient_minus1_q orient_plus1_q orient_plus2_q} {
  add_copy orient u_edge_detect.$copy [bits u_edge_detect.$copy 0 2]
  if {$copy ne "orient_minus2_q"} {
    foreach register [bits u_edge_detect.$copy 0 2] kept [bits u_edge_detect.orient_minus2_q 0 2] {
      add_merge $register $kept
    }
  }
}

# -----------------------------------------------------------------------------
# Reference windows
# -----------------------------------------------------------------------------

foreach window {u_gather.u_prev u_gather.u_next} {
  set frame [string range $window end-3 end]

  # Read enables, one for each bank macro
  for {set bank 0} {$bank < 4} {incr bank} {
    add_copy read_11_$frame "$window.read_11\[$bank\]" [list "$window.read_11\[$bank\]"]
    if {$bank > 0} {
      add_merge "$window.read_11\[$bank\]" "$window.read_11\[0\]"
    }
  }

  # Bank addresses, eight bits for each macro. Banks 0 and 1 share the slot
  # half of the even slots (bits 7:5) and banks 2 and 3 that of the odd slots,
  # while banks 0 and 2 share the even word pair (bits 4:0) and banks 1 and 3
  # the other. Each bit thus has one twin, and the later bank merges onto the
  # earlier.
  for {set bank 0} {$bank < 4} {incr bank} {
    add_copy address_11_$frame "$window.address_11 bank $bank" \
      [bits $window.address_11 [expr {8 * $bank}] [expr {8 * $bank + 7}]]
  }
  foreach {bank twin} {1 0 3 2} {
    foreach bit {5 6 7} {
      add_merge "$window.address_11\[[expr {8 * $bank + $bit}]\]" \
        "$window.address_11\[[expr {8 * $twin + $bit}]\]"
    }
  }
  foreach {bank twin} {2 0 3 1} {
    foreach bit {0 1 2 3 4} {
      add_merge "$window.address_11\[[expr {8 * $bank + $bit}]\]" \
        "$window.address_11\[[expr {8 * $twin + $bit}]\]"
    }
  }

  # One-hot tap offsets of bank pairs 0-1 and 2-3
  add_copy offset_$frame $window.offset_pair0_q [bits $window.offset_pair0_q 0 11]
  add_copy offset_$frame $window.offset_pair1_q [bits $window.offset_pair1_q 0 11]
  foreach register [bits $window.offset_pair1_q 0 11] kept [bits $window.offset_pair0_q 0 11] {
    add_merge $register $kept
  }

  # Row swaps of the two tap rows
  add_copy swap_$frame $window.swap_row0_q [list $window.swap_row0_q]
  add_copy swap_$frame $window.swap_row1_q [list $window.swap_row1_q]
  add_merge $window.swap_row1_q $window.swap_row0_q

  # Coefficient selects. Each interpolator row reads fx (bits 1:0) from a copy
  # of its own and fy (bits 3:2) from copy 1, so synthesis removes fy of copy
  # 0, and fx of copy 1 merges onto copy 0.
  add_copy phase_$frame $window.phase_copy0_q [bits $window.phase_copy0_q 0 1]
  add_copy phase_$frame $window.phase_copy1_q [bits $window.phase_copy1_q 0 3]
  foreach register [bits $window.phase_copy1_q 0 1] kept [bits $window.phase_copy0_q 0 1] {
    add_merge $register $kept
  }
}
