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

# The grade's routed DEF on the base masks is recorded by its MD5, that of the layout in the run
# record of the grade with spares. A1 is built only on a rebuild of the grade that gives that DEF.
A1_BASE_MD5 = eco/a1/grade_def.md5
A1_BASE_DEF ?= build/$(GRADE)/6_final.def

.PHONY: a1-base-check a1-base-check-selftest

define base_check
	@test -f $(1) || { echo "FAIL a1-base-check: $(1) missing"; exit 1; }
	@recorded=$$(awk 'NR == 1 { print $$1 }' $(A1_BASE_MD5)); \
	built=$$(md5sum < $(1) | cut -d ' ' -f 1); \
	if ! [[ $$recorded =~ ^[0-9a-f]{32}$$ ]]; then echo "FAIL a1-base-check: no MD5 recorded in $(A1_BASE_MD5)"; exit 1; \
	elif [ "$$built" = "$$recorded" ]; then echo "PASS a1-base-check: $(1) has the recorded MD5 $$recorded"; \
	else echo "FAIL a1-base-check: $(1) has MD5 $$built, the grade's recorded DEF $$recorded"; exit 1; fi
endef

a1-base-check:
	$(call base_check,$(A1_BASE_DEF))

# the copy moves one standard cell by one site
A1_BASE_CASE = $(A1_DIR)/checks/cases/moved_cell.def

a1-base-check-selftest:
	@mkdir -p $(dir $(A1_BASE_CASE))
	python3 scripts/move_cells.py $(A1_BASE_DEF) $(A1_BASE_CASE) --every 50000
	@status=0; $(MAKE) --no-print-directory a1-base-check A1_BASE_DEF=$(A1_BASE_CASE) > $(A1_BASE_CASE:.def=.log) 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL a1-base-check: .* has MD5' $(A1_BASE_CASE:.def=.log); then \
	    echo "PASS a1-base-check fails on the grade's DEF with one cell moved"; \
	else \
	    echo "FAIL a1-base-check gave exit $$status on the grade's DEF with one cell moved"; exit 1; \
	fi
	rm -f $(A1_BASE_CASE)
