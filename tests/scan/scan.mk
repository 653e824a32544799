# flops off the scan chains of the routed design
UNSCANNED_NETLIST = $(RESULTS_DIR)/6_final.v
SEQUENTIAL_LIBS = $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# the flow gives the pattern in Tcl, where \M ends a word
UNSCANNED_ALLOWED = $(subst \M,\b,$(SYNC_FIRST_STAGE))

.PHONY: list-unscanned list-unscanned-selftest check-capture check-capture-selftest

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

# one capture clock between a load and an unload of every chain
CAPTURE_BENCH = $(abspath tests/scan/cid_matcher_capture_tb.sv tests/scan/scan_cells.sv)
CAPTURE_NETLIST = $(PLACED_NETLIST)

# The bench finds a flop by its name with every run of other characters than letters and digits made
# one underscore, and its position as chain * 1024 + index.
define capture_run
	@mkdir -p $(CHECKS_DIR)/$(1)
	@test -f $(CHAIN_LIST) || { echo "FAIL $(CHAIN_LIST) missing"; exit 1; }
	awk '{ printf "+length%d=%d\n", NR - 1, NF - 1 } $$1 == "hclk" { printf "+fabric_chain=%d\n", NR - 1 }' \
	    $(CHAIN_LIST) > $(CHECKS_DIR)/$(1)/chains.f
	awk '{ for (i = 2; i <= NF; i++) { name = $$i; gsub(/\\/, "", name); sub(/\$$.*/, "", name); \
	    gsub(/[^A-Za-z0-9]+/, "_", name); sub(/_$$/, "", name); \
	    if (name ~ /^u_(control|reset_sync)_/) printf "+at_%s=%d\n", name, (NR - 1) * 1024 + i - 2 } }' \
	    $(CHAIN_LIST) > $(CHECKS_DIR)/$(1)/positions.f
	cd $(CHECKS_DIR)/$(1) && status=0 && { $(SIMULATE_GATES) --top cid_matcher_capture_tb $(CAPTURE_BENCH) $(SCAN_MODELS) \
	    $(abspath $(2)) -f chains.f -f positions.f > run.log 2>&1 || status=$$?; }; \
	echo $$status > status; grep -E '^(PASS|FAIL|pattern)' run.log || tail -n 5 run.log
endef

check-capture: placed-netlist cell-models
	$(call capture_run,capture,$(CAPTURE_NETLIST))
	@test "$$(cat $(CHECKS_DIR)/capture/status)" = 0

# the copy ties the data input of the reset synchronizer's second stage low
check-capture-selftest: placed-netlist cell-models
	@mkdir -p $(CHECKS_DIR)/cases
	python3 tests/scan/tie_input.py $(CAPTURE_NETLIST) $(CHECKS_DIR)/cases/stuck_reset.v 'u_reset_sync\.u_sync\.stage2' D 0
	$(call capture_run,capture_broken,$(CHECKS_DIR)/cases/stuck_reset.v)
	@if [ "$$(cat $(CHECKS_DIR)/capture_broken/status)" != 0 ] \
	    && grep -q '^FAIL core reset: .* u_reset_sync_u_sync_stage2 captured 0' $(CHECKS_DIR)/capture_broken/run.log; then \
	    echo "PASS check-capture fails on a reset synchronizer stuck low"; \
	else \
	    echo "FAIL check-capture took a reset synchronizer stuck low"; exit 1; \
	fi
