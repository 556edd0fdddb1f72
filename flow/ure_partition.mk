# synthesis
export DESIGN = ure_partition
export SYNTH_SDC = constraints/ure_partition.func.sdc
export MACRO_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist
export BLACKBOXES =

# floorplan: the outline comes from make die-split, which sizes it for the
# partition's utilization and sets its height for the die's aspect
include flow/die_split.mk
export DIE_WIDTH = $(PARTITION_WIDTH)
export DIE_HEIGHT = $(PARTITION_HEIGHT)
export CORE_MARGIN_X = 4.8
export CORE_MARGIN_Y = 3.78
export MACRO_HALO_PIN = 10.0
export MACRO_HALO_OTHER = 5.0
export UTILIZATION_TARGET = 62

# context SRAMs sit as a 2 x 2 block near the east edge, with nearly all the
# rows beside it on the west for the ingress FIFOs; at 1660 um, shares of 0.3
# to 0.8 left 15 to 1,356 tracks of global-route overflow and 0.9 to 1.0 at
# most 3
export SRAM_BLOCK_WEST_SHARE = 0.95

# pins
export PINS_WEST = framer_*
export PINS_EAST = *
export PIN_CLOCK = clk_line
export PIN_CLOCK_SIDE = east
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2

# routing layers and power
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PDN_SCRIPT = flow/pdn_partition.tcl
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.4 Metal3 0.2 Metal4-Metal5 0.1

# placement, with four scan chains stitched after global placement
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_CHAINS = clk_line:0 clk_line:1 clk_line:2 clk_line:3
export SCAN_SYNC_FIRST = first_stage
SCAN_CLOCKS = clk_line
export PLACE_DENSITY = 0.70
# Sign-off's slow corner takes 1.12 times the extracted capacitance. With no
# margin, the handshake's select and header stages left a path into a context
# SRAM's address at +0.15 ns in the flow and -0.235 ns at sign-off, through
# weak gates on long wires, so the repairs keep 0.2 ns in hand as the top's do.
export SETUP_SLACK_MARGIN = 0.2

# clock tree: SRAM clock pins lead the mean flop arrival by 0.25 to 0.45 ns
# (on the 1809.60 x 631.26 um outline 0.38 asked gave leads of 0.445 to
# 0.449 ns on the final layout, 0.34 gave 0.35 ns with a tree 0.37 ns
# longer, and 0.32 gives 0.29 to 0.30 ns)
export SRAM_CLOCK_LEAD = 0.32
export CTS_MAX_SKEW = 0.15
export HOLD_SLACK_MARGIN = 0.1
export SCAN_HOLD_SLACK_MARGIN = 0.05

# routing: detailed routing waits for global routes without overflow and a
# setup miss under 0.1 ns; the ECO stage takes the last violations
export BLOCK_ANTENNAS =
export ANTENNA_RATIO_MARGIN = 10
export ROUTE_SETUP_MISS = 0.1
export ECO_ROUNDS = 3

# The routed repair's own extraction read the worst path, into a context
# SRAM's address, at +0.31 ns where the final extraction gives -0.05 ns, so
# the repair on routed wires keeps 0.45 ns in hand: that gap and 0.1 ns.
export ROUTED_SETUP_MARGIN = 0.45

# picture of the final layout, in um a pixel
PICTURE_RESOLUTION = 3.0
