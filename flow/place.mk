# Placement is timing driven through its arguments rather than GPL_TIMING_DRIVEN, which would also
# run remove_buffers first and take apart the fanout trees built just before. The hook removes the
# synthesis buffers itself, ahead of the trees.
export GPL_TIMING_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -timing_driven
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = flow/fanout_trees.tcl
export POST_DETAIL_PLACE_TCL = flow/place_report.tcl

# repair_design keeps 20% under the slew and capacitance limits from placement on, because routed
# nets at the slow corner came out up to 12% over limits that the placed estimate had met.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
