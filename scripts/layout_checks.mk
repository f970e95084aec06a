SHELL := /bin/bash

checks_build ?= build/checks
checks_odb ?= build/iwe/6_final.odb
checks_gds ?= build/iwe/6_final.gds
checks_signoff ?= build/signoff/iwe
checks_views ?= build/views
checks_platform ?= build/platform/asap7_m7
PYTHON_EXE ?= python3

checks_openroad = openroad -exit -no_splash -python
checks_bad = $(checks_build)/bad

.PHONY: layout-checks layout-checks-bad reset-paths reset-paths-bad
.PHONY: layout-vt-mix layout-straps layout-gds-layers layout-signal-layers layout-utilization layout-ir-record

layout-checks: layout-vt-mix layout-straps layout-gds-layers layout-signal-layers layout-utilization layout-ir-record

layout-vt-mix:
	@mkdir -p $(checks_build)
	set -o pipefail; $(checks_openroad) scripts/check_vt_mix.py $(checks_odb) 2>&1 | tee $(checks_build)/vt_mix.log

layout-straps:
	@mkdir -p $(checks_build)
	set -o pipefail; $(checks_openroad) scripts/check_straps.py $(checks_odb) 2>&1 | tee $(checks_build)/straps.log

layout-gds-layers:
	@mkdir -p $(checks_build)
	set -o pipefail; $(PYTHON_EXE) scripts/check_layers.py $(checks_gds) 2>&1 | tee $(checks_build)/gds_layers.log

layout-signal-layers:
	@mkdir -p $(checks_build)
	set -o pipefail; $(checks_openroad) scripts/check_routing_layers.py $(checks_odb) 2>&1 | tee $(checks_build)/signal_layers.log

layout-utilization:
	@mkdir -p $(checks_build)
	set -o pipefail; $(checks_openroad) scripts/check_utilization.py $(checks_odb) 2>&1 | tee $(checks_build)/utilization.log

# It reads the ir check's outputs of the last sign-off run, so run signoff first.
layout-ir-record:
	@mkdir -p $(checks_build)
	set -o pipefail; $(checks_openroad) scripts/ir_record.py --signoff $(checks_signoff) --database $(checks_odb) 2>&1 \
		| tee $(checks_build)/ir_record.log

# Each reset port must reach its gated handshake outputs within the functional constraints' bound,
# through the synchronizer's clear, at the slow and fast corners. The kit's one extraction serves both.
reset_paths = VIEWS_PLATFORM=$(checks_platform) VIEWS_DATABASE=$(checks_odb) VIEWS_SPEF=$(checks_views)/iwe_ss.spef \
	VIEWS_CLOCK_TREE=1 openroad -no_splash -threads 2 -exit scripts/reset_paths.tcl

reset-paths:
	@mkdir -p $(checks_build)
	set -o pipefail; status=0; for corner in ss ff; do \
		RESET_PATHS_SDC=constraints/func.sdc VIEWS_CORNER=$$corner $(reset_paths) 2>&1 \
			| tee $(checks_build)/reset_paths_$$corner.log | grep -E '^(PASS|FAIL)|rror' || status=1; \
	done; exit $$status

reset-paths-bad:
	@mkdir -p $(checks_build)
	$(call checks_must_fail,RESET_PATHS_SDC=tests/cases/reset_paths/tight.sdc VIEWS_CORNER=ss $(reset_paths),$(checks_build)/reset_paths_bad.log,^FAIL reset path: core_rst_n to cmd_ready at SS)

# Each check must fail on a broken copy of its input with its own message: the command, its log
# and the line that it must print.
define checks_must_fail
	if $(1) > $(2) 2>&1; then cat $(2); echo "passed a broken input: $(1)"; exit 1; fi
	grep -E '$(3)' $(2) || { cat $(2); echo "$(2) lacks '$(3)'"; exit 1; }
endef

layout-checks-bad:
	rm -rf $(checks_bad)
	mkdir -p $(checks_bad)/signoff/ir
	for fault in slvt m6_straps m1_wire unplaced; do \
		$(checks_openroad) tests/cases/layout/break_database.py $$fault $(checks_odb) $(checks_bad)/$$fault.odb \
			> $(checks_bad)/break_$$fault.log 2>&1 || { cat $(checks_bad)/break_$$fault.log; exit 1; }; \
	done
	$(PYTHON_EXE) tests/cases/layout/break_gds.py $(checks_gds) $(checks_bad)/m8_shape.gds
	cp $(checks_signoff)/report.json $(checks_bad)/signoff/
	cp $(checks_signoff)/ir/*.voltage.csv $(checks_bad)/signoff/ir/
	rm $(checks_bad)/signoff/ir/VSS.voltage.csv
	$(call checks_must_fail,$(checks_openroad) scripts/check_vt_mix.py $(checks_bad)/slvt.odb,$(checks_bad)/vt_mix.log,^FAIL vt mix: SLVT)
	$(call checks_must_fail,$(checks_openroad) scripts/check_straps.py $(checks_bad)/m6_straps.odb,$(checks_bad)/straps.log,^FAIL M6 strap share:)
	$(call checks_must_fail,$(PYTHON_EXE) scripts/check_layers.py $(checks_bad)/m8_shape.gds,$(checks_bad)/gds_layers.log,^FAIL layers: .* on M8)
	$(call checks_must_fail,$(checks_openroad) scripts/check_routing_layers.py $(checks_bad)/m1_wire.odb,$(checks_bad)/signal_layers.log,^FAIL signal layers: .* M1 shapes)
	$(call checks_must_fail,$(checks_openroad) scripts/check_utilization.py $(checks_bad)/unplaced.odb,$(checks_bad)/utilization.log,^FAIL utilization: .* unplaced)
	$(call checks_must_fail,$(checks_openroad) scripts/ir_record.py --signoff $(checks_bad)/signoff --database $(checks_odb),$(checks_bad)/ir_record.log,^FAIL ir record: no voltage file .*VSS)
	@echo "every layout check failed its broken input as expected"
