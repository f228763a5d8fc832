# Berm-TXA top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                      # ceiling: twice the top level's own estimate of 28,000

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% per rail; the partitions take 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.192]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "fe_clk_out"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# Clocks, scan shift: every clock port at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, functional mode
[[timing.port]]
name = ["s_ref_*", "s_rx_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = ["fe_in_*", "fe_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# Port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: one fit pass over a 512-sample block
[[goal]]
figure = "bench_fit_cycles"
max = 1040

# Outline: the die that 62% starting utilization gives, as laid out at RTL
# freeze (2,728.96 x 1,754 um), well within the 7 mm2 allowed
[[goal]]
figure = "die_area_um2"
max = 4800000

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
