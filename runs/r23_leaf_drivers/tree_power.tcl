# the power step's TT libraries and workload activity, on placement parasitics
source [file join [file dirname [info script]] power_libraries.tcl]
read_db $::env(LEAF_DATABASE)
source $::env(LEAF_RC)
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(LEAF_SIGNOFF)/power/ports.sdc
source $::env(LEAF_SIGNOFF)/activity/activity.tcl

set block_power 0.0
set tree_power 0.0
set tree_cells 0
foreach inst [sta::network_leaf_instances] {
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set block_power [expr {$block_power + $power}]
    if {[regexp {^(clkbuf|clkload|delaybuf)} [get_full_name $inst]]} {
        set tree_power [expr {$tree_power + $power}]
        incr tree_cells
    }
}
puts [format "tree_power: %s block %.4f mW, clock tree %d cells %.4f mW" [file tail $::env(LEAF_DATABASE)] \
    [expr {$block_power * 1e3}] $tree_cells [expr {$tree_power * 1e3}]]
