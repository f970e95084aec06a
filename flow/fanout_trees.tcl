set block [ord::get_db_block]

# synthesis buffers
# Synthesis leaves some 8,300 buffers, mostly in chains of BUFx2 on nets of high fanout, and the
# first rebuffering pass of timing-driven placement took over 12 minutes to take them apart. They
# go here, before the trees are built. A buffer that drives a port stays, because the scan
# stitching takes the buffer on each scan_out as its chain's end.
set port_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
        lappend port_buffers $inst
        $inst setDoNotTouch 1
    }
}
remove_buffers
foreach inst $port_buffers {
    $inst setDoNotTouch 0
}
puts "fanout_trees: [llength $port_buffers] port buffers kept"

# fanout trees
# The scan enable reaches every scan flop, some 18,000 pins. Repair buffers such a net one step at
# a time and updates its delays after each step, which held timing-driven placement for over half
# an hour. Every net of more than 1,000 loads gets a tree of buffers here instead, 32 loads to a
# buffer, with the loads in name order so that the bits of one register share a buffer.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set tree_limit 1000
set group 32

proc is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GCLK}} {
            return 1
        }
    }
    return 0
}

set trees 0
set buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] <= $tree_limit || [is_clock_net $net]} {
        continue
    }
    set named {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend named [list [[$iterm getInst] getName] $iterm]
        }
    }
    set loads [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
    incr trees

    # build from the loads up, until the net itself drives no more than a group
    while {[llength $loads] > $group} {
        set inputs {}
        for {set first 0} {$first < [llength $loads]} {incr first $group} {
            set name "fanout_tree_${trees}_$buffers"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set branch [odb::dbNet_create $block $name]
            foreach iterm [lrange $loads $first [expr {$first + $group - 1}]] {
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm Y] connect $branch
            [$buffer findITerm A] connect $net
            lappend inputs [$buffer findITerm A]
            incr buffers
        }
        set loads $inputs
    }
    puts "fanout_trees: [$net getName] buffered"
}
puts "fanout_trees: $buffers buffers on $trees nets"
