# Abstract of the placed partition: LEF and slow-corner timing view

source flow/lib/common.tcl
source flow/$flow_level/setup.tcl

flow_step "reading the placed partition"
read_db $flow_build/place.odb
flow_read_liberty
source $::env(KIT_RC_SCRIPT)

# Write the timing view from the constraints without their driving cells,
# which would else count into every arc of the view.
set view_sdc $flow_build/abstract.sdc
set in [open $flow_sdc]
set out [open $view_sdc w]
foreach line [split [read $in] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $out $line
  }
}
close $in
close $out
read_sdc $view_sdc
estimate_parasitics -placement

flow_step "writing the abstract"
set lef $flow_build/$flow_level.lef
write_abstract_lef -bloat_occupied_layers $lef

# Metal1 to Metal5 stay closed over the whole block. TopMetal1 holds only the
# supply straps, which are pins, so drop its blanket obstruction: the top
# routes signals between the straps.
set in [open $lef]
set text [read $in]
close $in
set layer_block {\n    LAYER TopMetal1 ;\n     RECT  [^\n]* ;}
if {[regsub $layer_block $text {} text] != 1} {
  error "no TopMetal1 obstruction found in $lef"
}
set out [open $lef w]
puts -nonewline $out $text
close $out
write_timing_model -library_name ${flow_level}_slow -cell_name $flow_level $flow_build/${flow_level}_slow.lib
