# synthesis
export DESIGN = ure_partition
export SYNTH_SDC = constraints/ure_partition.func.sdc
export MACRO_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist
export BLACKBOXES =

# floorplan: a 2040 x 535 um outline with 139 rows
export DIE_WIDTH = 2040.0
export DIE_HEIGHT = 535.0
export CORE_MARGIN_X = 4.8
export CORE_MARGIN_Y = 3.78
export MACRO_HALO_PIN = 10.0
export MACRO_HALO_OTHER = 5.0
export UTILIZATION_TARGET = 62

# context SRAMs sit as a 2 x 2 block east of the ingress FIFOs
export SRAM_BLOCK_WEST = 320.0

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

# placement; a stitch script for the scan chains goes in after global placement
export POST_GLOBAL_PLACE_TCL =
export PLACE_DENSITY = 0.70
export SETUP_SLACK_MARGIN = 0.0
