# synthesis
export DESIGN = ure_top
export SYNTH_SDC = constraints/ure_top.func.sdc
export MACRO_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist ure_partition
export BLACKBOXES = ure_partition

# floorplan: a 3135 x 2230 um die (6.99 mm2) with the partitions in a column
# on its west edge and the top region east of them
export DIE_WIDTH = 3135.0
export DIE_HEIGHT = 2230.0
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 3.78
export MACRO_HALO_PIN = 10.0
export MACRO_HALO_OTHER = 5.0
export UTILIZATION_TARGET = 62
export PARTITION_CHANNEL = 25.0

# pins
export PINS_WEST = framer_*
export PINS_EAST = pbm_*
export PINS_NORTH = ahb_* irq clk_fabric rst_fabric_n rst_line_n
export PINS_SOUTH = scan_* test_mode
export PIN_CLOCK = clk_line
export PIN_CLOCK_SIDE = north
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal4

# routing layers and power
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PDN_SCRIPT = flow/pdn_top.tcl

# placement; a stitch script for the scan chains goes in after global placement
export POST_GLOBAL_PLACE_TCL =
export PLACE_DENSITY = 0.70
export SETUP_SLACK_MARGIN = 0.0
