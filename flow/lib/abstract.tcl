# LEF abstract of the final partition

source flow/lib/common.tcl

flow_step "reading the final partition"
read_db $flow_build/final.odb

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
puts "wrote $lef"
