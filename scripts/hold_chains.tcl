proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# repair_timing names each hold buffer hold<N>. The other buffers of the flow have names of their
# own: clkbuf*, clkload* and delaybuf* of the tree, input* and output* of the ports, scan_in_buffer_*
# of the scan stitch, place*, wire*, load* and fanout* of repair_design, rebuffer*, clone* and split*
# of setup repair, and _N_ from synthesis.
proc is_hold_buffer {inst} {
    return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [is_buffer $inst]}]
}

proc is_register {inst} {
    return [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# The driving pin of a net, as {type object}: an instance terminal, a port, or nothing.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return [list none ""]
}

proc pin_name {kind object} {
    if {$kind eq "iterm"} {
        return [[$object getInst] getName]/[[$object getMTerm] getName]
    } elseif {$kind eq "bterm"} {
        return [$object getName]
    }
    return "-"
}

# class and detail of a chain's sink
# SI of a scan flop, an SRAM input, or a functional pin: D, SE or another pin of a register, a
# gate input, or an output port.
proc sink_class {kind object} {
    if {$kind eq "bterm"} {
        return {functional port}
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
        return {sram macro}
    }
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        return {si si}
    }
    if {[is_register $inst]} {
        if {$pin in {D SE}} {
            return [list functional [string tolower $pin]]
        }
        return {functional register}
    }
    return {functional gate}
}

# The sinks behind a buffer's output, through any further buffer, as {kind object holds others}:
# holds and others count the hold and the other buffers from this buffer's output to the sink.
proc buffer_sinks {buffer {holds 1} {others 0}} {
    set sinks {}
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            if {[is_hold_buffer $inst]} {
                lappend sinks {*}[buffer_sinks $inst [expr {$holds + 1}] $others]
            } else {
                lappend sinks {*}[buffer_sinks $inst $holds [expr {$others + 1}]]
            }
        } else {
            lappend sinks [list iterm $iterm $holds $others]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks [list bterm $bterm $holds $others]
    }
    return $sinks
}

# The first hold buffer of a buffer's chain and the chain's driver, the first pin upstream that
# is not a hold buffer's output.
proc chain_head {buffer} {
    while 1 {
        lassign [net_driver [[$buffer findITerm A] getNet]] kind driver
        if {$kind eq "iterm" && [is_hold_buffer [$driver getInst]]} {
            set buffer [$driver getInst]
        } else {
            return [list $buffer $kind $driver]
        }
    }
}

proc hold_buffers {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[is_hold_buffer $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# chains: a dict from each head's name to {driver_pin buffer_names sinks}, with each sink as
# {pin class detail holds others}.
proc hold_chains {block} {
    set chains [dict create]
    foreach buffer [hold_buffers $block] {
        lassign [chain_head $buffer] head kind driver
        if {$head ne $buffer} {
            continue
        }
        set members [list [$head getName]]
        set queue [list $head]
        while {[llength $queue] > 0} {
            set inst [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                set load [$iterm getInst]
                if {[$iterm getIoType] eq "INPUT" && [is_hold_buffer $load]} {
                    lappend members [$load getName]
                    lappend queue $load
                }
            }
        }
        set sinks {}
        foreach sink [buffer_sinks $head] {
            lassign $sink sink_kind object holds others
            lappend sinks [list [pin_name $sink_kind $object] {*}[sink_class $sink_kind $object] $holds $others]
        }
        dict set chains [$head getName] [list [pin_name $kind $driver] $members $sinks]
    }
    return $chains
}

# The path from a sink up to its logical driver, the first pin upstream that is no buffer's output:
# {driver_pin holds other_buffers}, with the names of the other buffers on the way, such as the
# port buffers behind which repair also puts hold buffers.
proc sink_upstream {iterm} {
    set net [$iterm getNet]
    set holds 0
    set others {}
    while 1 {
        lassign [net_driver $net] kind driver
        if {$kind ne "iterm" || ![is_buffer [$driver getInst]]} {
            return [list [pin_name $kind $driver] $holds $others]
        }
        if {[is_hold_buffer [$driver getInst]]} {
            incr holds
        } else {
            lappend others [[$driver getInst] getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Every sink behind a hold buffer, once: a dict from the sink's pin to
# {class detail driver holds other_buffers}.
proc hold_sinks {block} {
    set found [dict create]
    foreach buffer [hold_buffers $block] {
        lassign [chain_head $buffer] head
        if {$head ne $buffer} {
            continue
        }
        foreach sink [buffer_sinks $head] {
            lassign $sink kind object
            set name [pin_name $kind $object]
            if {$kind ne "iterm" || [dict exists $found $name]} {
                continue
            }
            dict set found $name [list {*}[sink_class $kind $object] {*}[sink_upstream $object]]
        }
    }
    return $found
}

# The class of a set of sinks: one class, or the classes joined by + where they mix.
proc sinks_class {sinks} {
    set classes [lsort -unique [lmap sink $sinks {lindex $sink 1}]]
    if {[llength $classes] == 0} {
        return none
    }
    return [join $classes +]
}

# Each hold buffer's class, from the sinks behind it alone.
proc buffer_classes {block} {
    set classes [dict create]
    foreach buffer [hold_buffers $block] {
        set sinks {}
        foreach sink [buffer_sinks $buffer] {
            lassign $sink kind object
            lappend sinks [list - [lindex [sink_class $kind $object] 0]]
        }
        dict set classes [$buffer getName] [sinks_class $sinks]
    }
    return $classes
}

# Take every hold buffer out: its loads go back onto its input net, and the buffer and its output
# net go. Returns the number removed. A buffer that drives a port keeps its place.
proc remove_hold_buffers {block names} {
    if {[llength $names] == 0} {
        error "remove_hold_buffers: no hold buffers named"
    }
    set removed 0
    foreach name $names {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL" || ![is_hold_buffer $buffer]} {
            error "remove_hold_buffers: $name is no hold buffer"
        }
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getBTerms]] > 0} {
            puts "remove_hold_buffers: $name drives a port and stays"
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
    return $removed
}
