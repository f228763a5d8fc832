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
