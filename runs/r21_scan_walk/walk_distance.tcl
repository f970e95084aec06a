# The summed distance between the registers that a walk of the clock tree links, for the walk of
# each stitching script given, on one tree-stage database. The walk is taken from each script's own
# text, up to the loop that starts it at the clock ports.
read_db $::env(WALK_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

foreach script $::env(WALK_SCRIPTS) {
    set file [open $script]
    set text [read $file]
    close $file
    eval [string range $text 0 [string first "\nforeach clock " $text]]

    set links 0
    set crossing 0
    set length 0
    set crossing_length 0
    foreach clock {core_clk apb_clk} {
        set port [$block findBTerm $clock]
        set ::walk_order {}
        set box [[lindex [$port getBPins] 0] getBBox]
        set ::walk_position [list [$box xMin] [$box yMin]]
        walk_clock_tree [$port getNet]

        # chains as the stitching cuts them
        set total [llength $::walk_order]
        set chains [expr {$clock eq "core_clk" ? 15 : 1}]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set flops [lrange $::walk_order [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
            foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
                lassign [$from getLocation] x1 y1
                lassign [$to getLocation] x2 y2
                set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
                incr links
                incr length $distance
                if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
                    incr crossing
                    incr crossing_length $distance
                }
            }
        }
    }
    puts [format "walk_distance: %s: %d links, %d between leaves, %.0f um in all, %.0f um between leaves" \
        $script $links $crossing [expr {double($length) / $micron}] [expr {double($crossing_length) / $micron}]]
}
