# endpoint moves
# Every endpoint's worst setup slack at SS and hold slack at FF on the flow's extraction of the base's
# and the patched final database, then the full paths of the endpoints that moved by more than 2 ps,
# each called touched when it runs through a new cell or a rerouted net.
patch_moves = $(patch_folder)/moves
patch_compare = python3 scripts/endpoint_moves.py $(patch_moves)/base $(patch_moves)/new --detail $(patch_moves)/moved.txt

# $(call patch_endpoints,results,layout,detail): one layout's endpoint slacks, and the listed paths
define patch_endpoints
	$(flow_orfs) RUN_SCRIPT=scripts/endpoint_slacks.tcl ENDPOINT_DATABASE=$(abspath $(1))/6_final.odb \
		ENDPOINT_SPEF=$(abspath $(1))/6_final.spef ENDPOINT_OUT=$(patch_moves)/$(2) ENDPOINT_DETAIL=$(3) \
		RUN_LOG_NAME_STEM=endpoints_$(2) run > /dev/null
endef

.PHONY: patch-moves

patch-moves: $(flow_results)/6_final.odb $(base_results)/6_final.odb scripts/endpoint_slacks.tcl scripts/endpoint_moves.py
	rm -rf $(patch_moves)
	$(call patch_endpoints,$(base_results),base,)
	$(call patch_endpoints,$(flow_results),new,)
	$(patch_compare) > /dev/null
	$(call patch_endpoints,$(base_results),base,$(patch_moves)/moved.txt)
	$(call patch_endpoints,$(flow_results),new,$(patch_moves)/moved.txt)
	$(patch_compare) --cells $(patch_folder)/patch.txt \
		--nets $(flow_results)/reports/patch_rerouted.txt $(flow_results)/reports/eco_rerouted.txt | tee $(patch_moves)/report.txt

# The load changes behind the untouched endpoints' moves: each driver's net in both extractions, its
# ground and coupling capacitance by neighbour, and every net whose route differs between the two
# final DEFs, listed for rerouting or not.
.PHONY: patch-loads

patch-loads: $(flow_results)/6_final.odb $(base_results)/6_final.odb scripts/load_changes.py
	set -o pipefail; python3 scripts/load_changes.py --base $(base_results)/6_final.spef --new $(flow_results)/6_final.spef \
		--base-def $(base_results)/6_final.def --new-def $(flow_results)/6_final.def --report $(patch_moves)/report.txt \
		--rerouted $(flow_results)/reports/patch_rerouted.txt $(flow_results)/reports/eco_rerouted.txt \
		| tee $(patch_moves)/loads.txt
