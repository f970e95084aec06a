set signoff $::env(LEAF_SIGNOFF)

# the power step's libraries
source [file join [file dirname [info script]] power_libraries.tcl]
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
source $signoff/activity/activity.tcl

# register leaves
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set pins {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match *DFF* $master] || [string match SDF* $master]} {
            lappend pins [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $pins] == 0} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    lappend leaves [list [get_cells [string map {\\ {}} [$inst getName]]] $span $pins]
}
puts "leaf_drivers: [llength $leaves] register leaves"

proc total_power {} {
    set total 0.0
    foreach inst [sta::network_leaf_instances] {
        set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
    return $total
}

# each driver on every leaf
set drivers {BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
foreach driver $drivers {
    foreach leaf $leaves {
        replace_cell [lindex $leaf 0] $driver
    }
    set block_power($driver) [total_power]
    foreach leaf $leaves {
        lassign $leaf cell span pins
        set worst 0.0
        foreach pin $pins {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        lappend slew($driver) $worst
        lappend power($driver) [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    }
}

# by span
puts "leaf_drivers: block power, all leaves on one driver"
foreach driver $drivers {
    puts [format "leaf_drivers:   %-20s %9.4f mW" $driver [expr {$block_power($driver) * 1e3}]]
}
puts "leaf_drivers: span limit, leaves, worst slew at TT and leaf buffer power saved against BUFx12"
foreach limit {10 20 30 40 50} {
    set count 0
    set line [format "leaf_drivers:   %3d um" $limit]
    foreach driver [lrange $drivers 1 end] {
        set worst 0.0
        set saved 0.0
        set count 0
        foreach leaf $leaves large_slew $slew($driver) large_power $power(BUFx12_ASAP7_75t_L) small_power $power($driver) {
            if {[lindex $leaf 1] <= $limit} {
                incr count
                set worst [expr {max($worst, $large_slew)}]
                set saved [expr {$saved + $large_power - $small_power}]
            }
        }
        append line [format "  %s %5d leaves %5.1f ps %6.3f mW" [lindex [split $driver _] 0] $count [expr {$worst * 1e3}] [expr {$saved * 1e3}]]
    }
    puts $line
}
set worst 0.0
foreach value $slew(BUFx12_ASAP7_75t_L) {
    set worst [expr {max($worst, $value)}]
}
puts [format "leaf_drivers: worst slew at TT with BUFx12 on every leaf %.1f ps" [expr {$worst * 1e3}]]
