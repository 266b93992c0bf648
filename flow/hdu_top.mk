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
# The output FIFOs, the return lanes, the response ready registers and the synchronizer
# of axil_aresetn go to the east band, where their pins are. With the FIFOs'
# entries there too, only the lanes cross into the band, not both the entries' outputs
# and the bypass. The request lanes, which merge the columns along the strip, and the
# credit counters, which close the allocation loop, stay with the placer and the
# allocator. The logic that these registers and the accelerator inputs drive joins
# them, a few levels deep, since synthesis gives it no module prefix.
export EAST_CELLS = g_port\[0\].u_output_fifo. g_port\[1\].u_output_fifo. g_port\[2\].u_output_fifo. \
  g_return\[0\].u_return_lane. g_return\[1\].u_return_lane. g_return\[2\].u_return_lane. acc_rsp_ready \
  u_reset_control.u_axil_reset_synchronizer.
export EAST_LOGIC_LEVELS = 4

# Pins
export PIN_LAYERS_VERTICAL = M5 M7
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_CORES = core_*
export PIN_EAST = acc_* axil_*
# The east edge is cut in thirds, the accelerator's ports from north to south
export PIN_ACCELERATOR = acc_*
export ACCELERATOR_PORTS = 3
export PIN_REGISTERS = axil_*
export PIN_WEST = scan_*
export PIN_CLOCK = clk
export PIN_RESET = rst_n
export PIN_CORNER_AVOIDANCE = 1.0
# The east and west pins keep release 1.1's positions, which every later release has had
export PIN_POSITIONS = flow/hdu_top_pins.tcl
$(or $(B),build/$(LEVEL))/hash/1_floorplan: $(PIN_POSITIONS)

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

# Hot-spot repair
# The power-virus IR maps put the worst drop over the east band, far from the bumps,
# and over the tiles, which draw most of the current through their M6 pins. After
# the tree is built, M7 and M8 straps are added between the mesh's own over those
# regions, and clock buffers that stand in clusters (the balance delays and the taps'
# first buffers) are padded apart before legalization. TOP_HOTSPOT_REPAIR=0 builds the
# layout without the repair from the same scripts.
# It has a switch of its own, since a setting on make's command line reaches the tile's make too.
TOP_HOTSPOT_REPAIR ?= 1
export TOP_HOTSPOT_TCL = $(if $(filter 1,$(TOP_HOTSPOT_REPAIR)),flow/hdu_top_hotspots.tcl)
# The tile's own repair, which the clock tree stage runs, is not the top's
export HOTSPOT_TCL =
export HOTSPOT_MACRO = hdu_tile
export HOTSPOT_CLOCK_RADIUS = 3
export HOTSPOT_CLOCK_NEIGHBOURS = 4
export HOTSPOT_CLOCK_PADDING = 8

# The repair counts in the clock tree stage's content hash
$(or $(B),build/$(LEVEL))/hash/6_cts: $(TOP_HOTSPOT_TCL)

# Scan
export SCAN_CHAINS = 8
export SCAN_FIRST_PORT = 32
# The reset registers' and the synchronizer's first stages sample the reset inputs, so no chain may end on them
export SCAN_NO_CHAIN_END = *reset_first* *first_stage*
export SCAN_EN_MAX_FANOUT = 24
export SCAN_EN_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_LANE_HEIGHT = 4
# Within windows of this width, in um, each lane's flops are chained clock by clock
export SCAN_CLOCK_WINDOW = 10

# Scan enable tree
# A trunk runs from the west pin along the strip centre, one buffer a section. Each
# section's trunk buffer drives the leaf buffers of its row segments and tiles, through
# branch buffers where they exceed the fanout. Each tile has a buffer of its own.
export SCAN_ENABLE_TCL = flow/scan_enable.tcl
export SCAN_EN_TRUNK_SPACING = 48
export SCAN_EN_SEGMENT_WIDTH = 20
export SCAN_EN_SEGMENT_ROWS = 16
export SCAN_EN_BRANCH_SPAN = 60
export SCAN_EN_BUFFERS = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R \
  BUFx16f_ASAP7_75t_R
# Slew target at SS on placement estimates, well under the kit's 320 ps, since routing and
# extraction add to the longer nets
export SCAN_EN_MAX_SLEW = 120

# Placement
export PLACE_DENSITY = 0.60
# Placement is for wire length alone. Timed on ideal clocks, the placer buffered the
# lanes and core ports twice over, doubled the top's cell area and overflowed the
# global route east of the strip. Repair after the scan stitch times the netlist.
export PLACE_TIMING_DRIVEN = 0
export REPAIR_TIMING_AT_PLACE = 1
export TIMING_FOCUS = u_tile*/alloc_request* u_tile*/alloc_grant* u_tile*/issue_* acc_req_* core_* axil_*
export FAST_ADDITIONAL_LIBS = $(TILE_RESULTS)/hdu_tile_ff.lib
export ADDITIONAL_GDS = $(TILE_RESULTS)/final.gds

# Clock tree
# The trunk runs from the corner pin up the west band and along the strip
# centre to an H-tree over the four tile columns. Each tile clock pin has a
# buffer of its own at the strip edge, and each octant's registers a tap from
# which the tree builder works. The east band's registers hang on taps of their own,
# fed from the eastern half of the H-tree. Clock wires are estimated on M5.
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_TCL = flow/hdu_top_trunk.tcl
export TRUNK_SPACING = 60
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TILE_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
export TAP_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_MAX_SKEW = 40

# Timing repair after the tree
export SETUP_MARGIN = 10
# Hold buffers are capped as a share of the cells, so that a skewed tree shows
# as a hold miss rather than as a crowded route
export HOLD_BUFFER_PERCENT = 15
export HOLD_MARGIN = 5
# Ends that meet the margin get no more, since the scan links take their shift margin at routing anyway
export HOLD_PAD_MET = 0

# Global route
# Signals use M2 to M7, and M8 and M9 carry only the supply mesh
export MIN_CLOCK_ROUTING_LAYER = M4
# Setup and hold are repaired on the global routes. Slew and load are not: that
# repair buffered some 29,000 nets over and into the tiles, and its 15,000 extra
# buffers stood in a wall across the strip where the router could not finish.
export GLOBAL_ROUTE_REPAIR = 1
export GLOBAL_ROUTE_REPAIR_DESIGN = 0
# The lower layers keep a quarter of their tracks for pin access. The upper ones, which
# carry the lanes across the strip and over the tiles, keep less, since about 5,000
# tracks cross the strip's east end at a derate of 0.25 and more nets than that need them.
export ROUTING_LAYER_ADJUSTMENT = M2-M3 0.25 M4-M7 0.15

# Shift mode
# The route stage also repairs hold against the shift constraints, which no other stage
# reads. The margin is derived in the specification, section Timing budgets.
export SHIFT_SDC_FILE = constraints/hdu_top_shift.sdc
export SHIFT_HOLD_TCL = flow/hdu_top_shift_hold.tcl
export SHIFT_HOLD_MARGIN = 12
export SHIFT_HOLD_ROUNDS = 2

# Register balance
# The tiles' clock pins, the octants' plain registers and the registers behind
# each clock gate are delayed until all meet the latest of them. The tiles'
# latency is read from their view. They are aimed at the same time as the top's
# registers: the tile pads hold at its own registered pins, core pins included,
# so an early tile clock would only cost setup on the core ports.
export CLOCK_BALANCE_TCL = flow/hdu_top_balance.tcl
export BALANCE_BUFFER = BUFx4_ASAP7_75t_SL
export BALANCE_STEP = 21
export BALANCE_TOLERANCE = 10
export TILE_CLOCK_LEAD = 0

# Detailed route
# The route is bounded in time so that a crowded strip shows as markers rather
# than as a run without end. It takes about 3 minutes alone on the machine, and one
# run under a load average of 50 ran past 20 minutes, hence an hour. Three rounds of
# repair on the extracted wires win back what the long lanes and broadcasts lose
# between global and detailed routes.
export ROUTE_TIME_LIMIT = 3600
export ROUTED_REPAIR_ROUNDS = 3
