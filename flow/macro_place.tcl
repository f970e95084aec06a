set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

# The one macro whose instance path matches, with any hierarchy separator.
proc find_macro {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {/ .} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc macro_width {inst} {
    return [expr {double([[$inst getMaster] getWidth]) / [[$inst getBlock] getDefUnits]}]
}

proc macro_height {inst} {
    return [expr {double([[$inst getMaster] getHeight]) / [[$inst getBlock] getDefUnits]}]
}

# Places the macro with its lower left corner near x y. place_macro moves it by up to half an M4
# pitch to put its pins on the M4 tracks.
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set core [[$inst getBlock] getCoreArea]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] leaves the core"
    }
}

# A macro meant to be flush north is asked for half an M4 pitch lower, so that the snap to the
# tracks cannot lift it past the core edge.
set north_edge [expr {$core_north - 0.024}]

# Every macro faces its pin edge to a channel of logic 14 um wide, or backs onto a neighbour across
# a gap of one halo. r10 kept one M4 spacing marker where a pin of a key table lay 0.048 um from
# the edge that it shared with the other table, so no two macros abut.
set channel 14.0
set gap 2.0

# segment banks
# Two mirrored pairs along the north edge east of the 20 um west strip. Each pair faces its channel,
# and the pairs stand back to back.
set channels {}
set x 20.0
foreach bank {0 1 2 3} orientation {MY R0 MY R0} {
    set inst [find_macro $block "u_seg_walker.u_segment_bank_$bank.*u_ram"]
    set y [expr {$north_edge - [macro_height $inst]}]
    put_macro $inst $x $y $orientation
    set x [expr {$x + [macro_width $inst]}]
    if {$orientation eq "MY"} {
        lappend channels [list $x [expr {$x + $channel}] $y $core_north]
        set x [expr {$x + $channel}]
    } else {
        set x [expr {$x + $gap}]
    }
}

# task context and key table
# The task context backs onto the last segment bank and faces the two key table macros, stacked
# from the north edge, across the check pipeline's channel.
set inst [find_macro $block "u_key_check.u_task_context.*u_ram"]
set y [expr {$north_edge - [macro_height $inst]}]
put_macro $inst $x $y MY
set x [expr {$x + [macro_width $inst]}]
lappend channels [list $x [expr {$x + $channel}] $y $core_north]
set x [expr {$x + $channel}]
set y $north_edge
foreach table {0 1} {
    set inst [find_macro $block "u_key_check.u_key_table_$table.*u_ram"]
    put_macro $inst $x [expr {$y - [macro_height $inst]}] R0
    set y [expr {double([[$inst getBBox] yMin]) / $dbu - $gap}]
}

# bump sites
# The chip's bumps stand on a 40 um grid centred on the outline, VDD at the centre and the nets
# alternating. Between two sites of one column lies a 28 um span whose M7 straps carry VDD from
# one site and VSS from the other, both within 20 um.
set die [$block getDieArea]
set centre_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set centre_y [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
set pitch 40.0

# Places a register file centred on bump column i, between the sites of rows j and j + 1.
proc put_on_column {inst i j orientation} {
    upvar centre_x centre_x centre_y centre_y pitch pitch
    set x [expr {$centre_x + $i * $pitch - [macro_width $inst] / 2}]
    set y [expr {$centre_y + ($j + 0.5) * $pitch - [macro_height $inst] / 2}]
    put_macro $inst $x $y $orientation
}

# response staging
# Each register file draws about 6.4 mW in the static drop analysis, and r10's four abutting ones
# gave the worst VDD drop. They stand as a square on the two bump columns east of the host_rsp
# pins, one on each span between the south, middle and north rows of sites. The pairs face each
# other across the 31 um channel of the aligner and framer, which lies over the tx pins.
foreach index {0 1 2 3} column {1 1 2 2} row {-1 0 -1 0} orientation {MY MY R0 R0} {
    set inst [find_macro $block "u_pdu_builder.u_staging_$index.*u_ram"]
    put_on_column $inst $column $row $orientation
}

# inbound READ queue
# The two queues stand on the easternmost bump column, one on each span, pins west towards the
# responder's logic and clear of the north-east corner, where r10 found the worst VSS drop.
foreach queue {0 1} row {0 -1} {
    set inst [find_macro $block "u_read_responder.u_read_queue_$queue.*u_ram"]
    put_on_column $inst 3 $row R0
}

# channel mouths
# Soft blockages keep the placer from filling the open ends of each channel with logic, which
# would crowd out the macro pins' routes where they leave the channel.
foreach box $channels {
    lassign $box west east south north
    set mouths {}
    if {$south > $core_south + 1.0} {
        lappend mouths [list [expr {$south - 4.0}] [expr {$south + 6.0}]]
    }
    if {$north < $core_north - 1.0} {
        lappend mouths [list [expr {$north - 6.0}] [expr {$north + 4.0}]]
    }
    foreach mouth $mouths {
        lassign $mouth bottom top
        set blockage [odb::dbBlockage_create $block \
            [expr {round($west * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($east * $dbu)}] [expr {round($top * $dbu)}]]
        $blockage setSoft
    }
}
