source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# parasitics
# A net that repair changes loses its extracted parasitics, and timed with no wire at all it looks
# fast and hides setup misses. The global-route estimate therefore lies under the SPEF, and each
# changed net falls back to it. The SPEF comes from a session of its own, after the same renaming,
# because extract_parasitics drops the router's patches from the database that it reads.
source flow/final_names.tcl
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell.spef
}

# constraints
# The port budgets take the register nearest the mean clock arrival as their reference pin when
# the SDC is read, so it is read on the extracted parasitics, as sign-off reads it. Read on no
# parasitics in r20, the reference at FF stood 3.3 ps late, and two input hold paths that the ECO
# saw at +3.2 ps missed by 0.2 ps at sign-off.
source $::env(IWE_FLOW_SDC)

# macro hold margin
# In r14 the reroute of the repair's own nets took up to 5.3 ps of hold from SRAM write-data pins
# that the repair had left 3 ps clear. The macros' clock pins therefore ask for more hold margin
# here. An uncertainty set on a pin replaces the clock's at that pin, so both values are restated.
set constraints [read [open constraints/func.sdc]]
if {![regexp {set_clock_uncertainty -setup (\S+)} $constraints -> setup_uncertainty]
        || ![regexp {set_clock_uncertainty -hold (\S+)} $constraints -> hold_uncertainty]} {
    error "no clock uncertainty found in constraints/func.sdc"
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend macro_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
set_clock_uncertainty -setup $setup_uncertainty [get_pins $macro_clock_pins]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(ECO_MACRO_HOLD_MARGIN)}] [get_pins $macro_clock_pins]
puts "eco: [llength $macro_clock_pins] macro clock pins with $::env(ECO_MACRO_HOLD_MARGIN) ps more hold margin"

report_worst_slack -max
report_worst_slack -min

# cells and connections before repair
remove_fillers
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# repair
# The ECO holds the routed design to the sign-off limits only. In r15 the flow's own fanout limit
# of 32 put a buffer on the walker's 33-load select net, which cost the host read address 18 ps
# of setup after the reroute, so that limit is lifted here and the stage's slew and capacitance
# margins are 0 (flow/eco.mk).
set_max_fanout 100000 [current_design]
repair_design_helper
repair_timing_helper
report_worst_slack -max
report_worst_slack -min

# legalize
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

# wires cut on a pin
# The router stores a wire in pieces where its work areas meet, on the global routing grid. Where
# such a cut lies on a pin of the wire's own net, the next detailed route reads the cut as a
# connection, and the area on the near side then holds the pin but none of its access points,
# which stops the router with DRT-1231. A net with such a cut is routed afresh.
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
set cut 0
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}
            && [$net getWire] ne "NULL" && [cut_on_pin $net]} {
        dict set touched [$net getName] $net
        incr cut
    }
}

# reroute
set rerouted 0
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: [dict get $changes new] new, [dict get $changes resized] resized and\
    [dict get $changes moved] moved cells"
puts "eco: $rerouted nets to reroute, $cut of them for a wire cut on a pin"
log_cmd global_route -end_incremental

# route
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "the ECO left unrouted nets"
}
check_antennas

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
