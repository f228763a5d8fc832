# Extraction settings of the router

# Extract a layout that the detailed router left with shorts too, so that
# timing and the views can be judged; the shorts stay counted in the
# router's report and in the routing check.
lappend extract_args -allow_connection_faults
