# Scan stage: plain flops swapped for scan flops

source flow/lib/common.tcl
source flow/lib/scan_chains.tcl
source flow/$flow_level/setup.tcl

flow_step "reading the floorplan"
flow_read_stage floorplan

# Swap before placement, so that placement sees the scan flops' size.
flow_step "swapping flops for scan flops"
set swapped [flow_scan_swap scan_en]
set lines {}
set total 0
dict for {kind count} $swapped {
  lappend lines [format "%-40s %6d" $kind $count]
  incr total $count
}
lappend lines [format "%-40s %6d" total $total]
source flow/lib/reports.tcl
flow_report scan.swap.rpt $lines
flow_hook scan

flow_write_stage scan
