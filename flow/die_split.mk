# written by flow/die_split.py (make die-split) from both levels' synthesis reports
# partition 0.316 mm2 and top 1.360 mm2 synthesized, both at 93.9% and 94.0% once laid out
PARTITION_WIDTH = 1660.32
