source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source scripts/hold_chains.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(HOLD_DATABASE)
set block [ord::get_db_block]
set stem [file join $::env(HOLD_OUT) $::env(HOLD_NAME)]
file mkdir $::env(HOLD_OUT)
set started [clock seconds]
proc elapsed {what} {
    puts "hold_timing: $what at [expr {[clock seconds] - $::started}] s"
}

# sinks, and the buffers taken out
set sinks [hold_sinks $block]
set names [lmap buffer [hold_buffers $block] {$buffer getName}]
puts "hold_timing: [llength $names] hold buffers before [dict size $sinks] sinks"
if {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE)} {
    if {[llength $names] == 0} {
        error "no hold buffers to take out"
    }
    set removed [remove_hold_buffers $block $names]
    puts "hold_timing: $removed hold buffers taken out, [llength [hold_buffers $block]] left"
}

# parasitics and constraints
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(HOLD_PARASITICS) eq "placement"} {
    set_wire_rc -clock -layer M5
    log_cmd estimate_parasitics -placement
} elseif {$::env(HOLD_PARASITICS) eq "spef"} {
    source flow/final_names.tcl
    foreach corner $::env(CORNERS) {
        log_cmd read_spef -corner $corner $::env(HOLD_SPEF)
    }
    report_parasitic_annotation
} else {
    error "HOLD_PARASITICS is placement or spef"
}
set ::clock_tree_built 1
source $::env(IWE_FLOW_SDC)
report_worst_slack -min
report_worst_slack -max
elapsed "timed"

proc ps {time} {
    return [format %.3f [sta::time_sta_ui $time]]
}

# endpoints
# Every constrained endpoint's worst hold path at the fast corner, with the clock's arrival at the
# launching and the capturing pins.
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000 -endpoint_path_count 1]
set out [open $stem.endpoints.tsv w]
puts $out "endpoint\tclass\tdetail\tslack\tarrival\trequired\tlaunch_clock\tcapture_clock\tmargin\tstartpoint"
foreach end $ends {
    set iterm [lindex [sta::sta_to_db_pin [$end pin]] 0]
    if {$iterm ne "NULL" && $iterm ne ""} {
        set class [sink_class iterm $iterm]
    } else {
        set class {functional port}
    }
    set start [[$end path] start_path]
    set launch [$start arrival]
    set startpoint [get_full_name [$start pin]]
    set capture [$end target_clk_delay]
    puts $out [join [list [get_full_name [$end pin]] {*}$class [ps [$end slack]] [ps [$end data_arrival_time]]\
        [ps [$end data_required_time]] [ps $launch] [ps $capture] [ps [$end margin]] $startpoint] "\t"]
}
close $out
puts "hold_timing: [llength $ends] endpoints"
elapsed "endpoints"

# sinks
# A sink that is a gate input is no endpoint, so each sink's slack is the worst of its vertex's
# fast min paths; the pin's slack property has the required times found first. The chain's delay
# is the sink's arrival less its logical driver's on the same path (the same tag), less the delay
# of any other buffer on the way, which would stay. Where the tag changes on the way, as at an
# input port with its input delay, the earliest arrival of the same transition stands in.
proc fast_paths {pin} {
    get_property $pin slack_min
    set found {}
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set paths [$vertex path_iterator $rf min]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ fast (\S)} [$path tag] -> transition]} {
                    lappend found [list [$path slack] [$path arrival] [$path tag] $transition]
                }
            }
            $paths finish
        }
    }
    return $found
}

proc arrival_on {name tag} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return {}
    }
    set paths [fast_paths $pin]
    foreach path $paths {
        if {[lindex $path 2] eq $tag} {
            return [list [lindex $path 1] exact]
        }
    }
    regexp {^\S+ fast (\S)} $tag -> transition
    set earliest ""
    foreach path $paths {
        if {[lindex $path 3] eq $transition && ($earliest eq "" || [lindex $path 1] < $earliest)} {
            set earliest [lindex $path 1]
        }
    }
    if {$earliest eq ""} {
        return {}
    }
    return [list $earliest earliest]
}

set out [open $stem.sinks.tsv w]
puts $out "sink\tclass\tdetail\tdriver\tholds\tother_buffers\tslack\tarrival\tdriver_arrival\tchain_delay\tmatch"
set matches [dict create]
dict for {name sink} $sinks {
    lassign $sink class detail driver holds others
    set row [list $name $class $detail $driver $holds [join $others ,]]
    set worst ""
    foreach path [fast_paths [sta::find_pin $name]] {
        if {[lindex $path 0] < 1e20 && ($worst eq "" || [lindex $path 0] < [lindex $worst 0])} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        dict incr matches untimed
        puts $out [join [concat $row - - - - untimed] "\t"]
        continue
    }
    lassign $worst slack arrival tag
    lassign [arrival_on $driver $tag] driver_arrival match
    if {$driver_arrival eq ""} {
        dict incr matches none
        puts $out [join [concat $row [ps $slack] [ps $arrival] - - none] "\t"]
        continue
    }
    set delay [expr {$arrival - $driver_arrival}]
    foreach buffer $others {
        lassign [arrival_on $buffer/Y $tag] output output_match
        lassign [arrival_on $buffer/A $tag] input input_match
        if {$output ne "" && $input ne ""} {
            set delay [expr {$delay - ($output - $input)}]
        }
        if {"earliest" in [list $output_match $input_match]} {
            set match earliest
        }
    }
    dict incr matches $match
    puts $out [join [concat $row [ps $slack] [ps $arrival] [ps $driver_arrival] [ps $delay] $match] "\t"]
}
close $out
puts "hold_timing: [dict size $sinks] sinks, by tag match: $matches"
elapsed "sinks"

# worst paths of the sinks that are endpoints
# Each pin's arrival along the path, from which hold_report.py takes the delay of every run of
# hold buffers on it, before a gate upstream as well as the sink's own chain.
set endpoints {}
dict for {name sink} $sinks {
    if {[lindex $sink 1] in {si d macro}} {
        lappend endpoints [sta::find_pin $name]
    }
}
report_checks -path_delay min -scenes fast -to $endpoints -group_path_count 10000000 -endpoint_path_count 1 \
    -format json > $stem.paths.json
elapsed "paths"
