set folder $::env(VIEWS_FOLDER)

proc contents {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

# every view is there and not empty
foreach name {iwe.gds iwe.lef iwe.v iwe.sdc iwe_ss.spef iwe_ff.spef iwe_ss.lib iwe_ff.lib iwe_tt.lib} {
    if {![file exists $folder/$name] || [file size $folder/$name] == 0} {
        error "$folder/$name is missing or empty"
    }
}

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc microns {value} {
    global micron
    return [format %.3f [expr {double($value) / $micron}]]
}

# outline
set lef [contents $folder/iwe.lef]
if {![regexp {MACRO iwe\s} $lef] || ![regexp {SIZE ([\d.]+) BY ([\d.]+)} $lef -> width height]} {
    error "iwe.lef has no macro iwe with a size"
}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the database's outline does not start at the origin"
}
if {[format %.3f $width] ne [microns [$die xMax]] || [format %.3f $height] ne [microns [$die yMax]]} {
    error "iwe.lef is $width x $height um and the database [microns [$die xMax]] x [microns [$die yMax]] um"
}
puts "outline: $width x $height um in iwe.lef and the database"

# pins, their layers and places
set lef_pins [dict create]
set pin ""
foreach line [split $lef \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        dict set lef_pins $pin {}
    } elseif {[regexp {^  END (\S+)$} $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        continue
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        dict lappend lef_pins $pin [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}]]
    }
}
foreach name [dict keys $lef_pins] {
    dict set lef_pins $name [lsort [dict get $lef_pins $name]]
}
set database_pins [dict create]
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    dict set database_pins [$bterm getName] [list [$bterm getSigType] [lsort $shapes]]
}
if {[lsort [dict keys $lef_pins]] ne [lsort [dict keys $database_pins]]} {
    error "iwe.lef has [dict size $lef_pins] pins and the database [dict size $database_pins], not the same names"
}
set signal_pins 0
dict for {name entry} $database_pins {
    lassign $entry type shapes
    if {$type in {POWER GROUND}} {
        # The abstract may merge a supply's shapes, so only their layers are compared.
        set lef_layers [lsort -unique [lmap shape [dict get $lef_pins $name] {lindex $shape 0}]]
        set database_layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        if {$lef_layers ne $database_layers} {
            error "$name is on $lef_layers in iwe.lef and on $database_layers in the database"
        }
    } else {
        if {[dict get $lef_pins $name] ne $shapes} {
            error "$name is [dict get $lef_pins $name] in iwe.lef and $shapes in the database"
        }
        incr signal_pins
    }
}
puts "pins: [dict size $lef_pins] in iwe.lef and the database, $signal_pins signal pins with equal shapes"

# no layer above M7
set layers [lsort -unique [regexp -all -inline -line {LAYER \S+} $lef]]
foreach entry $layers {
    set name [lindex $entry 1]
    if {$name in {V7 M8 V8 M9 Pad}} {
        error "iwe.lef has shapes on $name"
    }
}
puts "layers: [llength $layers] in iwe.lef, none above M7"

# netlist ports
set netlist [contents $folder/iwe.v]
if {![regexp {module iwe\s*\(([^;]*)\);} $netlist -> ports]} {
    error "iwe.v has no module iwe"
}
set netlist_bits 0
foreach port [split [string map {" " "" "\n" ""} $ports] ,] {
    if {[regexp "\\n\\s*(input|output)\\s+\\\[(\\d+):(\\d+)\\\]\\s+$port;" $netlist -> direction high low]} {
        incr netlist_bits [expr {abs($high - $low) + 1}]
    } elseif {[regexp "\\n\\s*(input|output)\\s+$port;" $netlist]} {
        incr netlist_bits
    } else {
        error "iwe.v does not declare port $port"
    }
}
if {$netlist_bits != $signal_pins} {
    error "iwe.v has $netlist_bits port bits and the database $signal_pins signal pins"
}
puts "netlist: $netlist_bits port bits, as the database's signal pins"

# The timing models read back, each at its own corner, with every pin of the abstract.
foreach {corner voltage temperature} {ss 0.63 100 ff 0.77 0 tt 0.70 25} {
    read_liberty $folder/iwe_$corner.lib
    set cell [get_lib_cells -quiet iwe_$corner/iwe]
    if {![llength $cell]} {
        error "iwe_$corner.lib has no cell iwe"
    }
    set model_pins 0
    foreach pin [get_lib_pins iwe_$corner/iwe/*] {
        if {![$pin is_bus]} {
            incr model_pins
        }
    }
    if {$model_pins != [dict size $lef_pins]} {
        error "iwe_$corner.lib has $model_pins pins and iwe.lef [dict size $lef_pins]"
    }
    set text [contents $folder/iwe_$corner.lib]
    if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> nominal_voltage]
        || ![regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> nominal_temperature]
        || abs($nominal_voltage - $voltage) > 0.001 || abs($nominal_temperature - $temperature) > 0.1} {
        error "iwe_$corner.lib is not characterized at $voltage V and $temperature C"
    }
    puts "iwe_$corner.lib: $model_pins pins at $voltage V and $temperature C"
}
puts "views: every view present and equal to the database"
