# B0 of the 1.2 GHz grade: the grade's slot, constraints and spare plan, with its own settings
include flow/cid_matcher_1200.mk
LEVEL_SETTINGS := flow/cid_matcher_1200.mk flow/cid_matcher_1200_b0.mk

# placement
# scan_en gets a tree of its own before the transition repair, one buffer for each cluster of
# scan flops, in place of the repair's chains.
export SCAN_ENABLE_TREE = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_CLUSTER = 40
PLACE_SCRIPTS = flow/scan_enable_tree.tcl

# clock tree
# The SRAM clock gates drive one SRAM pin each, which the tree builder leaves alone, so they are
# sized here. The launch registers' branch gets a third buffer for the gate's delay. The gate is LVT
# against the chain's SLVT buffers, so that it slows more from FF to SS and the advance stays well
# inside its 75 ps bound at SS.
export SRAM_GATE_CELL = ICGx4_ASAP7_75t_L
export SRAM_LAUNCH_BUFFERS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
SRAM_GATES = 8

# repair after the tree and after global routing
export SLEW_MARGIN = 10
export RECOVER_POWER = 100
export RECOVER_POWER_MARGIN = 10
