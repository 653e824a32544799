# A1's layout: the change mapped on the grade's spare cells and routed with every other wire held,
# each stage on the one before, all in the grade's settings
A1_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
          --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
A1_REACH ?= 30
A1_BUFFER_REACH ?= 60
export A1_DIR A1_BASE_DEF

.PHONY: a1 a1-gds a1-layout a1-layout-gds

a1: FORCE
	$(MAKE) --no-print-directory LEVEL=$(GRADE) a1-layout

a1-gds: FORCE
	$(MAKE) --no-print-directory LEVEL=$(GRADE) a1-layout-gds

a1-layout: $(A1_DIR)/6_final.def $(A1_DIR)/reports/6_final_summary.rpt
a1-layout-gds: a1-layout $(A1_DIR)/6_final.gds

# the change's logic on the spare cells' types, one part at a time
A1_PARTS = peak read fabric

$(A1_DIR)/change.stamp: FORCE
	$(call stamp,,eco/a1/change.sv $(wildcard eco/a1/change_*.sdc) tools/change_synth.tcl)

$(A1_DIR)/change_%.v: $(A1_DIR)/change.stamp
	$(SYNTHESIZE_CHANGE) $@ eco/a1/change.sv cidm_a1_$* eco/a1/change_$*.sdc 2>&1 | tee $(A1_DIR)/change_$*.log

# The base is checked first, so that A1 is built only on the layout of the base masks.
$(A1_DIR)/8_1_plan.stamp: $(foreach part,$(A1_PARTS),$(A1_DIR)/change_$(part).v) FORCE
	$(MAKE) --no-print-directory a1-base-check
	$(call stamp,$(A1_REACH) $(A1_BUFFER_REACH),$(A1_BASE_DEF) $(foreach part,$(A1_PARTS),$(A1_DIR)/change_$(part).v) \
	    eco/a1/bindings.txt eco/a1/buffered_nets.txt eco/a1/plan.py)

$(A1_DIR)/8_1_plan.tcl: $(A1_DIR)/8_1_plan.stamp
	python3 eco/a1/plan.py $(A1_BASE_DEF) eco/a1/bindings.txt $(A1_LEFS) \
	    $(foreach part,$(A1_PARTS),--change $(part)=$(A1_DIR)/change_$(part).v) \
	    --reach $(A1_REACH) --buffer-reach $(A1_BUFFER_REACH) --force eco/a1/buffered_nets.txt --tcl $@ --report $(A1_DIR)/8_1_plan.rpt \
	    | tee $(A1_DIR)/8_1_plan.log

$(A1_DIR)/8_1_connect.def: $(A1_DIR)/8_1_plan.tcl eco/a1/connect.tcl eco/a1/load_def.tcl
	$(LAYOUT) eco/a1/connect.tcl 2>&1 | tee $(A1_DIR)/8_1_connect.log

$(A1_DIR)/8_2_route.def: $(A1_DIR)/8_1_connect.def eco/a1/route.tcl
	@mkdir -p $(A1_DIR)/reports
	$(LAYOUT) eco/a1/route.tcl 2>&1 | tee $(A1_DIR)/8_2_route.log

$(A1_DIR)/6_final.def: $(A1_DIR)/8_2_route.def eco/a1/splice.py
	python3 eco/a1/splice.py $(A1_DIR)/8_1_connect.def $< $(A1_DIR)/8_2_rerouted_nets.txt $@ \
	    | tee $(A1_DIR)/8_3_splice.log

$(A1_DIR)/reports/6_final_summary.rpt: $(A1_DIR)/6_final.def eco/a1/final.tcl flow/final_reports.tcl tools/extract.tcl tools/check_wiring.tcl flow/corners.tcl $(CONSTRAINTS)
	$(LAYOUT) eco/a1/final.tcl 2>&1 | tee $(A1_DIR)/6_final.log

$(A1_DIR)/6_final.gds: $(A1_DIR)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ 2>&1 | tee $(A1_DIR)/6_gds.log
