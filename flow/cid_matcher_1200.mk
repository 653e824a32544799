# 1.2 GHz grade: the released slot, its own constraints and build folder
export CONSTRAINTS_DIR = constraints/cid_matcher_1200
export SLOT_DEF = build/cid_matcher/1_floorplan.def
CHECKS_DIR = build/$(LEVEL)/checks

# clock tree and routing
# The learn data pins have a minimum input delay of 0 ps and meet lrn_valid and the class length
# paths in the window multiplexer, so their hold delay cells are kept off the window D nets.
export HOLD_KEEP_OFF_D = u_learn.window*

# spare cell groups for changes in metal alone
export SPARE_PITCH = 25
export SPARE_DENSE_REACH = 40
export SPARE_USED_REACH = 25
export SPARE_USED_FLOPS = 10
export SPARE_HCLK_GROUPS = 2
export SPARE_GROUP_WIDTH = 2.7
