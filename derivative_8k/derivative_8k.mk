# The 8k-entry derivative, laid out from synthesis in an outline of its own
DERIVATIVE = $(DESIGN_NAME)_8k
DERIVATIVE_DIR = build/$(DERIVATIVE)
DERIVATIVE_RTL_PATCHES = eco/a1/rtl.patch grade_b0/rtl.patch derivative_8k/rtl.patch
DERIVATIVE_TB_PATCHES = eco/a1/tb.patch derivative_8k/tb.patch
DERIVATIVE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DERIVATIVE).json"))["files"]))')

.PHONY: derivative-rtl derivative-tb

# released RTL and locked bench with their patches, in copies; a patch that needs fuzz fails
define derivative_copy
$(DERIVATIVE_DIR)/$(1).stamp: FORCE
	$$(call stamp,,$$(wildcard $(1)/*.sv) $(2))

$(DERIVATIVE_DIR)/$(1)_patch.log: $(DERIVATIVE_DIR)/$(1).stamp
	rm -rf $(DERIVATIVE_DIR)/$(1)
	cp -r $(1) $(DERIVATIVE_DIR)/$(1)
	for patch in $(2); do \
	    patch -d $(DERIVATIVE_DIR) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$$$patch; \
	done > $$@.new
	cat $$@.new
	mv $$@.new $$@
endef

$(eval $(call derivative_copy,rtl,$(DERIVATIVE_RTL_PATCHES)))
$(eval $(call derivative_copy,tb,$(DERIVATIVE_TB_PATCHES)))

derivative-rtl: $(DERIVATIVE_DIR)/rtl_patch.log
derivative-tb: $(DERIVATIVE_DIR)/tb_patch.log

# any stage or check of the flow on the level
derivative-%: derivative-rtl FORCE
	$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) RTL_FILES="$(DERIVATIVE_RTL_FILES)" $*
