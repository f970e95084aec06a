RESET_DOMAINS_BUILD ?= build/reset_domains
RESET_DOMAINS_THREADS ?= 3

.PHONY: reset-domains reset-domains-bad

reset_domains_top = $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
reset_domains_sources = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
reset_domains_macros = $(shell python3 -c 'import json; print(" ".join("macros/" + macro + ".sv" for macro in json.load(open("design.json"))["macros"]))')

# The netlist of the given sources in the given folder. The macros are read as black boxes, and
# register arrays become flops, as in synthesis.
define reset_domains_netlist
	rm -rf $(1) && mkdir -p $(1)
	YOSYS_MAX_THREADS=$(RESET_DOMAINS_THREADS) yosys -q -l $(1)/yosys.log -p "read_verilog -sv -lib $(reset_domains_macros); \
		read_slang -j 1 --top $(reset_domains_top) --keep-hierarchy --no-implicit-memories $(2); \
		script scripts/reset_domains.ys; write_json $(1)/netlist.json"
endef

reset-domains:
	$(call reset_domains_netlist,$(RESET_DOMAINS_BUILD),$(reset_domains_sources))
	set -o pipefail; python3 scripts/reset_domains.py $(RESET_DOMAINS_BUILD)/netlist.json design.json \
		| tee $(RESET_DOMAINS_BUILD)/report.txt

# The bad case takes release 1.3's APB bridge, iwe_sync and iwe_regs in place of the current ones.
# Its asynchronous resets reached the bridge's request, pending and request fields and the
# register block's response_data, and the check must name each of them.
reset_domains_bad_case = tests/cases/release_1_3_bridge
reset_domains_bad_sources = $(foreach file,$(reset_domains_sources),$(or $(wildcard $(reset_domains_bad_case)/$(notdir $(file))),$(file)))
reset_domains_bad_registers = u_apb_bridge.request u_apb_bridge.pending u_apb_bridge.request_write \
	u_apb_bridge.request_address u_apb_bridge.request_data u_regs.response_data

reset-domains-bad:
	test $(words $(filter $(reset_domains_bad_case)/%,$(reset_domains_bad_sources))) = 3
	$(call reset_domains_netlist,$(RESET_DOMAINS_BUILD)_bad,$(reset_domains_bad_sources))
	if python3 scripts/reset_domains.py $(RESET_DOMAINS_BUILD)_bad/netlist.json design.json \
			> $(RESET_DOMAINS_BUILD)_bad/report.txt 2>&1; then \
		cat $(RESET_DOMAINS_BUILD)_bad/report.txt; echo "reset-domains passed release 1.3's RTL"; exit 1; fi
	grep '^reset-domains: FAIL' $(RESET_DOMAINS_BUILD)_bad/report.txt
	for register in $(reset_domains_bad_registers); do \
		grep -E "^reached .* -> $${register//./\\.}(\[[0-9:,]+\])? at " $(RESET_DOMAINS_BUILD)_bad/report.txt \
			|| { echo "reset-domains missed $$register in release 1.3's RTL"; exit 1; }; \
	done
	@echo "reset-domains failed release 1.3's RTL as expected"
