# Broadcloth-AOA flow settings, by stage

# Design and platform
export DESIGN_NAME = aoa
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export PLACE_SITE = asap7sc7p5t
export VT_LIST = L R

# Cells kept out of synthesis and repair: DFFHQx4 and the other plain flops
# without a scan twin, latches, and the weakest sizes. The DC clock gates
# need about 31 ps more enable setup at SS than the plain ones, which the
# tree's sizing chose for 130 of the 176 gates, and a port that drives a gate
# enable then missed by 6 ps (route_4).
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* DFFL* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7*

# Floorplan
export CORE_UTILIZATION = 63
export CORE_ASPECT_RATIO = 0.5
# Die width and height in um, fixed at RTL freeze from the synthesis of the
# frozen RTL at 63% utilization (47,703 um2)
export FROZEN_DIE = 308.88 154.44
export CORE_MARGIN = 2.16
export WEST_REGION_WIDTH = 80
export COV_PAIR_PERIODS = 3
export SRAM_CHANNEL_MIN = 6
export SRAM_CHANNEL_MAX = 10
export SRAM_CHANNEL_DENSITY = 50
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAP_DISTANCE = 25
export SRAM_PIN_STRIP = 0.1

# Routing layers and the top level's share of M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export M7_RESERVED_SHARE = 3
export M7_BANDS_PER_SRAM_PAIR = 3

# Power grid
export PDN_M9_WIDTH = 0.6
export PDN_M9_PER_ZONE = 4
export PDN_PIN_EDGE_KEEPOUT = 3.0
export PDN_M8_WIDTH = 0.08
export PDN_M8_PITCH = 10.8

# Placement
export PLACE_DENSITY = 0.70
export SLVT_MAX_SHARE = 25

# Scan chains: the last chain takes the register clock's flops, and flops
# matching the head patterns (synchronizer inputs) start their chain
export SCAN_CHAINS = 16
export CORE_CLOCK_PORT = clk
export REGISTER_CLOCK_PORT = reg_clk
export SCAN_ENABLE_PORT = scan_en
export SCAN_BAND_HEIGHT = 2.16
export SCAN_HEAD_PATTERNS = *first_stage* *_rst_sync.stages*

# Clock tree: trunks on M4 and above, estimated as M5 wire; skew and slew in
# ps at the slow corner
export MIN_CLOCK_ROUTING_LAYER = M4
export CLOCK_WIRE_LAYER = M5
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 50
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Repair after the tree, in ps. The SDC already holds the specification's
# 8 ps of hold uncertainty. The hold margin covers what flat timing at the
# top level adds inside a block (4 to 6 ps), while the last repair runs on
# extracted parasitics that match the sign-off's.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 6
# Setup lost 13 to 43 ps between the repair on global routes and the
# extracted detailed routes (route_2, route_3), mostly in the routed clock
# tree, so the repairs before detailed routing aim 25 ps above zero.
export PREROUTE_SETUP_MARGIN = 25

# Fill: decap sizes, largest first, ahead of the fillers
export DECAP_SIZES = 10 6 4 2 1

# Reports of the final layout: one session for each corner
export REPORT_CORNERS = slow fast typical

# GDS: the SRAM views have no layout and stay empty cells
export GDS_ALLOW_EMPTY = fake(ram|regfile)_.*
