# Clock tree settings of the router

# Bound skew and aim slew at register pins; without -max_skew the tree
# builder spends skew on timing.
lappend cts_args -max_skew $clock_max_skew -max_slew $clock_max_slew

# Balance the trees without looking at the data paths. Timing-driven trees
# spread the top's register latencies 0.29 ns at placement, where balanced
# ones spread them 0.28 ns, and 0.40 ns once routed.
lappend cts_args -no_timing
