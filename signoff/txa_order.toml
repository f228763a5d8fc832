# Order partition sign-off
include = "signoff/txa_order.limits.toml"
design = "designs/txa_order.json"

# The flow builds on the kit's own technology and cell LEFs, whose TopMetal1
# pitch of 3.28 um the reserved tracks follow, so sign-off reads the same views.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[files]
synth = "build/txa_order/synth.v"
def = "build/txa_order/final.def"
gds = "build/txa_order/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txa_order.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txa_order.shift.sdc"]

# Port budgets
# Every port is registered on both sides of the boundary. The top keeps 70% of
# the period for its own register and wire, and the partition the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.48]
output_ns = [0.0, 4.48]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# The SRAMs' timing views are the kit's own libs.ref files, which the flow
# reads too; the fast corner takes the m55C view
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# The curve RAM is in the top's RTL, which the partition's bench runs around it
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Release 1.4 targets: workload power at the typical corner, and cell area
# with the spare cells, at most 0.5% over release 1.2's 336,404 um2. The
# power goal is release 1.3's 33.5 mW restated for Liberty revision 0.1.4:
# release 1.3's own layout read 31.744 mW on 0.1.4 against 30.753 mW on
# 0.1.3 (ratio 1.03220, run record "Release 1.3 on Liberty revision 0.1.4"),
# and 33.5 x 1.03220 is rounded down to 34.5 mW.
[[goal]]
figure = "power_mw"
max = 34.5

[[goal]]
figure = "cell_area_um2"
max = 338100
