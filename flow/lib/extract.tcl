# Parasitics of a routed stage, one SPEF for each corner

source flow/lib/common.tcl

set stage [flow_env FLOW_EXTRACT_STAGE final]
flow_step "reading the $stage database"
flow_read_lefs
read_db $flow_build/$stage.odb
flow_read_liberty
flow_read_rc

# Extract with the kit's rules at nominal RC. This session writes no
# database, because extraction drops the router's patches.
flow_step "extraction"
set extract_args [list -ext_model_file $::env(KIT_RCX_RULES)]
flow_hook extract_setup
extract_parasitics {*}$extract_args
set nominal $flow_build/${stage}_nominal.spef
write_spef $nominal

# Scale the capacitance for the slow corner (maximum RC) and the fast one
# (minimum RC) by the spread of the kit's rules, 12% each way; the typical
# corner keeps the nominal values.
set in [open $nominal]
set text [read $in]
close $in
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  if {$scale != 1.0 && $scaled eq $text} {
    error "no capacitance unit found in $nominal"
  }
  set out [open $flow_build/${stage}_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
  puts "wrote $flow_build/${stage}_$corner.spef (capacitance x $scale)"
}
