set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers. Their clock pins leave the clock net here and join the nearest leaf of the register
# tree once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "cts_prepare: [llength $::macro_clock_pins] SRAM clock pins held back from the tree"

# Clock wires run on M5, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5
