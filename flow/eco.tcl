source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# final names
source flow/final_names.tcl

# cells and connections before repair
# The fillers go before the parasitics are estimated. Once global_connect has tied them to the
# supplies, removing them marks the supply nets' parasitics invalid, and repair then stops with
# EST-0104.
source flow/reroute.tcl
remove_fillers
record_layout

# parasitics
# A net that repair changes loses its extracted parasitics, and timed with no wire at all it looks
# fast and hides setup misses. The global-route estimate therefore lies under the SPEF, and each
# changed net falls back to it. The SPEF comes from a session of its own, after the same renaming,
# because extract_parasitics drops the router's patches from the database that it reads.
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

# repair
# The ECO holds the routed design to the sign-off limits only. In r15 the flow's own fanout limit
# of 32 put a buffer on the walker's 33-load select net, which cost the host read address 18 ps
# of setup after the reroute, so that limit is lifted here and the stage's slew and capacitance
# margins are 0 (flow/eco.mk).
set_max_fanout 100000 [current_design]

# registers kept
# On a patched database every cell that the base placed keeps its place, which sign-off's [frozen]
# table checks. A larger register does not fit in its old sites, so registers are not resized here
# and repair buffers their nets instead.
if {$::env(ECO_FROZEN) == 1} {
    set_dont_use [get_lib_cells {*/DFF* */SDF* */ASYNC_DFF*}]
}

repair_design_helper
repair_timing_helper
report_worst_slack -max
report_worst_slack -min

place_changed
reroute_changed eco $::env(REPORTS_DIR)/5_eco_drc.rpt

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
