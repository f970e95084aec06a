source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(PATCH_BASE)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# patch from the two syntheses
set folder $::env(RESULTS_DIR)/patch
set out [open $folder/cells.txt w]
foreach inst [$block getInsts] {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
exec python3 flow/patch_cones.py --base $folder/base.json --new $folder/new.json \
    --libraries $::env(PLATFORM_DIR)/lib/NLDM --cells $folder/cells.txt --edits $folder/edits.tcl \
    --report $folder/patch.txt --prefix $::env(PATCH_PREFIX) --inserted scan_out* >@ stdout

source flow/reroute.tcl
log_cmd global_route -start_incremental
remove_fillers
record_layout

# edits
set new_cells {}
set dropped {}

proc patch_cell {name master} {
    global block new_cells
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "patch: no cell $master"
    }
    lappend new_cells [odb::dbInst_create $block $cell $name]
}

proc patch_drive {name pin net} {
    global block
    [[$block findInst $name] findITerm $pin] connect [odb::dbNet_create $block $net]
}

proc patch_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch: no net $name"
    }
    return $net
}

proc patch_net_of {kind name pin} {
    global block
    if {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "patch: no cell $name"
        }
        set net [[$inst findITerm $pin] getNet]
    }
    if {$net eq "NULL"} {
        error "patch: nothing connected to $name $pin"
    }
    return $net
}

proc patch_connect {name pin net} {
    global block
    [[$block findInst $name] findITerm $pin] connect $net
}

proc patch_rewire {kind name pin net} {
    global block dropped
    if {$kind eq "port"} {
        set term [$block findBTerm $name]
    } else {
        set term [[$block findInst $name] findITerm $pin]
    }
    set old [$term getNet]
    $term disconnect
    $term connect $net
    lappend dropped [$old getName]
}

source $folder/edits.tcl

# cells left without loads
# A cell is removed once none of its outputs has a load, starting from the nets that a rewired pin
# left, so that the old cones go and no cell that the base already had unloaded is touched.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr count
        }
    }
    return $count
}

set removed {}
# The queue holds net names, since several rewired pins can leave one net, and a net that was
# destroyed here must not be read again.
set queue $dropped
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net] > 0} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getIoType] eq "OUTPUT" && ![[$inst getMaster] isBlock]
                && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
            lappend drivers $inst
        }
    }
    foreach inst $drivers {
        set used 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {[$iterm getIoType] eq "OUTPUT" && $other ne "NULL" && [loads $other] > 0} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && [$iterm getIoType] ne "OUTPUT" && [$other getSigType] ni {POWER GROUND}} {
                lappend queue [$other getName]
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set out [open $folder/removed.txt w]
puts $out [join $removed \n]
close $out
puts "patch: [llength $new_cells] cells added, [llength $removed] removed"

# first places
# Each new cell starts at the mean place of the drivers of its inputs and the loads of its outputs,
# new cells that have a place included, and legalization then moves it to the nearest free sites.
# The other loads of an input's net are left out, because a new cell on a widely spread control net
# was otherwise drawn to that net's far loads, far from its own load.
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set output [expr {[$iterm getIoType] eq "OUTPUT"}]
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"
                        && ([$other getIoType] eq "OUTPUT") != $output} {
                    lassign [$neighbour getLocation] neighbour_x neighbour_y
                    incr x $neighbour_x
                    incr y $neighbour_y
                    incr count
                }
            }
            foreach term [$net getBTerms] {
                if {([$term getIoType] eq "INPUT") != $output} {
                    set box [$term getBBox]
                    incr x [$box xMin]
                    incr y [$box yMin]
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}

place_changed
reroute_changed patch $::env(REPORTS_DIR)/5_patch_drc.rpt

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
