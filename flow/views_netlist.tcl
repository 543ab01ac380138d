# ============================================================================
# views_netlist.tcl : routed netlists with and without supply pins
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set name $::env(VIEW_DIR)/$::env(DESIGN_NAME)

# The plain netlist leaves out the physical-only cells, as the flow's own
# final netlist does, and the one with supply pins keeps them for LVS.
write_verilog -remove_cells [find_physical_only_masters] $name.v
write_verilog -include_pwr_gnd $name\_pg.v
