hold_study = $(flow_build)/hold
hold_databases = 4_cts 5_1_grt 6_final
hold_run = $(flow_orfs) HOLD_OUT=$(hold_study) run

.PHONY: hold-buffers hold-study

# hold buffers of each database by the sink that they delay, and the scan links that carry them
hold-buffers:
	mkdir -p $(hold_study)
	for database in $(hold_databases); do \
		$(hold_run) HOLD_DATABASE=$$database.odb RUN_SCRIPT=scripts/hold_buffers.tcl \
			RUN_LOG_NAME_STEM=hold_buffers_$$database > /dev/null || exit 1; \
		grep "^hold_buffers:" $(flow_results)/logs/hold_buffers_$$database.log; \
	done

# Hold slack at FF of every endpoint and of every sink behind a hold buffer, on the tree stage's
# placement estimate with and without its hold buffers, and on the final database estimated and
# extracted. The report compares them.
hold-study: hold-buffers
	$(hold_run) HOLD_DATABASE=4_cts.odb HOLD_PARASITICS=placement HOLD_NAME=4_cts.placement \
		RUN_SCRIPT=scripts/hold_timing.tcl RUN_LOG_NAME_STEM=hold_timing_4_cts > /dev/null
	$(hold_run) HOLD_DATABASE=4_cts.odb HOLD_PARASITICS=placement HOLD_REMOVE=1 HOLD_NAME=4_cts.placement.removed \
		RUN_SCRIPT=scripts/hold_timing.tcl RUN_LOG_NAME_STEM=hold_timing_4_cts_removed > /dev/null
	$(hold_run) HOLD_DATABASE=6_final.odb HOLD_PARASITICS=spef HOLD_SPEF=$(flow_results)/6_final.spef \
		HOLD_NAME=6_final.spef RUN_SCRIPT=scripts/hold_timing.tcl RUN_LOG_NAME_STEM=hold_timing_6_final_spef > /dev/null
	$(hold_run) HOLD_DATABASE=6_final.odb HOLD_PARASITICS=placement HOLD_NAME=6_final.placement \
		RUN_SCRIPT=scripts/hold_timing.tcl RUN_LOG_NAME_STEM=hold_timing_6_final > /dev/null
	python3 scripts/hold_report.py $(hold_study) | tee $(hold_study)/report.txt
