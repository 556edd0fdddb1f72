# written by flow/die_split.py (make die-split) from both levels' synthesis reports, the partition sized for 83.5%
# partition 0.316 mm2 and top 1.610 mm2 synthesized, at 83.5% and 127.0% once laid out
PARTITION_WIDTH = 1768.80
