# A1, the grade's metal revision, built from the grade's routed database in a folder of its own
A1 = $(GRADE)_a1
A1_DIR = build/$(A1)
A1_PATCH = eco/a1/rtl.patch
A1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(A1).json"))["files"]))')

.PHONY: a1-rtl a1-synth

# released RTL with A1's patch, in a copy
a1-rtl: $(A1_DIR)/rtl_patch.log

$(A1_DIR)/rtl.stamp: FORCE
	$(call stamp,,$(wildcard rtl/*.sv) $(A1_PATCH))

# A patch that needs fuzz to apply fails, so that a changed released RTL is seen.
$(A1_DIR)/rtl_patch.log: $(A1_DIR)/rtl.stamp
	rm -rf $(A1_DIR)/rtl
	cp -r rtl $(A1_DIR)/rtl
	patch -d $(A1_DIR) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(A1_PATCH) > $@.new
	cat $@.new
	mv $@.new $@

# the grade's own synthesis rule, on the patched copy
a1-synth: a1-rtl
	$(MAKE) --no-print-directory LEVEL=$(GRADE) RESULTS_DIR=$(A1_DIR) RTL_FILES="$(A1_RTL_FILES)" synth
	@peak=$$(grep -oE '^ *[A-Za-z0-9_]+ +\\u_control\.u_csr\.peak\[[0-4]\]' $(A1_DIR)/synth.v | sort -u | wc -l); \
	if [ $$peak -eq 5 ]; then echo "PASS a1-synth: 5 registers u_control.u_csr.peak in $(A1_DIR)/synth.v"; \
	else echo "FAIL a1-synth: $$peak of the 5 registers u_control.u_csr.peak in $(A1_DIR)/synth.v"; exit 1; fi
