# =============================================================================
# clock_detach.tcl : input register clocked from the port, for a self-test
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DETACH_DEF)

set block [ord::get_db_block]

# Follow in_valid through its buffers to the input register
set net      [[$block findBTerm in_valid] getNet]
set register NULL
while {$register eq "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
      break
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$register eq "NULL" && $next eq "NULL"} {
    utl::error FLW 920 "No register found behind in_valid."
  }
  set net $next
}

set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
puts "[$register getName] is clocked from the clk port"

write_def $::env(DETACH_OUTPUT)
