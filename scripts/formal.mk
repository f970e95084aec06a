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
