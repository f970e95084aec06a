set block [ord::get_db_block]
set core_chains 15

# The chains follow the clock tree, so that neighbours in a chain share a clock leaf wherever they
# can. Stitched by location ahead of the tree, 9,693 of r16's 14,528 links joined two leaves, and
# every link that needed a hold buffer was one of them. The walk starts at each clock port and
# passes through buffers and clock gates. At each net it takes the nearest load to where it stands,
# so the registers of a leaf follow each other, and so do the leaves of one driver.
# The walk stands at the last register that it took, not at the buffer it goes down through, so a
# leaf's first register is the one nearest the previous leaf's last. On r16's tree this cut the
# summed distance between linked registers from 65,314 to 49,886 um.
proc walk_clock_tree {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend loads [list $inst ""]
        } elseif {[string match BUF* $master] || ([string match ICG* $master] && $pin eq "CLK")} {
            set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
            if {$output ne "NULL"} {
                lappend loads [list $inst $output]
            }
        }
    }

    while {[llength $loads] > 0} {
        set nearest 0
        set best -1
        set index 0
        foreach load $loads {
            lassign [[lindex $load 0] getLocation] x y
            set distance [expr {abs($x - [lindex $::walk_position 0]) + abs($y - [lindex $::walk_position 1])}]
            if {$best < 0 || $distance < $best} {
                set nearest $index
                set best $distance
            }
            incr index
        }
        lassign [lindex $loads $nearest] inst output
        set loads [lreplace $loads $nearest $nearest]
        if {$output eq ""} {
            set ::walk_position [$inst getLocation]
            lappend ::walk_order $inst
        } else {
            walk_clock_tree $output
        }
    }
}

foreach clock {core_clk apb_clk} {
    set port [$block findBTerm $clock]
    set ::walk_order {}
    set ::walk_position [[lindex [$port getBPins] 0] getBBox]
    set ::walk_position [list [$::walk_position xMin] [$::walk_position yMin]]
    walk_clock_tree [$port getNet]
    set flops($clock) $::walk_order
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set reached [expr {[llength $flops(core_clk)] + [llength $flops(apb_clk)]}]
if {$reached != $scan_flops} {
    error "the clock trees reach $reached of $scan_flops scan flops"
}

# chains cut into equal lengths
set chains {}
set total [llength $flops(core_clk)]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [lrange $flops(core_clk) $first $last]
}
lappend chains $flops(apb_clk)

# Every scan port is on the west edge, so each chain starts at its western end.
set stitched {}
foreach chain $chains {
    set head [[lindex $chain 0] getBBox]
    set tail [[lindex $chain end] getBBox]
    if {[$head xMin] > [$tail xMin]} {
        set chain [lreverse $chain]
    }
    lappend stitched $chain
}

# connect
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $stitched {
    set port [$block findBTerm "scan_in\[$index\]"]
    set scan_in [$port getNet]
    if {$scan_in eq "NULL"} {
        error "scan_in\[$index\] has no net"
    }

    # The scan inputs had no load when the flow buffered the ports, so each gets its input buffer here.
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMax] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect $scan_in
    [$buffer findITerm Y] connect $previous
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
            $output connect $previous
        }
        puts $report "$index [$inst getName]"
    }

    # The output buffer that buffer_ports placed on scan_out takes the chain's end in place of its tie.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer_input ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set buffer_input [[$iterm getInst] findITerm A]
        }
    }
    if {$buffer_input eq "" || $buffer_input eq "NULL"} {
        error "scan_out\[$index\] has no output buffer"
    }
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "scan_stitch: chain $index has [llength $chain] flops"
    incr index
}
close $report

# links between leaves
set links 0
set crossing 0
foreach chain $stitched {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        incr links
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
            incr crossing
        }
    }
}
puts "scan_stitch: $crossing of $links scan links join two clock leaves"
