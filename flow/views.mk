B0_DIR ?= build/$(DESIGN_NAME)_b0
B0_CONSTRAINTS ?= constraints eco
VIEW_CORNERS = SS TT FF

# views of one stepping, from its results folder and its constraint folders, the mode files in the last
# The inputs' sums decide whether the views are written again. The stamp then lists the sums of the views,
# once the timing models are seen to keep their own corners' delays.
define views_rules
$(1)/views_inputs.stamp: $(1)/6_final.gds FORCE
	$$(call stamp,,$(1)/6_final.odb $(1)/6_final.v $(1)/6_final.spef $(1)/6_final.gds flow/views.tcl $$(wildcard $(addsuffix /*.sdc,$(2))))

$(1)/views.stamp: $(1)/views_inputs.stamp $(1)/6_final.gds
	rm -rf $(1)/views $(1)/views_sdc
	for corner in $(VIEW_CORNERS); do \
	    VIEW_RESULTS=$(1) VIEW_CONSTRAINTS="$(2)" VIEW_CORNER=$$$$corner $$(LAYOUT) flow/views.tcl 2>&1 | tee $(1)/views_$$$$corner.log; \
	done
	python3 scripts/check_view_corners.py $(1)/views
	cd $(1)/views && md5sum * > ../views.stamp.new
	mv $(1)/views.stamp.new $$@
endef

$(eval $(call views_rules,$(RESULTS_DIR),$(CONSTRAINTS_DIR)))

# B0 comes with its ECO, and a stand-in folder can be named on the command line.
ifeq ($(LEVEL),$(DESIGN_NAME))
ifneq ($(wildcard eco/eco.mk $(B0_DIR)/6_final.gds),)
$(eval $(call views_rules,$(B0_DIR),$(B0_CONSTRAINTS)))
views: $(B0_DIR)/views.stamp
endif
endif
