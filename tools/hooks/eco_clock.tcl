# Routed clock trees evened out by the router, where a level asks

# repair_clock_tree reroutes and extracts the trees that it changes, and
# keeps a round only where it gains; the ECO stage's repair rounds follow.
if {[info exists eco_clock_max_skew] && $eco_clock_max_skew > 0} {
  repair_clock_tree -max_skew $eco_clock_max_skew -rounds $eco_clock_rounds \
    -extract_args [list -ext_model_file $::env(KIT_RCX_RULES)]
  set eco_edits 1
}
