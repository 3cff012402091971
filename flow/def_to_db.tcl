# =============================================================================
# def_to_db.tcl : a spliced DEF read back into a database
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DB_DEF)

# DEF carries neither the supply connection rules nor dont_touch, so both are
# set again for the steps that follow
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

check_placement
write_db $::env(DB_OUTPUT)
