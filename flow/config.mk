export DESIGN_NAME = cid_matcher
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export CLASSES ?= 4

# floorplan
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 5
export MACRO_GAP = 1.08
export MACRO_HALO = 1.0
export SRAM_STRIP = 4.0
export TAP_DISTANCE = 25

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export THREADS = 8

# scan
export SCAN_CHAINS = 24
export SCAN_MAX_LENGTH = 500
export SYNC_FIRST_STAGE = _sync\.stage1\M
