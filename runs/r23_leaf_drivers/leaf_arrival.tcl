# the power step's TT libraries
source [file join [file dirname [info script]] power_libraries.tcl]

read_db $::env(LEAF_DATABASE)
read_sdc $::env(LEAF_SDC)
source $::env(LEAF_RC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register clock arrival by leaf driver
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set sink [[[$iterm getInst] getMaster] getName]
        if {[string match SDF* $sink] || [string match *DFF* $sink]} {
            set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            lappend arrival([lindex [split $master _] 0]) [get_property $pin arrival_max_rise]
        }
    }
}
foreach driver [lsort [array names arrival]] {
    set values [lsort -real $arrival($driver)]
    set count [llength $values]
    puts [format "leaf_arrival: %-7s %6d registers, mean %.1f ps, 10th percentile %.1f ps, 90th %.1f ps" $driver $count \
        [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count * 9 / 10}]]]
}
