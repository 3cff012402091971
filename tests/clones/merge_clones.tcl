# =============================================================================
# merge_clones.tcl : netlist with every clone merged onto its first copy
# =============================================================================

source $::env(MERGE_GROUPS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach library $::env(WC_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(MERGE_NETLIST)
link_design avesta_edr

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Registers by name
# -----------------------------------------------------------------------------

# The database keeps the escapes of the netlist (read_11\[0\]$_SDFF_PP0_), so
# names are compared without them and without the synthesis suffix
foreach inst [$block getInsts] {
  set name [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""]
  dict set instances $name $inst
}

proc find_register {name} {
  if {![dict exists $::instances $name]} {
    puts "FAIL  $name is not in the netlist"
    exit 1
  }
  return [dict get $::instances $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      dict set nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return [lsort -stride 2 -index 0 $nets]
}

# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------

# A register merges only where every input of both copies (D, clock and any
# reset) sits on the same net, so the merged netlist keeps the function
set moved 0
foreach merge $clone_merges {
  lassign $merge name kept_name
  set inst [find_register $name]
  set kept [find_register $kept_name]

  if {[input_nets $inst] ne [input_nets $kept]} {
    puts "FAIL  $name and $kept_name differ at their inputs"
    puts "      [input_nets $inst]"
    puts "      [input_nets $kept]"
    exit 1
  }

  set net      [output_net $inst]
  set kept_net [output_net $kept]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    puts "FAIL  $name drives a port"
    exit 1
  }

  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $kept_net
    incr moved
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

puts [format "Merged %d registers onto their first copies, %d loads moved" \
  [llength $clone_merges] $moved]

write_verilog $::env(MERGE_OUTPUT)
