# hdu_top settings

# Design
export DESIGN_NAME = hdu_top
export SYNTH_NETLIST = build/hdu_top/synth.v
export SDC_FILE = constraints/hdu_top_func.sdc
export TILE_RESULTS ?= build/hdu_tile
export ADDITIONAL_LEFS = $(TILE_RESULTS)/hdu_tile.lef
export ADDITIONAL_LIBS = $(TILE_RESULTS)/hdu_tile_ss.lib

# Floorplan
# Two rows of four tiles around a strip for the top's logic. The strip
# carries about 1,300 horizontal lane wires on M4 and M6 at 60% of their
# tracks. The east band fans the lanes out to the accelerator and AXI4-Lite
# pins, and the edge bands hold the core port buffers.
export FLOORPLAN_TCL = flow/hdu_top_floorplan.tcl
export CORE_MARGIN = 0.54
export TILE_CHANNEL = 6
export STRIP_WIRES = 1300
export STRIP_LAYERS = M4 M6
export STRIP_TRACK_USE = 0.6
export EAST_BAND = 22
export WEST_BAND = 4
export EDGE_BAND = 4
export MACRO_HALO = 0.54
export TAPCELL_DISTANCE = 25
# The allocator loop runs from the tiles' request registers to their grant
# registers, so the allocator is guided to the strip centre. Each column
# register is guided to the strip edge beside its own tile.
export ALLOCATOR_CELLS = u_allocator.
export ALLOCATOR_REGION = 40 24
export COLUMN_CELLS = g_column\[%d\].u_column.
export COLUMN_REGION_DEPTH = 10

# Pins
export PIN_LAYERS_VERTICAL = M5 M7
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_CORES = core_*
export PIN_EAST = acc_* axil_*
export PIN_WEST = scan_*
export PIN_CLOCK = clk
export PIN_RESET = rst_n
export PIN_CORNER_AVOIDANCE = 1.0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MAX_SUPPLY_LAYER = M9

# Power grid
# Bumps on a 50 um pitch in a VDD and VSS checkerboard are the only feeds.
# M9 straps come in pairs every 10 um, so each 16 um pad covers two straps
# of its own net.
export PDN_TCL = flow/hdu_top_pdn.tcl
export SET_RC_TCL = flow/hdu_top_rc.tcl
# The bumps feed the grid, so it has no supply ports to check from
export PDN_CHECK_OPTIONS = -dont_require_terminals
export BUMP_PITCH = 50
export BUMP_PAD = 16
export BUMP_STRAP_PITCH = 10
export BUMP_STRAP_WIDTH = 1.6

# Scan
export SCAN_CHAINS = 8
export SCAN_FIRST_PORT = 32
# The reset registers' first stages sample the reset inputs, so no chain may end on them
export SCAN_NO_CHAIN_END = *reset_first*
export SCAN_EN_MAX_FANOUT = 24
export SCAN_LANE_HEIGHT = 4

# Placement
export PLACE_DENSITY = 0.60
export REPAIR_TIMING_AT_PLACE = 1
export TIMING_FOCUS = u_tile*/alloc_request* u_tile*/alloc_grant* u_tile*/issue_* acc_req_* core_* axil_*
