export PRE_CTS_TCL = flow/cts_prepare.tcl

# One buffer size serves the whole tree. Leaves take at most 12 sinks within 30 um, since the
# clustering by the buffer's load limit alone left the few apb_clk registers on long leaf wires
# with up to 170 ps of clock slew at the typical corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
	-sink_clustering_size 12 -sink_clustering_max_diameter 30

# Repair waits until the constraints are read again with the tree's mean arrival, in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_repair.tcl
export IWE_FLOW_SDC = flow/flow.sdc
export SETUP_SLACK_MARGIN = 0

# Hold is repaired here on placement parasitics. Against r16's extracted final database this slack
# at FF read high by 6 to 9 ps at the 99th percentile of the scan, functional and SRAM endpoints,
# much of it clock skew, and the ECO on extracted parasitics repairs to 3 ps, so the margin is 10 ps.
export HOLD_SLACK_MARGIN = 10
