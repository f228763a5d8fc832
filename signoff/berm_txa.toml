# Berm-TXA top level sign-off
include = "signoff/berm_txa.limits.toml"
design = "designs/berm_txa.json"

# core_clk and axi_clk come from one source with rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

# The flow builds on the kit's own technology and cell LEFs, whose TopMetal1
# pitch of 3.28 um the reserved tracks follow, so sign-off reads the same views.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[files]
synth = "build/berm_txa/synth.v"
def = "build/berm_txa/final.def"
gds = "build/berm_txa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/berm_txa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/berm_txa.shift.sdc"]

# The SRAMs' timing views are the kit's own libs.ref files, which the flow
# reads too; the fast corner takes the m55C view
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "txa_order"
lef = "build/txa_order/txa_order.lef"
gds = "build/txa_order/final.gds"
lib = { slow = "build/txa_order/txa_order_slow.lib", typical = "build/txa_order/txa_order_typ.lib", fast = "build/txa_order/txa_order_fast.lib" }

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "fe_rst_n"]
modes = ["func"]
reason = "asynchronous inputs, each synchronized on assertion and release by its own domain's two-stage synchronizer"

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n", "fe_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the tester drives each reset in step with the shift clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# AXI4-Lite port bits that no register reads or drives
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, and no register has a writable field above bit 15, so write data bits 31:16 and their byte strobes are never read"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, never EXOKAY or DECERR, so bit 0 of each response is always 0"

# Skid buffers of 4 beats throttle a stream that leads by exactly 4 beats,
# which only skew_full_rate shows.
[[fault]]
patch = "tests/cases/fault_skid_depth_4.patch"
fails = "bench:run/test=skew_full_rate"

# Release 1.4 targets: workload power of the whole block with its partitions
# at the typical corner, and cell area with the spare cells, at most 0.5%
# over release 1.2's 871,574 um2. The power goal is release 1.3's 188.0 mW
# restated for Liberty revision 0.1.4: release 1.3's own layout read
# 171.461 mW on 0.1.4, with each partition at its own 0.1.4 figure, against
# 166.514 mW on 0.1.3 (ratio 1.02971, run record "Release 1.3 on Liberty
# revision 0.1.4"), and 188.0 x 1.02971 is rounded down to 193.5 mW.
[[goal]]
figure = "power_mw"
max = 193.5

[[goal]]
figure = "cell_area_um2"
max = 876000
