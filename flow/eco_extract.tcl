source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_DATABASE)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# A net that shares an instance's name is renamed first, as in the final report, because the SPEF
# reader would take the name for the instance.
source flow/final_names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_DATABASE)].spef
write_spef $spef

# timing and limits at each corner
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# The port budgets' reference pins are chosen when the SDC is read, so it is read on the extracted
# parasitics (flow/eco.tcl).
source $::env(IWE_FLOW_SDC)
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner
}
report_worst_slack -max
report_worst_slack -min
puts "slew violations [sta::max_slew_violation_count]"
puts "capacitance violations [sta::max_capacitance_violation_count]"
puts "fanout violations [sta::max_fanout_violation_count]"
