# flops off the scan chains of the routed design
UNSCANNED_NETLIST = $(RESULTS_DIR)/6_final.v
SEQUENTIAL_LIBS = $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# the flow gives the pattern in Tcl, where \M ends a word
UNSCANNED_ALLOWED = $(subst \M,\b,$(SYNC_FIRST_STAGE))

.PHONY: list-unscanned list-unscanned-selftest

list-unscanned:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/list_unscanned.py $(UNSCANNED_NETLIST) $(CHAIN_LIST) --liberty $(SEQUENTIAL_LIBS) \
	    --allow '$(UNSCANNED_ALLOWED)' | tee $(CHECKS_DIR)/unscanned.txt

# the copy leaves the first flop of chain 0 off its chain
list-unscanned-selftest:
	@mkdir -p $(CHECKS_DIR)/cases
	awk 'NR == 1 { $$2 = "" } { print }' $(CHAIN_LIST) > $(CHECKS_DIR)/cases/dropped_flop.txt
	@status=0; python3 scripts/list_unscanned.py $(UNSCANNED_NETLIST) $(CHECKS_DIR)/cases/dropped_flop.txt \
	    --liberty $(SEQUENTIAL_LIBS) --allow '$(UNSCANNED_ALLOWED)' > $(CHECKS_DIR)/cases/dropped_flop.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL .* is off the chains and not allowed' $(CHECKS_DIR)/cases/dropped_flop.log; then \
	    echo "PASS list-unscanned fails on a flop left off its chain"; \
	else \
	    echo "FAIL list-unscanned gave exit $$status on a flop left off its chain"; exit 1; \
	fi
