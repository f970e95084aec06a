FORMAL_BUILD ?= build/formal

.PHONY: forwarding-proof forwarding-proof-bad

# The key check alone, with free inputs and free RAM data, and a claim added before its endmodule.
define forwarding_sources
	rm -rf $(FORMAL_BUILD)/$(1) && mkdir -p $(FORMAL_BUILD)/$(1)
	cp rtl/iwe_pkg.sv rtl/iwe_skid_buffer.sv tests/formal/forwarding/ram_free.sv tests/formal/forwarding/forwarding.sby \
		$(FORMAL_BUILD)/$(1)
	sed '/^endmodule/e cat tests/formal/forwarding/$(1).sv' rtl/iwe_key_check.sv > $(FORMAL_BUILD)/$(1)/iwe_key_check.sv
endef

forwarding-proof:
	$(call forwarding_sources,stage4)
	cd $(FORMAL_BUILD)/stage4 && sby -f forwarding.sby > sby.log 2>&1
	grep -q "successful proof by k-induction" $(FORMAL_BUILD)/stage4/forwarding/logfile.txt
	@echo "forwarding-proof: no READ in cycle 3 meets a cycle 4 write-back"

# The bad case claims the same of the cycle 5 stage, which a READ does meet. A bounded run must
# find the trace that breaks it.
forwarding-proof-bad:
	$(call forwarding_sources,stage5)
	sed -i 's/^mode prove/mode bmc/; s/^depth 8/depth 14/' $(FORMAL_BUILD)/stage5/forwarding.sby
	if (cd $(FORMAL_BUILD)/stage5 && sby -f forwarding.sby > sby.log 2>&1); then \
		echo "forwarding-proof passed a false claim"; exit 1; fi
	grep -q "DONE (FAIL" $(FORMAL_BUILD)/stage5/forwarding/logfile.txt
	@echo "forwarding-proof failed the false claim as expected"

.PHONY: reset-split-proof reset-split-proof-bad

# The APB bridge, the register block and the three reset synchronizers as wired in the block top,
# with the bridge, its synchronizer and the register block taken from the folder given as the
# second argument.
define reset_split_sources
	rm -rf $(FORMAL_BUILD)/$(1) && mkdir -p $(FORMAL_BUILD)/$(1)
	cp rtl/iwe_pkg.sv rtl/iwe_reset_sync.sv $(2)/iwe_sync.sv $(2)/iwe_apb_bridge.sv $(2)/iwe_regs.sv \
		tests/formal/reset_split/model.sv tests/formal/reset_split/harness.sv \
		tests/formal/reset_split/metastable.py tests/formal/reset_split/reset_split.sby $(FORMAL_BUILD)/$(1)
endef

reset_split_claims = access_ends core_reset_ends_access refused_in_core_reset write_takes_effect

# Every flop may take the old or the new value of an input that changed in the step before its
# edge. The claims are split over three tasks that run side by side, each a full proof by PDR.
# The tasks share one status record, which must name every claim, so that a claim lost from its
# task cannot pass unseen.
reset-split-proof:
	$(call reset_split_sources,reset_split,rtl)
	cd $(FORMAL_BUILD)/reset_split && sby -j 3 -f reset_split.sby access refusal write > sby.log 2>&1
	cd $(FORMAL_BUILD)/reset_split && sby --status reset_split_access | sort > status.txt
	diff <(printf 'reset_split.%s PASS\n' $(reset_split_claims) | sort) $(FORMAL_BUILD)/reset_split/status.txt
	@echo "reset-split-proof: every APB access ends within 11 apb_clk edges, and the core reset claims hold"

# The same model on release 1.3's bridge, synchronizer and register block. A bounded run of the
# liveness claim alone, to 360 global steps (25 to 30 apb_clk periods), must find an access that
# never ends. Release 1.3 breaks other claims too, so a run of all of them could stop at another
# claim first.
reset-split-proof-bad:
	$(call reset_split_sources,reset_split_bad,tests/cases/release_1_3_bridge)
	if (cd $(FORMAL_BUILD)/reset_split_bad && sby -f reset_split.sby hang > sby.log 2>&1); then \
		echo "reset-split-proof passed release 1.3's bridge"; exit 1; fi
	grep -q "DONE (FAIL" $(FORMAL_BUILD)/reset_split_bad/reset_split_hang/logfile.txt
	grep -q "failed assertion reset_split\.access_ends " $(FORMAL_BUILD)/reset_split_bad/reset_split_hang/logfile.txt
	@echo "reset-split-proof found an APB access that never ends on release 1.3's bridge as expected"
