export DESIGN_NAME = cid_matcher
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export CLASSES ?= 5
export SRAM_MACRO = fakeram_256x128

# floorplan
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 5
export MACRO_GAP = 1.08
export MACRO_HALO = 1.0
export SRAM_STRIP = 4.0
export TAP_DISTANCE = 25
export PIN_MACRO_CLEARANCE = 1.0
export PIN_STRAP_CLEARANCE = 0.15

# power grid
export GRID_M5_WIDTH = 0.12
export GRID_M5_SPACING = 0.072
export GRID_M5_PITCH = 5.4
export GRID_M5_OFFSET = 1.08

# signal layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export THREADS = 8

# scan
export SCAN_CHAINS = 24
export SCAN_MAX_LENGTH = 500
export SYNC_FIRST_STAGE = _sync\.stage1\M

# clock tree
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
# A bound of 30 left the SRAM clock pins 18 ps apart, more than the launch advance can absorb at both corners.
export CTS_MAX_SKEW = 20
export SRAM_LAUNCH_BUFFERS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL

# repair after the tree and after global routing
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export SETUP_MARGIN = 0
export HOLD_MARGIN = 10

# routing and fill
export ROUTING_ADJUSTMENT = 0.3
export ROUTE_TIME_LIMIT = 3600
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
