# Placement report of the router

# List by register where each failing path loses its time: logic, wire or skew.
report_failing_paths -format tsv -file $::flow_reports/place.failing_paths.tsv
