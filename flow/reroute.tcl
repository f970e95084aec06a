proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# cells and connections before a change
proc record_layout {} {
    global block cells_before pins_before
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# legalize
proc place_changed {} {
    global block cells_before
    # Unchanged cells are locked, so that only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    log_cmd detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# wires cut on a pin
# The router stores a wire in pieces where its work areas meet, on the global routing grid. Where
# such a cut lies on a pin of the wire's own net, the next detailed route reads the cut as a
# connection, and the area on the near side then holds the pin but none of its access points,
# which stops the router with DRT-1231. A net with such a cut is routed afresh.
proc cut_on_pin {net} {
    global decoder grid_x grid_y
    set cuts {}
    set x ""
    $decoder begin [$net getWire]
    set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
    set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
    set opcode [$decoder next]
    while {$opcode != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $paths} {
            set layer [$decoder getLayer]
        } elseif {$opcode in $points} {
            lassign [$decoder getPoint] x y
            if {[dict exists $grid_x $x] || [dict exists $grid_y $y]} {
                lappend cuts $layer $x $y
            }
        } elseif {$opcode in $vias && $x ne ""} {
            if {$opcode == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            set layer [$via getTopLayer]
            if {[dict exists $grid_x $x] || [dict exists $grid_y $y]} {
                lappend cuts [$via getBottomLayer] $x $y $layer $x $y
            }
        }
        set opcode [$decoder next]
    }
    foreach {layer x y} $cuts {
        foreach iterm [$net getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry pin_layer rect
                if {$pin_layer eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax]
                        && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# touched nets, rerouted
proc reroute_changed {stage drc_report} {
    global block cells_before pins_before decoder grid_x grid_y

    # touched nets
    # A net whose pins changed, and every net on a new, resized or moved cell, loses its wires, so
    # that the router draws it afresh along its new guides.
    set touched [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    set changes [dict create new 0 resized 0 moved 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            dict incr changes new
        } else {
            lassign [dict get $cells_before $name] master location
            if {$master ne [[$inst getMaster] getName]} {
                dict incr changes resized
            } elseif {$location ne [$inst getLocation]} {
                dict incr changes moved
            } else {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }

    set grid [$block getGCellGrid]
    set grid_x [dict create]
    foreach x [$grid getGridX] {
        dict set grid_x $x 1
    }
    set grid_y [dict create]
    foreach y [$grid getGridY] {
        dict set grid_y $y 1
    }
    set decoder [odb::dbWireDecoder]
    set cut 0
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}
                && [$net getWire] ne "NULL" && [cut_on_pin $net]} {
            dict set touched [$net getName] $net
            incr cut
        }
    }

    # reroute
    set rerouted_nets {}
    dict for {name net} $touched {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted_nets $name
    }
    set out [open $::env(REPORTS_DIR)/${stage}_rerouted.txt w]
    puts $out [join [lsort $rerouted_nets] \n]
    close $out
    puts "$stage: [dict get $changes new] new, [dict get $changes resized] resized and\
        [dict get $changes moved] moved cells"
    puts "$stage: [llength $rerouted_nets] nets to reroute, $cut of them for a wire cut on a pin"
    log_cmd global_route -end_incremental

    # route
    log_cmd detailed_route -output_drc $drc_report -verbose 1
    if {![design_is_routed]} {
        error "$stage left unrouted nets"
    }
    check_antennas
}
