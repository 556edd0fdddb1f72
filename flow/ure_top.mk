# synthesis
export DESIGN = ure_top
export SYNTH_SDC = constraints/ure_top.func.sdc
export MACRO_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist ure_partition
export BLACKBOXES = ure_partition

# floorplan: the partitions in a column on the die's west edge, a strip of
# rows west of them for the framer ports' buffers, and the top region east
# of them. make die-split sizes the top's region for 62% and the partitions
# for their own utilization, and picks the partitions' height that gives
# the die its aspect. The top's logic does not fit the specification's
# 7 mm2, so the die is larger (specification, Floorplan).
include flow/die_split.mk
export DIE_WIDTH = $(TOP_DIE_WIDTH)
export DIE_HEIGHT = $(TOP_DIE_HEIGHT)
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 3.78
export MACRO_HALO_PIN = 10.0
export MACRO_HALO_OTHER = 5.0
export UTILIZATION_TARGET = 62
export PARTITION_CHANNEL = 25.0
export PORT_STRIP = 7.68

# pins
export PINS_WEST = framer_*
export PINS_EAST = pbm_*
export PINS_NORTH = ahb_* irq clk_fabric rst_fabric_n rst_line_n
export PINS_SOUTH = scan_* test_mode
# clk_line enters on the east edge at mid-height, between the output FIFO
# pairs. From the middle of the north edge of a 2608 um tall die the tree
# reached the southern SRAMs only 0.21 ns ahead of the flops, against 0.42
# asked, and from the east the leads came to 0.35 to 0.45 ns.
export PIN_CLOCK = clk_line
export PIN_CLOCK_SIDE = east
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal4

# routing layers and power
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PDN_SCRIPT = flow/pdn_top.tcl
# Global routes reach about 30% of each layer's tracks, and with 0.4, 0.2
# and 0.1 held back the last repairs left 6 edges over by a track each, all
# with free tracks. The edges left over at 0.3 on Metal2 lay under the first
# TopMetal1 strap east of the partitions, whose via stacks leave 9 vertical
# tracks to a gcell edge. At 0.2 the global routes end without overflow and
# the detailed routes are clean.
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.2 Metal3 0.1 Metal4-TopMetal1 0.0

# placement, with the top's eight scan chains stitched after global
# placement: seven on the line clock and one on the fabric clock; chains 0
# to 15 pass through the partitions' own ports
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_CHAINS = clk_line:16 clk_line:17 clk_line:18 clk_line:19 clk_line:20 clk_line:21 clk_line:22 clk_fabric:23
export SCAN_SYNC_FIRST = first_stage _reset[.]stages[^0-9]*0[^0-9]
SCAN_CLOCKS = clk_line clk_fabric
SCAN_NETLISTS = build/ure_partition/final/final.v
SCAN_CHAIN_FILES = $(foreach offset,0 4 8 12,build/ure_partition/place/scan_chains.txt:$(offset))
export PLACE_DENSITY = 0.70
# With the mends of release 1.5 the cells take about 75% of the rows, and the
# global routes overflowed by 6 tracks around engine 1's entry lines and ended
# 0.39 ns short; routability-driven placement spreads the cells there, and the
# same RTL then routed globally without overflow at -0.15 ns
export GPL_ROUTABILITY_DRIVEN = 1
# The channels between SRAM pairs filled to 85% and overflowed at their
# mouths by 397 tracks, and at half density by 6 to 53 inside them and at
# the column's west edge, where the read data leaves. Filled to 30%, with a
# band of 50 um west of the column filled alike, 4 tracks are left.
export SRAM_COLUMN_MOUTH = 50
export SRAM_COLUMN_DENSITY = 30
# Sign-off's slow corner takes 1.12 times the extracted capacitance, which
# cost the first full top 0.19 ns of setup and broke the slew limit on two
# SRAM data pins, so the repairs keep that much in hand.
export SETUP_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree: SRAM clock pins lead the mean flop arrival by 0.25 to 0.45 ns
# (with the clock on the east edge, 0.42 asked gave leads of 0.345 to 0.446
# ns on the final layout, and 0.37 gives 0.30 to 0.42 ns);
# the partitions' clock pins are balanced by the latency of their views
export SRAM_CLOCK_LEAD = 0.37
# From the tree's estimate to the extracted final layout the top's registers
# moved 0.40 ns later and the partitions' clock pins 0.17 ns, which left the
# partitions' registers 0.2 ns early and the flat skew at 0.79 ns (run
# m2_02_eb60b7b), so their pins are asked 0.2 ns later.
export BLOCK_CLOCK_PINS = u_partition_*/clk_line
export BLOCK_CLOCK_DELAY = 0.2
export CTS_MAX_SKEW = 0.15
export HOLD_SLACK_MARGIN = 0.1
export SCAN_HOLD_SLACK_MARGIN = 0.05
# The outputs are repaired to this much more hold, so that flat timing, whose
# mean line arrival the partitions' registers move up to 0.16 ns later, keeps
# the planned 0.1 ns at the chip's inputs (specification, Hold margins).
export OUTPUT_HOLD_AIM = 0.2

# routing: diodes by the partitions' pins before global routing; detailed
# routing waits for routes with at most ROUTE_OVERFLOW tracks of overflow and
# a setup miss under 0.15 ns. The slew repair after the last full route adds
# fanout buffers on the engines' CRC inputs that resizing alone brings back
# to about -0.1 ns, and the ECO on the routed database closes that.
export BLOCK_ANTENNAS = flow/block_antennas.tcl
export BLOCK_ANTENNA_MASTERS = ure_partition
export ANTENNA_RATIO_MARGIN = 10
export ROUTE_SETUP_MISS = 0.15
export ECO_ROUNDS = 3
# The routed repair's own extraction read the worst path, from a packer's
# queue head into the east data register, at +0.25 ns where the final
# extraction gives -0.07 ns (a 440 um wire on a weak gate), so the repair on
# routed wires keeps 0.45 ns in hand, as in the partition.
export ROUTED_SETUP_MARGIN = 0.45
# Two rounds of repair on the global routes, then a repair of slew after the
# last full route, which can move a weak gate onto a detour round an SRAM.
export GRT_REPAIR_ROUNDS = 2
export GRT_FINAL_REPAIR = 1
# One edge beside engine 3's gated clock buffers stays one track over
# (runs/top_grt_overflow.rst).
export ROUTE_OVERFLOW = 1

# abstract: the chip routes over the top on TopMetal2 between the supply
# straps, which stay in the abstract as its supply pins
ABSTRACT_OPEN_LAYERS = TopMetal2

# picture of the final layout, in um a pixel
PICTURE_RESOLUTION = 4.0
