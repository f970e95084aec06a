source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ENDPOINT_DATABASE)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics and constraints, as the ECO stage's extraction reads them
source flow/final_names.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ENDPOINT_SPEF)
}
source $::env(IWE_FLOW_SDC)
set out $::env(ENDPOINT_OUT)
file mkdir $out

# every endpoint's worst slack, setup at the slow corner and hold at the fast one
proc endpoint_report {file args} {
    sta::redirect_file_begin $file
    report_checks {*}$args
    sta::redirect_file_end
}
endpoint_report $out/setup.txt -path_delay max -scenes slow -group_path_count 1000000 -format end
endpoint_report $out/hold.txt -path_delay min -scenes fast -group_path_count 1000000 -format end

# The endpoints named in ENDPOINT_DETAIL get their worst path in full, with its nets.
if {[info exists ::env(ENDPOINT_DETAIL)] && $::env(ENDPOINT_DETAIL) ne ""} {
    set detail [open $::env(ENDPOINT_DETAIL)]
    sta::redirect_file_begin $out/paths.txt
    while {[gets $detail line] >= 0} {
        lassign $line check pin
        if {$check eq "setup"} {
            report_checks -to $pin -path_delay max -scenes slow -fields {net cap slew} -digits 2
        } else {
            report_checks -to $pin -path_delay min -scenes fast -fields {net cap slew} -digits 2
        }
    }
    sta::redirect_file_end
    close $detail
}
