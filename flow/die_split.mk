# written by flow/die_split.py (make die-split) from both levels' synthesis reports
# partition 0.316 mm2 and top 1.375 mm2 synthesized, both at 94.3% and 94.3% once laid out
PARTITION_WIDTH = 1656.96
