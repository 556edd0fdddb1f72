# written by flow/die_split.py (make die-split) from both levels' synthesis reports, the partition sized for 64.7% and the top for 62.0%, aspect 1.40:1
# partition 0.339 mm2 and top 1.613 mm2 synthesized, at 64.7% and 62.0% once laid out; die 9.542 mm2 at 1.403:1
PARTITION_WIDTH = 1809.60
PARTITION_HEIGHT = 631.26
TOP_DIE_WIDTH = 3658.56
TOP_DIE_HEIGHT = 2608.20
