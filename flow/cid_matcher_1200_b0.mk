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
# sized here, as x4 LVT cells. Each gate is clocked from the tree one level above its leaf buffer,
# which takes about the gate's own delay out of the SRAM branch, so that the launch registers keep
# the grade's two buffers and stay within the port registers' skew bound.
export SRAM_GATE_CELL = ICGx4_ASAP7_75t_L
export SRAM_GATE_TAP_UP = 1
# Three gates may join one branch some 60 um from its buffer, which left their clock pins at 94 ps
# at SS, so gates that share a branch get a buffer of their own beside its buffer.
export SRAM_GATE_TAP_DRIVER = BUFx12f_ASAP7_75t_L
SRAM_GATES = 8

# repair after the tree and after global routing
export SLEW_MARGIN = 10
# The setup repair at placement took out the buffers of five AHB address ports, which meet one gate
# in this netlist. Every port must meet a buffer, so those that lost theirs get one again after
# the last setup repair.
export RESTORE_PORT_BUFFERS = 1
ROUTE_SCRIPTS = flow/port_buffers.tcl
