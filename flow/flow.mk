FLOW_HOME ?= /opt/orfs/flow
NUM_QP ?= 32

flow_build ?= build
flow_results = $(flow_build)/iwe
flow_platform = $(flow_build)/platform/asap7_m7
flow_kit = $(FLOW_HOME)/platforms/asap7
flow_stamps = $(flow_results)/stamps
flow_rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
flow_threads = 12

# The platform's own list of cells to leave out is repeated here, because a list on make's command
# line replaces it. DFFHQx4 has no scan twin. Flops stay LVT, and synthesis maps to LVT alone so
# that SLVT enters only through timing repair.
flow_dont_use = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
flow_synth_dont_use = $(flow_dont_use) SDF* *_ASAP7_75t_SL

# The flow's own make runs its goals one after another, even under a parallel make, since its goals
# for one stage depend on each other without saying so. It warns that it resets the jobserver.
flow_orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	PLATFORM_DIR=$(flow_platform) \
	WORK_HOME=$(flow_results) \
	RESULTS_DIR=$(flow_results) \
	LOG_DIR=$(flow_results)/logs \
	REPORTS_DIR=$(flow_results)/reports \
	OBJECTS_DIR=$(flow_results)/objects \
	NUM_CORES=$(flow_threads) \
	NUM_QP=$(NUM_QP) \
	VERILOG_FILES='$(flow_rtl)'

# A stage's stamp lists the hash of every file and setting that the stage reads. It is rewritten
# only when one of them changes, so make reruns a stage on a change of content and not of time.
# Each database is newer than the one it was made from, so a rerun carries on downstream.
define flow_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: platform synth floorplan global-place place cts grt route finish outline check-floorplan check-floorplan-bad early flow-force

# platform
platform: $(flow_platform)/trim.sha256

$(flow_platform)/trim.sha256: flow/trim_stack.py $(shell find $(flow_kit) -type f 2>/dev/null)
	python3 flow/trim_stack.py --kit $(flow_kit) --output $(flow_platform) --top-layer M7

# synthesis
synth: $(flow_results)/1_synth.odb

$(flow_stamps)/synth.sha256: $(flow_platform)/trim.sha256 flow-force
	$(call flow_stamp,$(flow_rtl) flow/config.mk flow/synth.mk flow/synth_canonicalize.tcl flow/clock_gate_map.v \
		flow/flow.sdc constraints/func.sdc $(flow_platform)/trim.sha256 $(wildcard $(FLOW_HOME)/scripts/synth*.tcl), \
		NUM_QP=$(NUM_QP) $(flow_synth_dont_use))

$(flow_results)/1_synth.odb: $(flow_stamps)/synth.sha256
	$(flow_orfs) DONT_USE_CELLS='$(flow_synth_dont_use)' do-yosys-canonicalize do-yosys do-1_synth

# the outline's derivation, printed for flow/config.mk
outline: $(flow_results)/1_synth.odb
	openroad -exit -no_splash -python flow/outline.py $(flow_results)/1_synth.odb | tee $(flow_results)/reports/outline.txt

# floorplan, macros, taps, power grid and scan flops
floorplan: $(flow_results)/2_floorplan.odb

$(flow_stamps)/floorplan.sha256: $(flow_platform)/trim.sha256 flow-force
	$(call flow_stamp,flow/config.mk flow/floorplan.mk flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl \
		flow/flow.sdc constraints/func.sdc $(flow_platform)/trim.sha256 \
		$(addprefix $(FLOW_HOME)/scripts/,floorplan.tcl macro_place.tcl macro_place_util.tcl tapcell.tcl pdn.tcl), \
		$(flow_dont_use))

$(flow_results)/2_floorplan.odb: $(flow_results)/1_synth.odb $(flow_stamps)/floorplan.sha256
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use)' do-floorplan

# placement, and global placement alone for CI
place: $(flow_results)/3_place.odb
global-place: $(flow_results)/3_3_place_gp.odb

$(flow_stamps)/place.sha256: $(flow_platform)/trim.sha256 flow-force
	$(call flow_stamp,flow/config.mk flow/place.mk flow/fanout_trees.tcl flow/place_report.tcl flow/flow.sdc constraints/func.sdc $(flow_platform)/trim.sha256 \
		$(addprefix $(FLOW_HOME)/scripts/,global_place_skip_io.tcl io_placement.tcl global_place.tcl resize.tcl detail_place.tcl), \
		$(flow_dont_use))

$(flow_results)/3_3_place_gp.odb: $(flow_results)/2_floorplan.odb $(flow_stamps)/place.sha256
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(flow_results)/3_place.odb: $(flow_results)/3_3_place_gp.odb $(flow_stamps)/place.sha256
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# scan stitching and clock tree
cts: $(flow_results)/4_cts.odb

$(flow_stamps)/cts.sha256: $(flow_platform)/trim.sha256 flow-force
	$(call flow_stamp,flow/config.mk flow/cts.mk flow/cts_prepare.tcl flow/scan_stitch.tcl flow/cts_repair.tcl \
		flow/flow.sdc constraints/func.sdc $(flow_platform)/trim.sha256 $(FLOW_HOME)/scripts/cts.tcl, \
		$(flow_dont_use))

$(flow_results)/4_cts.odb: $(flow_results)/3_place.odb $(flow_stamps)/cts.sha256
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use)' do-cts

# global route, with repair and antenna diodes
grt: $(flow_results)/5_1_grt.odb

$(flow_stamps)/grt.sha256: $(flow_platform)/trim.sha256 flow-force
	$(call flow_stamp,flow/config.mk flow/route.mk $(flow_platform)/trim.sha256 $(FLOW_HOME)/scripts/global_route.tcl, \
		$(flow_dont_use))

$(flow_results)/5_1_grt.odb: $(flow_results)/4_cts.odb $(flow_stamps)/grt.sha256
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use)' do-grt

# detailed route and filler cells, then the ECO stage, which writes the database that the finishing
# stage reads
# From release 1.3 the routed database is the previous release's with the new synthesis patched in
# (flow/patch.mk). With patch=0 the new synthesis goes through the whole flow instead.
patch ?= 1

route: $(flow_results)/5_3_fillcell.odb

include flow/base.mk

ifeq ($(patch),1)
include flow/patch.mk
else
$(flow_stamps)/route.sha256: $(flow_platform)/trim.sha256 flow-force
	$(call flow_stamp,flow/config.mk flow/route.mk $(flow_platform)/trim.sha256 \
		$(addprefix $(FLOW_HOME)/scripts/,detail_route.tcl fillcell.tcl), \
		$(flow_dont_use))

$(flow_results)/5_3_fillcell.odb: $(flow_results)/5_1_grt.odb $(flow_stamps)/route.sha256
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use)' do-5_2_route do-5_3_fillcell
endif

include flow/eco.mk

# final database, netlist, parasitics and GDS
finish: $(flow_results)/6_final.gds

$(flow_stamps)/finish.sha256: $(flow_platform)/trim.sha256 flow-force
	$(call flow_stamp,flow/config.mk flow/finish.mk flow/final_names.tcl $(flow_platform)/trim.sha256 \
		$(addprefix $(FLOW_HOME)/scripts/,density_fill.tcl final_report.tcl) $(FLOW_HOME)/util/def2stream.py, \
		$(flow_dont_use))

$(flow_results)/6_final.gds: $(flow_results)/5_route.odb $(flow_stamps)/finish.sha256
	$(flow_orfs) DONT_USE_CELLS='$(flow_dont_use)' do-finish do-gds

# The finishing stage writes these beside the GDS.
$(flow_results)/6_final.odb $(flow_results)/6_final.v $(flow_results)/6_final.spef: $(flow_results)/6_final.gds ;

# own checks
# They read the placed database, or the globally placed one in CI.
checked_database ?= $(flow_results)/3_place.odb
floorplan_check_args ?=
floorplan_unjudged ?=

check-floorplan: $(checked_database)
	openroad -exit -no_splash -python scripts/check_floorplan.py \
		--floorplan $(flow_results)/2_floorplan.odb --placed $(checked_database) $(floorplan_check_args)

# The bad case breaks a copy of the placed database, and the check must fail on each of its faults.
check-floorplan-bad: $(checked_database)
	mkdir -p $(flow_results)/bad
	openroad -exit -no_splash -python tests/cases/floorplan/break_floorplan.py \
		$(checked_database) $(flow_results)/bad/placed.odb
	if openroad -exit -no_splash -python scripts/check_floorplan.py \
		--floorplan $(flow_results)/2_floorplan.odb --placed $(flow_results)/bad/placed.odb $(floorplan_check_args) \
		> $(flow_results)/bad/check.log 2>&1; then \
		echo "check_floorplan passed a broken floorplan"; exit 1; fi
	while read -r name; do \
		[ "$$name" = "$(floorplan_unjudged)" ] && continue; \
		grep -q "^FAIL $$name:" $(flow_results)/bad/check.log || { echo "check_floorplan missed: $$name"; exit 1; }; \
	done < tests/cases/floorplan/expected_failures.txt
	@echo "check_floorplan failed the broken floorplan as expected"

early: $(checked_database)
	signoff run signoff/iwe.toml -j $(SIGNOFF_THREADS) --early $(checked_database)

flow-force:
