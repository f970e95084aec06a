set block [ord::get_db_block]

# apb_clk leaves
# Some of the bridge's request registers sit far east beside the core logic that reads them, so the
# tree builder centred the apb_clk tree on the middle of the core and left the west strip's
# registers on 80 um leaf wires. Each leaf buffer moves to the middle of its registers, a leaf with
# registers at both ends gets a second buffer for its eastern ones, and every other buffer of the
# tree then moves to the middle of its loads, from the leaves up.
set apb_buffers {}
set queue [list [[$block findBTerm apb_clk] getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load getIoType] ne "INPUT" || ![string match BUF* [[$load_inst getMaster] getName]]} {
            continue
        }
        set output [[$load_inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            # a dummy load of the tree builder, which only lengthens the leaf wire here
            odb::dbInst_destroy $load_inst
            continue
        }
        lappend apb_buffers $load_inst
        lappend queue $output
    }
}

set split 0
foreach buffer $apb_buffers {
    set registers {}
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT" && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
            lassign [$load getAvgXY] found x y
            lappend registers [list $x $y $load]
        }
    }
    if {[llength $registers] == 0} {
        continue
    }
    set registers [lsort -integer -index 0 $registers]
    set groups [list [list [lindex $registers 0]]]
    foreach register [lrange $registers 1 end] {
        if {[lindex $register 0] - [lindex $groups end end 0] > 40000} {
            lappend groups [list $register]
        } else {
            lset groups end [concat [lindex $groups end] [list $register]]
        }
    }
    foreach group $groups {
        set x 0
        set y 0
        foreach register $group {
            incr x [lindex $register 0]
            incr y [lindex $register 1]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$group eq [lindex $groups 0]} {
            $buffer setLocation $x $y
            continue
        }
        set sibling [odb::dbInst_create $block [$buffer getMaster] "clkbuf_apb_split_$split"]
        set net [odb::dbNet_create $block "clknet_apb_split_$split"]
        incr split
        $net setSigType CLOCK
        $sibling setLocation $x $y
        $sibling setPlacementStatus PLACED
        [$sibling findITerm A] connect [[$buffer findITerm A] getNet]
        [$sibling findITerm Y] connect $net
        foreach register $group {
            [lindex $register 2] connect $net
        }
        lappend apb_buffers $sibling
    }
}

foreach buffer [lreverse $apb_buffers] {
    set x 0
    set y 0
    set count 0
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT" && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            lassign [[$load getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
        }
    }
    if {$count > 0} {
        $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
}
puts "cts_repair: [llength $apb_buffers] apb_clk buffers placed at their loads, $split leaves split"

# crowded and spread leaves
# The tree builder gives the gated clock of each read responder head eight leaves whatever the
# head's size, so some leaves took up to 20 registers over 37 um, and r13 reached 63 ps of clock
# slew at the typical corner against 60 ps. In r15 a leaf of 12 registers spread over 34 um by
# 26 um beside the staging column reached 66.7 ps with 24 ps at its driver, so there the leaf wire
# and not the load set the slew. A leaf of more than 12 registers, or whose registers span more
# than 45 um in width and height together, is cut in two across its longer side, each half is
# driven by a buffer at its middle, and the halves are checked again.
proc leaf_sinks {net} {
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {[string match BUF* $master]} {
                set driver [$iterm getInst]
            }
            continue
        }
        if {[string match *DFF* $master] || [string match SDF* $master]} {
            lassign [$iterm getAvgXY] found x y
            lappend registers [list $x $y $iterm]
        }
    }
    return [list $driver $registers]
}

proc spread {registers} {
    set xs [lmap register $registers {lindex $register 0}]
    set ys [lmap register $registers {lindex $register 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list $width $height]
}

proc middle {registers} {
    set x 0
    set y 0
    foreach register $registers {
        incr x [lindex $register 0]
        incr y [lindex $register 1]
    }
    return [list [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]
}

set leaf_span_limit [expr {45 * [$block getDbUnitsPerMicron]}]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend leaves $net
    }
}

set crowded 0
while {[llength $leaves] > 0} {
    set leaf [lindex $leaves 0]
    set leaves [lrange $leaves 1 end]
    lassign [leaf_sinks $leaf] buffer registers
    if {$buffer eq "" || [llength $registers] < 2} {
        continue
    }
    lassign [spread $registers] width height
    if {[llength $registers] <= 12 && $width + $height <= $leaf_span_limit} {
        continue
    }

    set registers [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $registers]
    set half [expr {[llength $registers] / 2}]
    set kept [lrange $registers 0 [expr {$half - 1}]]
    set moved [lrange $registers $half end]

    set sibling [odb::dbInst_create $block [$buffer getMaster] "clkbuf_leaf_split_$crowded"]
    set net [odb::dbNet_create $block "clknet_leaf_split_$crowded"]
    incr crowded
    $net setSigType CLOCK
    $sibling setLocation {*}[middle $moved]
    $sibling setPlacementStatus PLACED
    [$sibling findITerm A] connect [[$buffer findITerm A] getNet]
    [$sibling findITerm Y] connect $net
    foreach register $moved {
        [lindex $register 2] connect $net
    }
    $buffer setLocation {*}[middle $kept]
    lappend leaves $leaf $net
}
puts "cts_repair: $crowded crowded or spread leaves split"

# leaf drivers
# A BUFx12 drives a leaf of at most 12 registers with far more strength than the load needs, and
# the tree buffers' internal power was more than half of the tree's 11.1 mW. On r20's extracted tree,
# a BUFx6f in place of each leaf buffer whose registers span at most 30 um in width and height
# together held clock pin slew at TT to 32.5 ps, and those buffers drew 2.46 mW less. Wider leaves
# keep the BUFx12, because their wire sets the slew.
set leaf_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set small_leaf_span [expr {30 * [$block getDbUnitsPerMicron]}]
set resized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lassign [leaf_sinks $net] buffer registers
    if {$buffer eq "" || [llength $registers] == 0} {
        continue
    }
    lassign [spread $registers] width height
    if {$width + $height <= $small_leaf_span} {
        $buffer swapMaster $leaf_buffer
        incr resized
    }
}
puts "cts_repair: $resized leaf buffers of at most 30 um resized to BUFx6f"

# SRAM clock buffers
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from two levels above the
# register leaf nearest to it. An SRAM clock pin (25 fF) on a leaf net made it the slowest sink of
# the tree and called for over 100 ps of hold delay on its inputs. Fed higher up, the SRAM is
# clocked a little ahead of its registers, which shortens the hold fix and leaves the read path,
# the longer one, more time.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_pins [dict create]
set index 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    dict lappend macro_pins [list $inst_name $root_name] $pin_name
}

dict for {key pin_names} $macro_pins {
    lassign $key inst_name root_name
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y

    # register leaves of the pins' own root
    set leaves {}
    set queue [list [$block findNet $root_name]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set drives_registers 0
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load getIoType] ne "INPUT"} {
                continue
            }
            if {[string match BUF* [$master getName]]} {
                # Dummy loads that balance the tree drive nothing.
                set output [[[$load getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
                set drives_registers 1
            }
        }
        if {$drives_registers} {
            lappend leaves $net
        }
    }

    # nearest leaf driver
    set nearest ""
    set best 0
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {[$driver getIoType] eq "OUTPUT"} {
                lassign [$driver getAvgXY] found x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest [$driver getInst]
                    set best $distance
                }
            }
        }
    }
    if {$nearest eq ""} {
        error "no register leaf of $root_name near $inst_name"
    }

    # two levels up
    set feed [[$nearest findITerm A] getNet]
    foreach driver [$feed getITerms] {
        if {[$driver getIoType] eq "OUTPUT" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set feed [[[$driver getInst] findITerm A] getNet]
        }
    }

    set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_macro_$index"]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    incr index
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $net
    }
    puts "cts_repair: $inst_name clocked by [$buffer getName] from [$feed getName]"
}

# scan chains along the tree
source flow/scan_stitch.tcl
global_connect
detailed_placement

# The port budgets count from the mean clock arrival, so the constraints are read again now that
# the tree is built.
set ::clock_tree_built 1
source $::env(IWE_FLOW_SDC)
estimate_parasitics -placement
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
