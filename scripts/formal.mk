FORMAL_BUILD ?= build/formal

.PHONY: forwarding-proof forwarding-proof-bad core-reset-sync-proof core-reset-sync-proof-bad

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

# The APB bridge against a copy whose core reset synchronizer takes the change given as the second
# argument. The checks after each sed stop the rule when an RTL line it edits has changed, so that
# the copy can never be the original under a new name.
define core_reset_sync_sources
	rm -rf $(FORMAL_BUILD)/$(1) && mkdir -p $(FORMAL_BUILD)/$(1)
	cp rtl/iwe_sync.sv rtl/iwe_apb_bridge.sv tests/formal/core_reset_sync/miter.sv \
		tests/formal/core_reset_sync/core_reset_sync.sby $(FORMAL_BUILD)/$(1)
	sed "s/^module iwe_apb_bridge /module iwe_apb_bridge_mutant /; s/^  iwe_sync u_core_reset_sync /  iwe_sync_mutant u_core_reset_sync /" \
		rtl/iwe_apb_bridge.sv > $(FORMAL_BUILD)/$(1)/iwe_apb_bridge_mutant.sv
	grep -q "^module iwe_apb_bridge_mutant" $(FORMAL_BUILD)/$(1)/iwe_apb_bridge_mutant.sv
	grep -q "^  iwe_sync_mutant u_core_reset_sync" $(FORMAL_BUILD)/$(1)/iwe_apb_bridge_mutant.sv
	sed "s/^module iwe_sync /module iwe_sync_mutant /; $(2)" rtl/iwe_sync.sv > $(FORMAL_BUILD)/$(1)/iwe_sync_mutant.sv
	grep -q "^module iwe_sync_mutant" $(FORMAL_BUILD)/$(1)/iwe_sync_mutant.sv
	! cmp -s <(sed 1d rtl/iwe_sync.sv) <(sed 1d $(FORMAL_BUILD)/$(1)/iwe_sync_mutant.sv)
endef

core-reset-sync-proof:
	$(call core_reset_sync_sources,core_reset_sync,/data_out <= '0;/d)
	cd $(FORMAL_BUILD)/core_reset_sync && sby -f core_reset_sync.sby > sby.log 2>&1
	grep -q "successful proof by k-induction" $(FORMAL_BUILD)/core_reset_sync/core_reset_sync/logfile.txt
	@echo "core-reset-sync-proof: a core reset synchronizer that keeps data_out through reset changes no bridge output that the interface defines"

# The bad case drops the first stage of the core reset synchronizer, so that a falling core_reset_n
# ends an access one cycle earlier. A bounded run must find a trace that breaks a claim on the
# bridge outputs. It keeps going past the first failed assertion, because the synchronizer
# invariant fails one cycle before any output does.
core-reset-sync-proof-bad:
	$(call core_reset_sync_sources,core_reset_sync_bad,s/data_out <= first_stage;/data_out <= data_in;/)
	sed -i 's/^mode prove/mode bmc/; s/^depth 8/depth 14/; s/^smtbmc /smtbmc --keep-going /' \
		$(FORMAL_BUILD)/core_reset_sync_bad/core_reset_sync.sby
	test $$(grep -c "^mode bmc\|^depth 14\|^smtbmc --keep-going" $(FORMAL_BUILD)/core_reset_sync_bad/core_reset_sync.sby) = 3
	if (cd $(FORMAL_BUILD)/core_reset_sync_bad && sby -f core_reset_sync.sby > sby.log 2>&1); then \
		echo "core-reset-sync-proof missed the one-stage synchronizer"; exit 1; fi
	grep -q "DONE (FAIL" $(FORMAL_BUILD)/core_reset_sync_bad/core_reset_sync/logfile.txt
	grep -q "failed assertion core_reset_sync_miter\.\(pready\|pslverr\|prdata\|request\|request_write\|request_address\|request_data\)_same " \
		$(FORMAL_BUILD)/core_reset_sync_bad/core_reset_sync/logfile.txt
	@echo "core-reset-sync-proof caught the one-stage synchronizer at a bridge output as expected"
