# written by flow/die_split.py (make die-split) from planned top figures
# partition 0.316 mm2 and top 1.079 mm2 synthesized, both at 84.3% and 84.3% once laid out
PARTITION_WIDTH = 1758.72
