# Berm-TXA order partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 54000                      # ceiling: twice the partition's estimate of 27,000 at four taps

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% per rail; the top takes 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.192]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline: the partition that 62% starting utilization gives, as laid out at
# RTL freeze (656 x 1,149.4 um, on the 13.12 um period)
[[goal]]
figure = "die_area_um2"
max = 760000

# Corners: standard cells timed with the kit's own Liberty files (libs.ref,
# revision 0.1.4), which supersede the flow platform's older copies
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
