# =============================================================================
# write_views.tcl : DEF and netlist of a flow database
# =============================================================================

read_db $::env(VIEW_ODB)

write_def $::env(VIEW_STEM).def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(VIEW_STEM).v
