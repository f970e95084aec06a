# timing ECO on the routed and filled database
# The finishing stage reads the repaired database under the routed stage's name. A last extraction
# of the result reports its timing and limits at both corners.
.PHONY: eco

eco: $(flow_results)/5_route.odb

$(flow_stamps)/eco.sha256: $(flow_platform)/trim.sha256 flow-force
	$(call flow_stamp,flow/config.mk flow/eco.mk flow/eco_extract.tcl flow/eco.tcl flow/reroute.tcl flow/final_names.tcl \
		flow/flow.sdc constraints/func.sdc $(flow_platform)/trim.sha256 \
		$(addprefix $(FLOW_HOME)/scripts/,load.tcl read_liberty.tcl util.tcl), \
		$(flow_dont_use))

# The extraction here gives sign-off's hold slack to the picosecond, so the ECO keeps 3 ps of hold
# margin where the earlier stages, on estimated parasitics, keep 10. At 10 ps it put over 1,000
# hold buffers into r10's routed database, against 129 at 3 ps.
eco_hold_margin = 3
eco_macro_hold_margin = 5

# On a patched database the registers keep their cells, and with patch=0 they may be resized.
eco_frozen = $(if $(filter 1,$(patch)),1,0)

$(flow_results)/5_route.odb $(flow_results)/5_route.sdc &: $(flow_results)/5_3_fillcell.odb $(flow_stamps)/eco.sha256
	$(flow_orfs) ECO_DATABASE=5_3_fillcell.odb RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use)' HOLD_SLACK_MARGIN=$(eco_hold_margin) CAP_MARGIN=0 SLEW_MARGIN=0 \
		ECO_MACRO_HOLD_MARGIN=$(eco_macro_hold_margin) ECO_FROZEN=$(eco_frozen) RUN_SCRIPT=flow/eco.tcl \
		RUN_LOG_NAME_STEM=5_5_eco run
	$(flow_orfs) ECO_DATABASE=5_route.odb RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_check run
