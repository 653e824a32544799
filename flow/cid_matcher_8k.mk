# The 8k-entry derivative: the grade's constraints under its own SRAM's name, in an outline of its
# own, with the settings that B0 of the grade kept
export CONSTRAINTS_DIR = constraints/cid_matcher_8k
export SRAM_MACRO = fakeram7_256x256
CHECKS_DIR = build/$(LEVEL)/checks

# floorplan
# The outline holds the synthesized cells, the SRAMs and the spare groups, which are placed later,
# at the specification's 50% start.
export SPARE_AREA = 130

# the outline that these rules gave at the RTL freeze, which the sign-off's die area goal holds
export CORE_OUTLINE = 108.864 544.320

# 544 um of core less four SRAM rows and their gaps
PLANNED_BAND_HEIGHT = 203

# placement
export SCAN_ENABLE_TREE = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_CLUSTER = 40
PLACE_SCRIPTS = flow/scan_enable_tree.tcl

# spare cell groups for changes in metal alone, as in the grade
export SPARE_PITCH = 25
export SPARE_DENSE_REACH = 40
export SPARE_USED_REACH = 25
export SPARE_USED_FLOPS = 10
export SPARE_HCLK_GROUPS = 2
export SPARE_GROUP_WIDTH = 2.7

# clock tree
# SRAM clock gates as x4 LVT cells, clocked one tree level above their leaf buffer
export SRAM_GATE_CELL = ICGx4_ASAP7_75t_L
export SRAM_GATE_TAP_UP = 1
export SRAM_GATE_NETS_KEPT = 1
SRAM_GATES = 8

# clock tree and routing
# The learn data pins have a minimum input delay of 0 ps and meet lrn_valid and the class length
# paths in the window multiplexer, so their hold delay cells are kept off the window D nets.
export HOLD_KEEP_OFF_D = u_learn.window*

# repair after the tree and after global routing
export SLEW_MARGIN = 10
export RESTORE_PORT_BUFFERS = 1
ROUTE_SCRIPTS = flow/port_buffers.tcl
