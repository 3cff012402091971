# =============================================================================
# scan_swap.tcl : plain flops swapped for their scan twins
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped [dict create]
set kept    [dict create]

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # Clock gates and the asynchronous-clear flops of the reset synchronizers
  # have no scan twin and stay
  if {![regexp {^DFF([HL])QN(x\d+)(_ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    if {[regexp {^(DFF|ICG)} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDF$edge$drive$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for $master_name ([$inst getName])."
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  # The twin has two more pins, so the master cannot be swapped in place and
  # the flop is rebuilt under its own name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }

  # Until the chains are stitched, SI takes the flop's own D net, so the
  # function does not depend on scan_en
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets D]

  dict incr swapped "$master_name -> [$scan_master getName]"
}

# Rebuilding a flop drops every timing exception that named it, so the
# stage's constraints are read once more onto the new instances
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

puts "Scan swap"
dict for {pair count} $swapped {
  puts [format "  %-45s %6d" $pair $count]
}
dict for {master_name count} $kept {
  puts [format "  %-45s %6d  kept" $master_name $count]
}
