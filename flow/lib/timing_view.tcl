# Timing view of a final level at one corner

source flow/lib/common.tcl

# Load this corner's libraries alone: with several corners in one session
# the view would take the slow corner's clock-to-output times.
set corner [flow_env FLOW_VIEW_CORNER slow]
set library_list [dict get {slow FLOW_LIBS_SLOW typ FLOW_LIBS_TYPICAL fast FLOW_LIBS_FAST} $corner]
flow_step "reading the final $flow_level for the $corner corner"
foreach lib [flow_env $library_list] {
  read_liberty $lib
}
read_db $flow_build/final.odb

# Name the view after its mode and corner. The functional view keeps the
# plain name LEVEL_CORNER.
set mode [flow_env FLOW_VIEW_MODE func]
set view [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set view_dir [flow_env FLOW_VIEW_DIR $flow_build]
file mkdir $view_dir

# Read the constraints without their driving cells, which would else count
# into every arc of the view.
set view_sdc $view_dir/view_$view.sdc
set in [open $flow_sdc]
set out [open $view_sdc w]
foreach line [split [read $in] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $out $line
  }
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $flow_build/final_$corner.spef

flow_step "writing the $mode timing view at the $corner corner"
report_checks -path_delay min_max -format end -group_path_count 3
set lib $view_dir/${flow_level}_$view.lib
write_timing_model -library_name ${flow_level}_$view -cell_name $flow_level $lib
puts "wrote $lib"
