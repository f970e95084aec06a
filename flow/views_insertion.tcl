if {$::env(VIEWS_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
source flow/views_load.tcl
read_sdc $::env(VIEWS_SDC)
read_parasitics

# The model holds nominal delays, so the tree is measured without the constraints' derates.
unset_timing_derate

set file [open $::env(VIEWS_LIBERTY)]
set model [read $file]
close $file
set file [open $::env(VIEWS_SDC)]
set constraints [read $file]
close $file

# For each clock, the model's earliest and latest arrival at the clocked pins inside must be the
# tree's own, at each edge.
set corner $::env(VIEWS_CORNER)
foreach clock {core_clk apb_clk} {
    if {![regexp "pin\\(\"$clock\"\\) \{(.*?)\n    \}" $model -> body]} {
        error "iwe_$corner.lib has no pin $clock"
    }
    set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"]
    if {[llength $pins] == 0} {
        error "no clocked pin of $clock found"
    }
    # Arrivals count from time 0, so each edge's time comes off. Without a waveform the clock
    # rises at 0 and falls at half its period.
    if {![regexp "create_clock -name $clock -period (\[\\d.\]+)(\[^\n\]*)" $constraints -> period rest]} {
        error "iwe.sdc does not create $clock"
    }
    if {![regexp {\-waveform \{([\d.]+) ([\d.]+)\}} $rest -> rise_time fall_time]} {
        set rise_time 0
        set fall_time [expr {$period / 2.0}]
    }
    foreach edge {rise fall} {
        set edge_time [set ${edge}_time]
        set earliest ""
        set latest ""
        foreach pin $pins {
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
            if {$latest eq "" || $late > $latest} {
                set latest $late
            }
        }
        set earliest [expr {$earliest - $edge_time}]
        set latest [expr {$latest - $edge_time}]
        foreach side {min max} tree [list $earliest $latest] {
            set pattern "${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-\\d.\]+)\"\\);\\s*\}"
            append pattern "\\s*cell_fall\\(scalar\\) \{\\s*values\\(\"(\[-\\d.\]+)\"\\)"
            if {![regexp $pattern $body -> rise fall]} {
                error "iwe_$corner.lib has no $side clock tree path on $clock"
            }
            set value [set $edge]
            set difference [expr {abs($value - $tree)}]
            puts [format "iwe_%s.lib: %s %s %s insertion %.1f ps, tree %.1f ps over %d pins" \
                $corner $clock $edge $side $value $tree [llength $pins]]
            if {$difference > 1.0} {
                error "iwe_$corner.lib gives $clock $value ps and the tree $tree ps"
            }
        }
    }
}
puts "insertion: iwe_$corner.lib equal to the routed tree within 1 ps"
