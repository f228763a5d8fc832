# Clock tree settings of the router

# Bound skew and aim slew at register pins; without -max_skew the tree
# builder spends skew on timing.
lappend cts_args -max_skew $clock_max_skew -max_slew $clock_max_slew

# Balance the trees without looking at the data paths, where a level asks.
if {[info exists clock_balance_only] && $clock_balance_only} {
  lappend cts_args -no_timing
}
