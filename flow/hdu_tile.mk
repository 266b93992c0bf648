# hdu_tile settings

# Design
export DESIGN_NAME = hdu_tile
export SYNTH_NETLIST = build/hdu_tile/synth.v
export SDC_FILE = constraints/hdu_tile_func.sdc

# Floorplan
export FLOORPLAN_TCL = flow/hdu_tile_floorplan.tcl
# The core is square and sized for 60% of the cell area, with every flop
# counted as its scan twin, in whole rows and sites. The margin leaves room
# for the pins outside the rows.
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 0.54
export TAPCELL_DISTANCE = 25

# Pins
# The master is drawn for the south row. Core ports face the cores on the
# south edge, the strip-facing ports and the clock sit on the north edge.
export PIN_LAYERS_VERTICAL = M3 M5
export PIN_LAYERS_HORIZONTAL = M4
export PIN_SOUTH = core_*
export PIN_NORTH = alloc_* issue_* return_* config_* table_* event_* held_slots rst_n
export PIN_WEST = scan_*
export PIN_CLOCK = clk
export PIN_CORNER_AVOIDANCE = 1.0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MAX_SUPPLY_LAYER = M6

# Power grid
export PDN_TCL = flow/hdu_tile_pdn.tcl
export PDN_CHECK_OPTIONS =

# Scan
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 0
export SCAN_NO_CHAIN_END =
export SCAN_EN_MAX_FANOUT = 24
export SCAN_EN_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_LANE_HEIGHT = 4
# Within windows of this width, in um, each lane's flops are chained clock by clock
export SCAN_CLOCK_WINDOW = 10
# The tile's scan_en tree is built by the placer's repair, and its shift mode needs no routed step;
# these settings are cleared because the top's flow calls this one with its own in the environment
export SCAN_ENABLE_TCL =
export SHIFT_HOLD_TCL =
export SHIFT_SDC_FILE =

# Placement
export PLACE_DENSITY = 0.66
export PLACE_TIMING_DRIVEN = 1
export REPAIR_TIMING_AT_PLACE = 1
export TIMING_FOCUS = alloc_request* alloc_grant* core_* issue_*

# Clock tree
# Clock wires are estimated on M5, where the tree's upper levels run. The tree
# is held well under the tile's skew budget of 80 ps to leave room for routing.
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_TCL =
export CLOCK_BALANCE_TCL =
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_MAX_SKEW = 40

# Setup repair keeps the synthesized logic. The tile meets setup with room, and rebuilt cones
# only add cells and time to the equivalence check.
export SKIP_PIN_SWAP = 1

# Timing repair after the tree
# The hold margin covers the few ps by which hold inside the tile reads
# worse in flat timing than alone.
export SETUP_MARGIN = 10
# Hold buffers are capped as a share of the cells, so that a skewed tree shows
# as a hold miss rather than as a crowded route
export HOLD_BUFFER_PERCENT = 10
export HOLD_MARGIN = 10

# Hot-spot repair
# HOTSPOT_REPAIR=0 builds the grid and clock tree without it. Mesh cells whose estimated drop at
# the power-virus load reaches HOTSPOT_DROP_PCT of the supply, half of the tile's share, get
# their clock buffers moved up to HOTSPOT_CLOCK_MOVE um toward their loads and padded, and a
# strap pair on M5 and M6 across their middle. Port buffer chains toggle at the port rate.
HOTSPOT_REPAIR ?= 1
export HOTSPOT_TCL = $(if $(filter 1,$(HOTSPOT_REPAIR)),flow/hotspots.tcl)
export HOTSPOT_SUPPLY = 0.7
export HOTSPOT_SOURCE_PITCH = 1.0
export HOTSPOT_ACTIVITY = 0.1
export HOTSPOT_PORT_ACTIVITY = 0.5
export HOTSPOT_QUIET_PORTS = scan_* rst_n
export HOTSPOT_DROP_PCT = 0.2
export HOTSPOT_CLOCK_PADDING = 8
export HOTSPOT_CLOCK_MOVE = 3.0
export HOTSPOT_MIN_INTERVAL = 2.0

# Global route
export MIN_CLOCK_ROUTING_LAYER = M4
export GLOBAL_ROUTE_REPAIR = 1
export GLOBAL_ROUTE_REPAIR_DESIGN = 1
export ROUTING_LAYER_ADJUSTMENT = M2-M5 0.25

# Detailed route
export ROUTE_TIME_LIMIT = 0
export ROUTED_REPAIR_ROUNDS = 3
