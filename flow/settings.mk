# Floorplan
CORE_UTILIZATION = 0.65
CORE_WIDTH_TO_HEIGHT = 1.6
CORE_WIDTH = 2334.72
CORE_HEIGHT = 1459.08
CORE_MARGIN_X = 14.40
CORE_MARGIN_Y = 15.12
MACRO_CHANNEL = 40
MACRO_HALO = 10
CHANNEL_MOUTH = 40
PIN_PLAN = flow/tsf_slice_2p0.pins
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# Power grid
PDN_STRAP_PITCH = 75.6
PDN_STRAP_OFFSET = 14.46

# Scan
SCAN_PLAIN_INSTANCES = u_clock_mux/*
SCAN_CHAINS = 16

# Placement
PLACE_DENSITY = 0.60
SPARE_GROUPS = 100
SPARE_FLOP_EVERY = 2
SPARE_BIN_COLUMNS = 10
SPARE_BIN_ROWS = 6

# Clock tree
CTS_MUX_INSET = 10
CTS_TRUNK_CELL = sg13g2_buf_16
CTS_TRUNK_SPACING = 350
CTS_TRUNK_LAYER = Metal5
CTS_LEAF_SIZE = 8
CTS_GATE_LEAF_SIZE = 3
CTS_GATE_LEAF_SPAN = 60
CTS_MAX_SKEW = 0.2
CTS_INSERTION_AIM = 2.62
CTS_MEMORY_LEAD = 0.25
CTS_MEMORY_SPREAD = 0.5
CTS_MEMORY_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
CTS_BALANCE_CELL = sg13g2_dlygate4sd3_1
CTS_BALANCE_STEP = 0.3

# Repair after the clock tree and on the global routes
CLOCK_TREE_REPAIR = 1
GLOBAL_ROUTE_REPAIR = 1
SETUP_MARGIN = 0.05
HOLD_MARGIN = 0.05
MEMORY_HOLD_MARGIN = 0.1

# Routing
GRT_ADJUSTMENT_METAL2 = 0.4
GRT_ADJUSTMENT_METAL3 = 0.35
GRT_ADJUSTMENT_UPPER = 0.05
ANTENNA_MARGIN = 10

# Hand-off views: each output's clock-to-output delay and slew are timed on the routed layout at
# every clock slew (ns, at the clock ports) and output load (pF, outside the block) of this grid,
# and the Liberty views hold those figures. The loads run closely round the constraints' 0.020 pF.
# The clock slews are close from 0.1 to 0.6 ns, where the clock ports' first cells bend the delay
# most: with 0.2 and 0.4 alone the views read clock-to-output up to 9.7 ps early between them.
VIEW_TABLE_SLEWS = 0 0.05 0.1 0.15 0.2 0.3 0.4 0.6 0.8
VIEW_TABLE_LOADS = 0 0.005 0.01 0.015 0.02 0.025 0.03 0.04 0.05 0.07 0.1
