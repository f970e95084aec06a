source $::env(SCRIPTS_DIR)/load.tcl
source scripts/hold_chains.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_DATABASE)
set block [ord::get_db_block]
set stem [file join $::env(HOLD_OUT) [file rootname $::env(HOLD_DATABASE)]]
file mkdir $::env(HOLD_OUT)
set started [clock milliseconds]

# buffers and chains
set chains [hold_chains $block]
set buffer_class [buffer_classes $block]
set out [open $stem.buffers.tsv w]
puts $out "buffer\tmaster\thead\tdriver\tchain_class\tbuffer_class"
set chain_classes [dict create]
dict for {head chain} $chains {
    lassign $chain driver members sinks
    set class [sinks_class $sinks]
    dict incr chain_classes $class
    foreach name $members {
        set inst [$block findInst $name]
        puts $out "$name\t[[$inst getMaster] getName]\t$head\t$driver\t$class\t[dict get $buffer_class $name]"
    }
}
close $out

set sink_counts [dict create]
set out [open $stem.sinks.tsv w]
puts $out "sink\tclass\tdetail\tdriver\tholds\tother_buffers"
dict for {pin sink} [hold_sinks $block] {
    lassign $sink class detail driver holds others
    dict incr sink_counts "$class $detail"
    dict incr sink_counts "$class $detail hold_buffers" $holds
    puts $out "$pin\t$class\t$detail\t$driver\t$holds\t[join $others ,]"
}
close $out

set by_class [dict create]
dict for {name class} $buffer_class {
    dict incr by_class $class
}
puts "hold_buffers: $::env(HOLD_DATABASE): [dict size $buffer_class] hold buffers in [dict size $chains] chains"
foreach class [lsort [dict keys $by_class]] {
    puts [format "hold_buffers:   buffers %-22s %6d" $class [dict get $by_class $class]]
}
foreach class [lsort [dict keys $chain_classes]] {
    puts [format "hold_buffers:   chains  %-22s %6d" $class [dict get $chain_classes $class]]
}
foreach key [lsort [dict keys $sink_counts]] {
    puts [format "hold_buffers:   sinks   %-22s %6d" $key [dict get $sink_counts $key]]
}

# scan links
# Each scan flop's SI is traced up through buffers to the pin that drives it. A link is a QN of
# another scan flop; its two flops share a leaf where the nets at their CLK pins are one.
set out [open $stem.links.tsv w]
puts $out "si\tdriver\tholds\tothers\tsi_leaf\tdriver_leaf"
set links [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set holds 0
    set others 0
    while 1 {
        lassign [net_driver $net] kind driver
        if {$kind ne "iterm" || ![is_buffer [$driver getInst]]} {
            break
        }
        if {[is_hold_buffer [$driver getInst]]} {
            incr holds
        } else {
            incr others
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set si_leaf [[[$inst findITerm CLK] getNet] getName]
    set driver_leaf -
    set kind_name other
    if {$kind eq "iterm" && [string match SDFH* [[[$driver getInst] getMaster] getName]]
            && [[$driver getMTerm] getName] eq "QN"} {
        set driver_leaf [[[[$driver getInst] findITerm CLK] getNet] getName]
        set kind_name [expr {$driver_leaf eq $si_leaf ? "same_leaf" : "cross_leaf"}]
    }
    set buffered [expr {$holds > 0 ? "buffered" : "unbuffered"}]
    dict incr links "$kind_name $buffered"
    dict incr links "$kind_name hold_buffers" $holds
    dict incr links "$kind_name other_buffers" $others
    puts $out "[$inst getName]/SI\t[pin_name $kind $driver]\t$holds\t$others\t$si_leaf\t$driver_leaf"
}
close $out
foreach key [lsort [dict keys $links]] {
    puts [format "hold_buffers:   links   %-26s %6d" $key [dict get $links $key]]
}
puts "hold_buffers: [expr {([clock milliseconds] - $started) / 1000.0}] s"
