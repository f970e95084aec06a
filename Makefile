SHELL := /bin/bash
SIGNOFF_THREADS ?= 12

# --record after a run that moves the main figures, to renew runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: all lint bench function ci ci-sources ci-flow transcript signoff own-checks own-checks-alone own-checks-after-signoff clean

all: place

include flow/flow.mk
include flow/views.mk
include model/model.mk
include scripts/simulation.mk
include scripts/layout_checks.mk
include scripts/formal.mk
include scripts/hold_study.mk
include scripts/endpoint_moves.mk
include scripts/reset_domains.mk

# The package's HOST_READ_MAX states the host read limit and no unit reads it, which Verilator 5.046
# reports as an unused parameter. A synchronizer's first stage output is left open where only its
# second stage is used.
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -Wno-MODDUP -Wno-PINCONNECTEMPTY -Irtl \
		$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		macros/*.sv --top-module iwe

# bench on the RTL alone
bench:
	signoff run signoff/iwe.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench

# the checks that CI runs on the sources
function:
	signoff run signoff/iwe.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The reference model replays the transcripts of the workload run and of the run with the READs
# of length 0. A run without a log is named as missing, so the target fails.
transcript_runs = workload zero_length_order

transcript: model-transcript
	python3 model/check_transcript.py $(foreach run,$(transcript_runs),$(firstword $(wildcard build/signoff/function/bench/*$(run)*.log build/signoff/bench/bench/*$(run)*.log) missing-$(run)-log))

# CI runs its two halves side by side, each on its own threads, and fails if either fails. The
# flow half stops at global placement. Its synthesis runs on one thread, and the source half
# outlasts it, so the source half's last checks, the reset split proof's three solver tasks among
# them, run beside the flow half's floorplan and global placement on 12 threads.
ci_source_threads = 8
ci_flow_threads = 12

ci:
	@mkdir -p build/ci && rm -f build/ci/*.status
	@set -o pipefail; start=$$(date +%s); \
	( $(MAKE) --no-print-directory ci-sources SIGNOFF_THREADS=$(ci_source_threads) 2>&1 | sed -u 's/^/sources: /'; \
	  echo $$? > build/ci/sources.status; echo "sources: $$(( $$(date +%s) - start )) s" ) & \
	( $(MAKE) --no-print-directory ci-flow flow_threads=$(ci_flow_threads) SIGNOFF_THREADS=$(ci_flow_threads) 2>&1 | sed -u 's/^/flow: /'; \
	  echo $$? > build/ci/flow.status; echo "flow: $$(( $$(date +%s) - start )) s" ) & \
	wait; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	status=0; \
	for half in sources flow; do \
		if [ "$$(cat build/ci/$$half.status 2>/dev/null)" != 0 ]; then echo "ci: $$half failed"; status=1; fi; \
	done; \
	exit $$status

ci-sources: function transcript forwarding-proof forwarding-proof-bad reset-split-proof reset-split-proof-bad \
	reset-domains reset-domains-bad

ci-flow: global-place
	$(MAKE) -j 3 check-floorplan check-floorplan-bad early checked_database=$(flow_results)/3_3_place_gp.odb \
		floorplan_check_args=--global-placement floorplan_unjudged='macro halos'

# The whole sign-off: the flow to GDS, the hand-off views, the sign-off command on both modes and
# the project's own checks. Every part runs, and the target fails if any part failed.
# Stages that do not depend on each other run side by side. The base and the new synthesis do, and
# so do the base's finishing stage and the patch, and the views' sessions. The own checks that do
# not read the sign-off command's results run beside that command, two at a time, and the two that
# read its IR results run after it.
signoff_jobs = 3
own_check_jobs = 2

signoff:
	$(MAKE) -j $(signoff_jobs) finish views base
	status=0; \
	$(MAKE) -k -j $(own_check_jobs) own-checks-alone & own_checks=$$!; \
	signoff run signoff/iwe.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$own_checks || status=1; \
	$(MAKE) -k own-checks-after-signoff || status=1; \
	exit $$status

own-checks-alone: scan-shift scan-shift-bad four-state four-state-bad layout-vt-mix layout-straps layout-gds-layers \
	layout-signal-layers layout-utilization reset-paths reset-paths-bad views-bad
own-checks-after-signoff: layout-ir-record layout-checks-bad
own-checks: own-checks-alone own-checks-after-signoff

clean:
	rm -rf build/iwe build/signoff build/model
