# Placement report of the router

# List by register where each failing path loses its time: logic, wire or skew.
report_failing_paths -format tsv -file $::flow_reports/place.failing_paths.tsv

# Leave the later stages' repairs to keep all the slack they win; the
# setting is stored in the database.
set_opt_config -spend_slack 0
