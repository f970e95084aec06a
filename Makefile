SHELL := /bin/bash
SIGNOFF_THREADS ?= 12

# --record after a run that moves the main figures, to renew runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: all lint bench function ci ci-flow transcript signoff own-checks clean

all: place

include flow/flow.mk
include flow/views.mk
include model/model.mk
include scripts/simulation.mk
include scripts/layout_checks.mk
include scripts/formal.mk

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET -Wno-MODDUP -Irtl \
		$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		macros/*.sv --top-module iwe

# bench on the RTL alone
bench:
	signoff run signoff/iwe.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench

# the checks that CI runs on the sources
function:
	signoff run signoff/iwe.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the reference model replays the workload run's transcript
transcript: model-transcript
	python3 model/check_transcript.py $(firstword $(wildcard build/signoff/function/bench/*workload*.log build/signoff/bench/bench/*workload*.log))

ci: function transcript forwarding-proof forwarding-proof-bad core-reset-sync-proof core-reset-sync-proof-bad ci-flow

# CI's flow stops at global placement.
ci-flow: global-place
	$(MAKE) check-floorplan check-floorplan-bad early checked_database=$(flow_results)/3_3_place_gp.odb \
		floorplan_check_args=--global-placement floorplan_unjudged='macro halos'

# The whole sign-off: the flow to GDS, the hand-off views, the sign-off command on both modes and
# the project's own checks. Every part runs, and the target fails if any part failed.
signoff: finish views
	status=0; \
	signoff run signoff/iwe.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: scan-shift scan-shift-bad four-state four-state-bad layout-checks layout-checks-bad reset-paths reset-paths-bad views-bad

clean:
	rm -rf build/iwe build/signoff build/model
