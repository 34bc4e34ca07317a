# laypnr: bound the tree's skew, which the builder otherwise spends on timing
lappend cts_options -max_skew $cts_max_skew
