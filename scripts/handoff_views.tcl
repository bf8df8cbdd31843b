source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
set views $::env(HANDOFF_VIEWS)

if {![[ord::get_db_block] designIsRouted 0]} {
  error "$::env(HANDOFF_DB) has nets without routing, and the views are taken from the routed layout only"
}

# abstract
write_abstract_lef -bloat_occupied_layers $views/mrt.lef

# netlist without fillers, decaps and taps
write_verilog -remove_cells [find_physical_only_masters] $views/mrt.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/mrt.spef
if {![file exists $views/mrt.spef]} {
  error "extraction gave no parasitics"
}
