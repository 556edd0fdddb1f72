# written by flow/die_split.py (make die-split) from both levels' synthesis reports, the partition sized for 62.0%
# partition 0.316 mm2 and top 1.610 mm2 synthesized, at 62.0% and 71.5% once laid out
PARTITION_WIDTH = 2106.24
TOP_DIE_WIDTH = 4057.44
