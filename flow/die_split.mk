# written by flow/die_split.py (make die-split) from both levels' synthesis reports, the partition sized for 64.7%
# partition 0.339 mm2 and top 1.617 mm2 synthesized, at 64.7% and 71.8% once laid out
PARTITION_WIDTH = 2146.08
TOP_DIE_WIDTH = 4097.28
