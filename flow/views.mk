views_database ?= $(flow_results)/6_final.odb
views_folder ?= $(flow_build)/views
views_threads ?= 4

# A database before the clock tree has ideal clocks, and one before detailed routing has no
# parasitics to extract, so its models rest on the placement estimate and it gives no SPEF.
views_stage = $(basename $(notdir $(views_database)))
views_clock_tree = $(if $(filter 4_% 5_% 6_%,$(views_stage)),1,0)
views_routed = $(filter 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final,$(views_stage))
views_spefs = $(if $(views_routed),$(views_folder)/iwe_ss.spef $(views_folder)/iwe_ff.spef)
views_env = VIEWS_PLATFORM=$(flow_platform) VIEWS_DATABASE=$(views_database) VIEWS_CLOCK_TREE=$(views_clock_tree)
views_openroad = openroad -no_splash -threads $(views_threads) -exit

# $(call views_run,settings,script,log): one session, whose log's tail is shown when it fails
define views_run
@mkdir -p $(views_folder)/logs
$(views_env) $(1) $(views_openroad) $(2) > $(views_folder)/logs/$(3).log 2>&1 \
	|| { tail -20 $(views_folder)/logs/$(3).log; exit 1; }
endef

.PHONY: views views-bad

views_files = $(addprefix $(views_folder)/,iwe.gds iwe.lef iwe.v iwe.sdc iwe_ss.spef iwe_ff.spef iwe_ss.lib iwe_ff.lib iwe_tt.lib)

views: $(views_files) flow/views_check.tcl flow/views_insertion.tcl
	$(call views_run,VIEWS_FOLDER=$(views_folder),flow/views_check.tcl,check)
	cat $(views_folder)/logs/check.log | grep -v '^\[INFO'
	$(foreach corner,ss ff tt,$(call views_insertion,$(corner)))

# $(call views_insertion,corner): the model's clock insertion against the routed tree's
define views_insertion
$(call views_run,VIEWS_CORNER=$(1) VIEWS_SPEF=$(if $(views_routed),$(views_folder)/iwe_$(subst tt,ss,$(1)).spef) \
	VIEWS_SDC=$(views_folder)/iwe.sdc VIEWS_LIBERTY=$(views_folder)/iwe_$(1).lib,flow/views_insertion.tcl,insertion_$(1))
grep '^iwe_\|^insertion' $(views_folder)/logs/insertion_$(1).log

endef

# The check must fail on a copy with apb_clk's pin moved one track in the abstract, and the
# insertion check on a slow model whose latest core_clk insertion is 5 ps late.
views_bad = $(views_folder)/bad

views-bad: $(views_files) flow/views_break.py
	rm -rf $(views_bad) && mkdir -p $(views_bad)/logs
	for name in iwe.gds iwe.v iwe.sdc iwe_ss.spef iwe_ff.spef iwe_ff.lib iwe_tt.lib; do ln -s ../$$name $(views_bad)/$$name; done
	python3 flow/views_break.py --views $(views_folder) --output $(views_bad)
	! $(views_env) VIEWS_FOLDER=$(views_bad) $(views_openroad) flow/views_check.tcl > $(views_bad)/logs/check.log 2>&1
	grep 'apb_clk is .* in iwe.lef and .* in the database' $(views_bad)/logs/check.log
	! $(views_env) VIEWS_CORNER=ss VIEWS_SPEF=$(if $(views_routed),$(views_folder)/iwe_ss.spef) VIEWS_SDC=$(views_folder)/iwe.sdc \
		VIEWS_LIBERTY=$(views_bad)/iwe_ss.lib $(views_openroad) flow/views_insertion.tcl > $(views_bad)/logs/insertion.log 2>&1
	grep 'iwe_ss.lib gives core_clk .* and the tree' $(views_bad)/logs/insertion.log

# layout, as the finishing stage streamed it out
$(views_folder)/iwe.gds: $(basename $(views_database)).gds
	@mkdir -p $(@D)
	cp $< $@

# abstract and netlist
$(views_folder)/iwe.lef $(views_folder)/iwe.v &: $(views_database) flow/views_abstract.tcl
	$(call views_run,VIEWS_LEF=$(views_folder)/iwe.lef VIEWS_NETLIST=$(views_folder)/iwe.v,flow/views_abstract.tcl,abstract)

# parasitics
$(views_folder)/iwe_ss.spef: $(views_database) flow/views_parasitics.tcl
	$(call views_run,VIEWS_SPEF=$@,flow/views_parasitics.tcl,parasitics)

# The kit's RCX rules hold one model, so the fast corner's file is the same extraction.
$(views_folder)/iwe_ff.spef: $(views_folder)/iwe_ss.spef
	cp $< $@

# functional constraints without the drivers, measured at the slow corner
$(views_folder)/iwe.sdc: $(views_database) $(views_spefs) constraints/func.sdc flow/views_load.tcl flow/views_sdc.tcl
	$(call views_run,VIEWS_CORNER=ss VIEWS_SPEF=$(if $(views_routed),$(views_folder)/iwe_ss.spef) VIEWS_SDC=$@,flow/views_sdc.tcl,sdc)

# Each corner's model comes from a session that holds that corner alone. With several corners
# loaded the model takes the slow clock-to-output at every corner and hides hold at the top.
# The typical model reads the slow corner's file, which holds the one nominal extraction.
$(views_folder)/iwe_%.lib: $(views_database) $(views_folder)/iwe.sdc $(views_spefs) flow/views_load.tcl flow/views_timing.tcl
	$(call views_run,VIEWS_CORNER=$* VIEWS_SPEF=$(if $(views_routed),$(views_folder)/iwe_$(subst tt,ss,$*).spef) \
		VIEWS_SDC=$(views_folder)/iwe.sdc VIEWS_LIBERTY=$@,flow/views_timing.tcl,timing_$*)
