# Limits below any tree this block can have, so that the clock check must report misses
set clock_max_insertion 100
set clock_max_skew 5
