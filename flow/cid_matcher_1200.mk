# 1.2 GHz grade: the released slot, its own constraints and build folder
export CONSTRAINTS_DIR = constraints/cid_matcher_1200
export SLOT_DEF = build/$(DESIGN_NAME)/1_floorplan.def
CHECKS_DIR = build/$(LEVEL)/checks
