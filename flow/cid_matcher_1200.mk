# 1.2 GHz grade: the released slot, its own constraints and build folder
export CONSTRAINTS_DIR = constraints/cid_matcher_1200
export SLOT_DEF = build/cid_matcher/1_floorplan.def
CHECKS_DIR = build/$(LEVEL)/checks

# clock tree and routing
# The learn data pins have a minimum input delay of 0 ps and meet lrn_valid and the class length
# paths in the window multiplexer, so their hold delay cells are kept off the window D nets.
export HOLD_KEEP_OFF_D = u_learn.window*
