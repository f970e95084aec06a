source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATCH_BASE)
source flow/final_names.tcl
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/patch/base.v
