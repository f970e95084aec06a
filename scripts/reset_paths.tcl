source flow/views_load.tcl

# OpenSTA leaves a flop's clear-to-output arc untimed by default, so a path from a reset port
# through its synchronizer's clear to a gated output has no arrival without this setting.
set sta_preset_clear_arcs_enabled 1
source $::env(RESET_PATHS_SDC)

set gated {
    core_rst_n cmd_ready
    core_rst_n host_req_valid
    core_rst_n host_rsp_ready
    core_rst_n tx_valid
    core_rst_n rx_ready
    apb_rst_n apb_pready
}
set corner [string toupper $::env(VIEWS_CORNER)]
set failed 0
foreach {reset output} $gated {
    set path [find_timing_paths -from [get_ports $reset] -to [get_ports $output] -path_delay max]
    if {[llength $path] == 0} {
        puts "FAIL reset path: no timed path from $reset to $output at $corner"
        set failed 1
        continue
    }
    set slack [format %.1f [sta::time_sta_ui [$path slack]]]
    set arrival [format %.1f [sta::time_sta_ui [$path data_arrival_time]]]
    set required [format %.1f [sta::time_sta_ui [$path data_required_time]]]
    if {$slack < 0} {
        puts "FAIL reset path: $reset to $output at $corner arrives at $arrival ps, required $required ps, slack $slack ps"
        set failed 1
    } else {
        puts "PASS reset path: $reset to $output at $corner arrives at $arrival ps, required $required ps, slack $slack ps"
    }
}
exit $failed
