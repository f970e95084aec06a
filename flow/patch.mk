# A release after 1.2 is a functional ECO: the new synthesis is patched into the previous release's
# final database, and the ECO stage and the finishing stage then run on the result. Only the logic
# whose function changed is replaced, every other cell keeps its place, and only the touched nets
# are rerouted.
# The patch starts from the base's routed database, the ECO stage's result. The finishing stage
# after it only renames the nets that share a cell's name, and renames them again on the patch.
patch_base = $(base_results)/5_route.odb
patch_folder = $(flow_results)/patch

# New cells are named after the release, so that they never take the name of an earlier patch's cell.
patch_prefix = patch14
patch_macros = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

.PHONY: patch

patch: $(flow_results)/5_3_fillcell.odb

$(flow_stamps)/patch.sha256: $(flow_platform)/trim.sha256 flow-force
	$(call flow_stamp,flow/config.mk flow/patch.mk flow/patch.tcl flow/patch_netlist.tcl flow/patch_cones.py flow/reroute.tcl \
		$(flow_platform)/trim.sha256 $(addprefix $(FLOW_HOME)/scripts/,load.tcl read_liberty.tcl util.tcl), \
		$(flow_dont_use))

# Both syntheses are flattened against the typical views, which give every cell's pin directions.
define patch_flatten
	mkdir -p $(dir $(2))
	yosys -q -p "$$(for library in $(flow_platform)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_* \
		$(addprefix $(flow_platform)/lib/NLDM/,$(addsuffix .lib,$(patch_macros))); do echo "read_liberty -lib $$library;"; done) \
		read_verilog $(1); hierarchy -top iwe; setattr -mod -unset keep_hierarchy; flatten -separator /; write_json $(2)"
endef

# The base's netlist is written from its routed database, since that database holds the earlier
# patch's cells and the flow's buffers, which no synthesis names.
$(patch_folder)/base.v: $(patch_base) flow/patch_netlist.tcl flow/final_names.tcl $(flow_platform)/trim.sha256
	mkdir -p $(patch_folder)
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use)' PATCH_BASE=$(abspath $(patch_base)) \
		RUN_SCRIPT=flow/patch_netlist.tcl RUN_LOG_NAME_STEM=5_3_patch_base run

$(patch_folder)/base.json: $(patch_folder)/base.v
	$(call patch_flatten,$<,$@)

$(patch_folder)/new.json: $(flow_results)/1_synth.odb $(flow_platform)/trim.sha256
	$(call patch_flatten,$(flow_results)/1_2_yosys.v,$@)

$(flow_results)/5_3_fillcell.odb: $(patch_base) $(patch_folder)/base.json $(patch_folder)/new.json $(flow_stamps)/patch.sha256
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use)' PATCH_BASE=$(abspath $(patch_base)) PATCH_PREFIX=$(patch_prefix) \
		RUN_SCRIPT=flow/patch.tcl RUN_LOG_NAME_STEM=5_3_patch run
