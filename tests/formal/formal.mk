FORMAL_DIR = build/formal
FORMAL_FILES = tests/formal/store_learn_miter.sv tests/formal/learn_miter.sv tests/formal/learn_return.sv \
               tests/formal/fakeram_256x128.sv tests/unit/ICGx1_ASAP7_75t_R.sv
STORE_LEARN_SOURCES = rtl/cidm_pkg.sv rtl/cidm_clock_gate.sv rtl/cidm_crc_frame.sv rtl/cidm_store.sv rtl/cidm_learn.sv
LEARN_SOURCES = rtl/cidm_pkg.sv rtl/cidm_crc_frame.sv rtl/cidm_learn.sv

.PHONY: prove-mutants prove-mutants-selftest

# released and patched copies of the RTL side by side, the patched modules renamed
define formal_copy
	rm -rf $(1) && mkdir -p $(1)/released $(1)/mutant $(1)/formal
	cp --parents $(RTL_FILES) $(1)/released/
	cp --parents $(RTL_FILES) $(1)/mutant/
	patch -d $(1)/mutant -p1 --fuzz=0 --no-backup-if-mismatch < $(2) > $(1)/patch.log 2>&1 \
	    || { cat $(1)/patch.log; echo "FAIL $(2) does not apply"; exit 1; }
	@! diff -rq $(1)/released/rtl $(1)/mutant/rtl > /dev/null || { echo "FAIL $(2) leaves the RTL unchanged"; exit 1; }
	sed -i -E 's/\b(cidm_[a-z_]+)\b/\1_mutant/g' $(1)/mutant/rtl/*.sv
	cp $(FORMAL_FILES) $(1)/formal/
endef

# flattened miter, with the unchanged registers of the mutated copy shared
define formal_miter
	cd $(1) && yosys -q -l prep.log -p "read_slang --top $(2) $(addprefix released/,$(3)) $(addprefix mutant/,$(3)) \
	    formal/ICGx1_ASAP7_75t_R.sv formal/$(2).sv; prep -top $(2); write_rtlil raw.il"
	python3 tests/formal/share_registers.py $(1)/raw.il $(1)/miter.il $(addprefix --own ,$(4)) | tee $(1)/share.log
endef

# The verdict and seconds of each task are left in the run folder for the summary.
define formal_run
	cp tests/formal/$(2) $(1)/
	@cd $(1) && start=$$(date +%s) && status=0 && { sby -f $(2) $(3) > $(3).log 2>&1 || status=$$?; }; \
	echo $$status > $(3).status; echo $$(( $$(date +%s) - start )) > $(3).seconds; \
	grep -E 'summary: (engine|successful|  failed)|DONE' $(3).log | sed 's/^SBY *[0-9:]* //'
endef

define formal_verdict
	@status=$$(cat $(1)/prove.status); seconds=$$(cat $(1)/prove.seconds); \
	if [ $$status -eq 0 ]; then echo "PASS $(2) ($$seconds s)"; \
	else echo "FAIL $(2) not proved, sby exit $$status ($$seconds s), see $(1)/prove.log"; exit 1; fi
endef

$(FORMAL_DIR)/29/prove.status: FORCE
	$(call formal_copy,$(FORMAL_DIR)/29,tests/cases/mutant_29.patch)
	$(call formal_miter,$(FORMAL_DIR)/29,store_learn_miter,$(STORE_LEARN_SOURCES),mutant_store.free_index mutant_learn.store_free_index)
	$(call formal_run,$(FORMAL_DIR)/29,store_learn.sby,prove)

$(FORMAL_DIR)/98/prove.status: FORCE
	$(call formal_copy,$(FORMAL_DIR)/98,tests/cases/mutant_98.patch)
	$(call formal_miter,$(FORMAL_DIR)/98,learn_miter,$(LEARN_SOURCES),mutant_learn.match)
	$(call formal_run,$(FORMAL_DIR)/98,learn.sby,prove)

# The learn miter assumes that a bank read returns five cycles after its
# request, and this proof on the router and the banks discharges it.
$(FORMAL_DIR)/return/prove.status: FORCE
	rm -rf $(FORMAL_DIR)/return && mkdir -p $(FORMAL_DIR)/return/released $(FORMAL_DIR)/return/formal
	cp --parents $(RTL_FILES) $(FORMAL_DIR)/return/released/
	cp $(FORMAL_FILES) $(FORMAL_DIR)/return/formal/
	$(call formal_run,$(FORMAL_DIR)/return,learn_return.sby,prove)

prove-mutants: $(FORMAL_DIR)/return/prove.status $(FORMAL_DIR)/29/prove.status $(FORMAL_DIR)/98/prove.status
	$(call formal_verdict,$(FORMAL_DIR)/return,learn reads return five cycles after their request)
	$(call formal_verdict,$(FORMAL_DIR)/29,mutant 29 equal to the released RTL at the outputs of the store and learn engine)
	$(call formal_verdict,$(FORMAL_DIR)/98,mutant 98 equal to the released RTL at the outputs of the learn engine)

# Each miter must refute a change that reaches its outputs: the proof must
# not pass and the bounded run must end in a trace.
define formal_refuted
	@prove=$$(cat $(1)/prove.status); trace=$$(cat $(1)/trace.status); \
	if [ $$prove -ne 0 ] && [ $$trace -eq 2 ]; then \
	    echo "PASS $(2) refuted, proof exit $$prove, trace found in $$(cat $(1)/trace.seconds) s"; \
	else echo "FAIL $(2) not refuted, proof exit $$prove, trace exit $$trace"; exit 1; fi
endef

prove-mutants-selftest:
	$(call formal_copy,$(FORMAL_DIR)/selftest_store,tests/cases/store_free_index_odd.patch)
	$(call formal_miter,$(FORMAL_DIR)/selftest_store,store_learn_miter,$(STORE_LEARN_SOURCES),mutant_store.free_index mutant_learn.store_free_index)
	$(call formal_run,$(FORMAL_DIR)/selftest_store,store_learn.sby,prove)
	$(call formal_run,$(FORMAL_DIR)/selftest_store,store_learn.sby,trace)
	$(call formal_copy,$(FORMAL_DIR)/selftest_learn,tests/cases/learn_match_early.patch)
	$(call formal_miter,$(FORMAL_DIR)/selftest_learn,learn_miter,$(LEARN_SOURCES),mutant_learn.match)
	$(call formal_run,$(FORMAL_DIR)/selftest_learn,learn.sby,prove)
	$(call formal_run,$(FORMAL_DIR)/selftest_learn,learn.sby,trace)
	$(call formal_copy,$(FORMAL_DIR)/selftest_return,tests/cases/bank_read_early.patch)
	rm -rf $(FORMAL_DIR)/selftest_return/released/rtl && mv $(FORMAL_DIR)/selftest_return/mutant/rtl $(FORMAL_DIR)/selftest_return/released/
	sed -i -E 's/\b(cidm_[a-z_]+)_mutant\b/\1/g' $(FORMAL_DIR)/selftest_return/released/rtl/*.sv
	$(call formal_run,$(FORMAL_DIR)/selftest_return,learn_return.sby,prove)
	$(call formal_run,$(FORMAL_DIR)/selftest_return,learn_return.sby,trace)
	$(call formal_refuted,$(FORMAL_DIR)/selftest_store,store_free_index_odd.patch in the store and learn miter)
	$(call formal_refuted,$(FORMAL_DIR)/selftest_learn,learn_match_early.patch in the learn miter)
	$(call formal_refuted,$(FORMAL_DIR)/selftest_return,bank_read_early.patch in the read return proof)
