# fusion_blender: what both speed grades share, the layout's files, macros, scan, crossings,
# allowed inputs and power. fusion_blender.toml (120 MHz) and fusion_blender_133.toml include it.

# Every sign-off time-out doubled. The bench's simulator build, one large C++ file, took about
# 1,190 s in CI on an idle machine (bench steps of 1,197 s and 1,206 s with the runs) against its
# time-out of 1,200 s, and timed out when a second CI run shared the machine.
patience = 2

# The filled layout after the ECO stage, which the GDS and the hand-off views come from too.
# Each configuration names its layout's build folder as flow_build.
[files]
synth = "$flow_build/synth/fusion_blender.v"
def = "$flow_build/fill.def"
gds = "$flow_build/fusion_blender.gds"

# SRAMs
# Four IR line-cache banks (two-port), and one statistics, one weight and four pixel-delay
# RAMs (single-port). The single-port views are the kit's own: the flow platform's copy of its
# Liberty gives the output load limit as 6.4e-14 pF, which no net can meet.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after the floorplan, and the eight chains are stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n through the shift"

# Register set from hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["*config_request*"]
reason = "the copy request enters the core through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["*holding_*"]
reason = "the holding set is loaded before the request rises and held until the acknowledge returns, and the core takes it behind the clock gate that the synchronized request opens"

# Status from clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["*config_ack*", "*busy*", "*weights_valid*"]
reason = "the acknowledge and the core's status bits enter the AHB side through sync_cells"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.second_stage"]
reason = "the synchronized core reset is shown in STATUS.CORE_RESET through a sync_cell on hclk"

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["fetch_rsp_data[14]", "fetch_rsp_data[15]", "fetch_rsp_data[30]", "fetch_rsp_data[31]",
         "fetch_rsp_data[46]", "fetch_rsp_data[47]", "fetch_rsp_data[62]", "fetch_rsp_data[63]", "htrans[0]"]
reason = "only the low 14 bits of each IR pixel are used, and the AHB slave tells a transfer by htrans[1] alone"

# Power
# The workload test runs the core clock at its period. The chip feeds the TopMetal1 straps where
# its own TopMetal2 straps cross them, so the drop is judged from those crossings alone.
[power]
workload = "test=workload"
# Sources written by flow/power_sources.tcl (make power-sources): chip TopMetal2 straps every 150.0 um per net
sources.VDD = [
    ["TopMetal1", 78.28, 75.00],
    ["TopMetal1", 78.28, 225.00],
    ["TopMetal1", 78.28, 375.00],
    ["TopMetal1", 78.28, 525.00],
    ["TopMetal1", 78.28, 675.00],
    ["TopMetal1", 78.28, 825.00],
    ["TopMetal1", 78.28, 975.00],
    ["TopMetal1", 78.28, 1125.00],
    ["TopMetal1", 78.28, 1275.00],
    ["TopMetal1", 78.28, 1425.00],
    ["TopMetal1", 78.28, 1575.00],
    ["TopMetal1", 78.28, 1725.00],
    ["TopMetal1", 153.88, 75.00],
    ["TopMetal1", 153.88, 225.00],
    ["TopMetal1", 153.88, 375.00],
    ["TopMetal1", 153.88, 525.00],
    ["TopMetal1", 153.88, 675.00],
    ["TopMetal1", 153.88, 825.00],
    ["TopMetal1", 153.88, 975.00],
    ["TopMetal1", 153.88, 1125.00],
    ["TopMetal1", 153.88, 1275.00],
    ["TopMetal1", 153.88, 1425.00],
    ["TopMetal1", 153.88, 1575.00],
    ["TopMetal1", 153.88, 1725.00],
    ["TopMetal1", 229.48, 75.00],
    ["TopMetal1", 229.48, 225.00],
    ["TopMetal1", 229.48, 375.00],
    ["TopMetal1", 229.48, 525.00],
    ["TopMetal1", 229.48, 675.00],
    ["TopMetal1", 229.48, 825.00],
    ["TopMetal1", 229.48, 975.00],
    ["TopMetal1", 229.48, 1125.00],
    ["TopMetal1", 229.48, 1275.00],
    ["TopMetal1", 229.48, 1425.00],
    ["TopMetal1", 229.48, 1575.00],
    ["TopMetal1", 229.48, 1725.00],
    ["TopMetal1", 305.08, 75.00],
    ["TopMetal1", 305.08, 225.00],
    ["TopMetal1", 305.08, 375.00],
    ["TopMetal1", 305.08, 525.00],
    ["TopMetal1", 305.08, 675.00],
    ["TopMetal1", 305.08, 825.00],
    ["TopMetal1", 305.08, 975.00],
    ["TopMetal1", 305.08, 1125.00],
    ["TopMetal1", 305.08, 1275.00],
    ["TopMetal1", 305.08, 1425.00],
    ["TopMetal1", 305.08, 1575.00],
    ["TopMetal1", 305.08, 1725.00],
    ["TopMetal1", 380.68, 75.00],
    ["TopMetal1", 380.68, 225.00],
    ["TopMetal1", 380.68, 375.00],
    ["TopMetal1", 380.68, 525.00],
    ["TopMetal1", 380.68, 675.00],
    ["TopMetal1", 380.68, 825.00],
    ["TopMetal1", 380.68, 975.00],
    ["TopMetal1", 380.68, 1125.00],
    ["TopMetal1", 380.68, 1275.00],
    ["TopMetal1", 380.68, 1425.00],
    ["TopMetal1", 380.68, 1575.00],
    ["TopMetal1", 380.68, 1725.00],
    ["TopMetal1", 456.28, 75.00],
    ["TopMetal1", 456.28, 225.00],
    ["TopMetal1", 456.28, 375.00],
    ["TopMetal1", 456.28, 525.00],
    ["TopMetal1", 456.28, 675.00],
    ["TopMetal1", 456.28, 825.00],
    ["TopMetal1", 456.28, 975.00],
    ["TopMetal1", 456.28, 1125.00],
    ["TopMetal1", 456.28, 1275.00],
    ["TopMetal1", 456.28, 1425.00],
    ["TopMetal1", 456.28, 1575.00],
    ["TopMetal1", 456.28, 1725.00],
    ["TopMetal1", 531.88, 75.00],
    ["TopMetal1", 531.88, 225.00],
    ["TopMetal1", 531.88, 375.00],
    ["TopMetal1", 531.88, 525.00],
    ["TopMetal1", 531.88, 675.00],
    ["TopMetal1", 531.88, 825.00],
    ["TopMetal1", 531.88, 975.00],
    ["TopMetal1", 531.88, 1125.00],
    ["TopMetal1", 531.88, 1275.00],
    ["TopMetal1", 531.88, 1425.00],
    ["TopMetal1", 531.88, 1575.00],
    ["TopMetal1", 531.88, 1725.00],
    ["TopMetal1", 607.48, 75.00],
    ["TopMetal1", 607.48, 225.00],
    ["TopMetal1", 607.48, 375.00],
    ["TopMetal1", 607.48, 525.00],
    ["TopMetal1", 607.48, 675.00],
    ["TopMetal1", 607.48, 825.00],
    ["TopMetal1", 607.48, 975.00],
    ["TopMetal1", 607.48, 1125.00],
    ["TopMetal1", 607.48, 1275.00],
    ["TopMetal1", 607.48, 1425.00],
    ["TopMetal1", 607.48, 1575.00],
    ["TopMetal1", 607.48, 1725.00],
    ["TopMetal1", 683.08, 75.00],
    ["TopMetal1", 683.08, 225.00],
    ["TopMetal1", 683.08, 375.00],
    ["TopMetal1", 683.08, 525.00],
    ["TopMetal1", 683.08, 675.00],
    ["TopMetal1", 683.08, 825.00],
    ["TopMetal1", 683.08, 975.00],
    ["TopMetal1", 683.08, 1125.00],
    ["TopMetal1", 683.08, 1275.00],
    ["TopMetal1", 683.08, 1425.00],
    ["TopMetal1", 683.08, 1575.00],
    ["TopMetal1", 683.08, 1725.00],
    ["TopMetal1", 758.68, 75.00],
    ["TopMetal1", 758.68, 225.00],
    ["TopMetal1", 758.68, 375.00],
    ["TopMetal1", 758.68, 525.00],
    ["TopMetal1", 758.68, 675.00],
    ["TopMetal1", 758.68, 825.00],
    ["TopMetal1", 758.68, 975.00],
    ["TopMetal1", 758.68, 1125.00],
    ["TopMetal1", 758.68, 1275.00],
    ["TopMetal1", 758.68, 1425.00],
    ["TopMetal1", 758.68, 1575.00],
    ["TopMetal1", 758.68, 1725.00],
    ["TopMetal1", 834.28, 75.00],
    ["TopMetal1", 834.28, 225.00],
    ["TopMetal1", 834.28, 375.00],
    ["TopMetal1", 834.28, 525.00],
    ["TopMetal1", 834.28, 675.00],
    ["TopMetal1", 834.28, 825.00],
    ["TopMetal1", 834.28, 975.00],
    ["TopMetal1", 834.28, 1125.00],
    ["TopMetal1", 834.28, 1275.00],
    ["TopMetal1", 834.28, 1425.00],
    ["TopMetal1", 834.28, 1575.00],
    ["TopMetal1", 834.28, 1725.00],
    ["TopMetal1", 909.88, 75.00],
    ["TopMetal1", 909.88, 225.00],
    ["TopMetal1", 909.88, 375.00],
    ["TopMetal1", 909.88, 525.00],
    ["TopMetal1", 909.88, 675.00],
    ["TopMetal1", 909.88, 825.00],
    ["TopMetal1", 909.88, 975.00],
    ["TopMetal1", 909.88, 1125.00],
    ["TopMetal1", 909.88, 1275.00],
    ["TopMetal1", 909.88, 1425.00],
    ["TopMetal1", 909.88, 1575.00],
    ["TopMetal1", 909.88, 1725.00],
    ["TopMetal1", 985.48, 75.00],
    ["TopMetal1", 985.48, 225.00],
    ["TopMetal1", 985.48, 375.00],
    ["TopMetal1", 985.48, 525.00],
    ["TopMetal1", 985.48, 675.00],
    ["TopMetal1", 985.48, 825.00],
    ["TopMetal1", 985.48, 975.00],
    ["TopMetal1", 985.48, 1125.00],
    ["TopMetal1", 985.48, 1275.00],
    ["TopMetal1", 985.48, 1425.00],
    ["TopMetal1", 985.48, 1575.00],
    ["TopMetal1", 985.48, 1725.00],
    ["TopMetal1", 1061.08, 75.00],
    ["TopMetal1", 1061.08, 225.00],
    ["TopMetal1", 1061.08, 375.00],
    ["TopMetal1", 1061.08, 525.00],
    ["TopMetal1", 1061.08, 675.00],
    ["TopMetal1", 1061.08, 825.00],
    ["TopMetal1", 1061.08, 975.00],
    ["TopMetal1", 1061.08, 1125.00],
    ["TopMetal1", 1061.08, 1275.00],
    ["TopMetal1", 1061.08, 1425.00],
    ["TopMetal1", 1061.08, 1575.00],
    ["TopMetal1", 1061.08, 1725.00],
    ["TopMetal1", 1136.68, 75.00],
    ["TopMetal1", 1136.68, 225.00],
    ["TopMetal1", 1136.68, 375.00],
    ["TopMetal1", 1136.68, 525.00],
    ["TopMetal1", 1136.68, 675.00],
    ["TopMetal1", 1136.68, 825.00],
    ["TopMetal1", 1136.68, 975.00],
    ["TopMetal1", 1136.68, 1125.00],
    ["TopMetal1", 1136.68, 1275.00],
    ["TopMetal1", 1136.68, 1425.00],
    ["TopMetal1", 1136.68, 1575.00],
    ["TopMetal1", 1136.68, 1725.00],
    ["TopMetal1", 1212.28, 75.00],
    ["TopMetal1", 1212.28, 225.00],
    ["TopMetal1", 1212.28, 375.00],
    ["TopMetal1", 1212.28, 525.00],
    ["TopMetal1", 1212.28, 675.00],
    ["TopMetal1", 1212.28, 825.00],
    ["TopMetal1", 1212.28, 975.00],
    ["TopMetal1", 1212.28, 1125.00],
    ["TopMetal1", 1212.28, 1275.00],
    ["TopMetal1", 1212.28, 1425.00],
    ["TopMetal1", 1212.28, 1575.00],
    ["TopMetal1", 1212.28, 1725.00],
    ["TopMetal1", 1287.88, 75.00],
    ["TopMetal1", 1287.88, 225.00],
    ["TopMetal1", 1287.88, 375.00],
    ["TopMetal1", 1287.88, 525.00],
    ["TopMetal1", 1287.88, 675.00],
    ["TopMetal1", 1287.88, 825.00],
    ["TopMetal1", 1287.88, 975.00],
    ["TopMetal1", 1287.88, 1125.00],
    ["TopMetal1", 1287.88, 1275.00],
    ["TopMetal1", 1287.88, 1425.00],
    ["TopMetal1", 1287.88, 1575.00],
    ["TopMetal1", 1287.88, 1725.00],
    ["TopMetal1", 1363.48, 75.00],
    ["TopMetal1", 1363.48, 225.00],
    ["TopMetal1", 1363.48, 375.00],
    ["TopMetal1", 1363.48, 525.00],
    ["TopMetal1", 1363.48, 675.00],
    ["TopMetal1", 1363.48, 825.00],
    ["TopMetal1", 1363.48, 975.00],
    ["TopMetal1", 1363.48, 1125.00],
    ["TopMetal1", 1363.48, 1275.00],
    ["TopMetal1", 1363.48, 1425.00],
    ["TopMetal1", 1363.48, 1575.00],
    ["TopMetal1", 1363.48, 1725.00],
    ["TopMetal1", 1439.08, 75.00],
    ["TopMetal1", 1439.08, 225.00],
    ["TopMetal1", 1439.08, 375.00],
    ["TopMetal1", 1439.08, 525.00],
    ["TopMetal1", 1439.08, 675.00],
    ["TopMetal1", 1439.08, 825.00],
    ["TopMetal1", 1439.08, 975.00],
    ["TopMetal1", 1439.08, 1125.00],
    ["TopMetal1", 1439.08, 1275.00],
    ["TopMetal1", 1439.08, 1425.00],
    ["TopMetal1", 1439.08, 1575.00],
    ["TopMetal1", 1439.08, 1725.00],
    ["TopMetal1", 1514.68, 75.00],
    ["TopMetal1", 1514.68, 225.00],
    ["TopMetal1", 1514.68, 375.00],
    ["TopMetal1", 1514.68, 525.00],
    ["TopMetal1", 1514.68, 675.00],
    ["TopMetal1", 1514.68, 825.00],
    ["TopMetal1", 1514.68, 975.00],
    ["TopMetal1", 1514.68, 1125.00],
    ["TopMetal1", 1514.68, 1275.00],
    ["TopMetal1", 1514.68, 1425.00],
    ["TopMetal1", 1514.68, 1575.00],
    ["TopMetal1", 1514.68, 1725.00],
    ["TopMetal1", 1590.28, 75.00],
    ["TopMetal1", 1590.28, 225.00],
    ["TopMetal1", 1590.28, 375.00],
    ["TopMetal1", 1590.28, 525.00],
    ["TopMetal1", 1590.28, 675.00],
    ["TopMetal1", 1590.28, 825.00],
    ["TopMetal1", 1590.28, 975.00],
    ["TopMetal1", 1590.28, 1125.00],
    ["TopMetal1", 1590.28, 1275.00],
    ["TopMetal1", 1590.28, 1425.00],
    ["TopMetal1", 1590.28, 1575.00],
    ["TopMetal1", 1590.28, 1725.00],
    ["TopMetal1", 1665.88, 75.00],
    ["TopMetal1", 1665.88, 225.00],
    ["TopMetal1", 1665.88, 375.00],
    ["TopMetal1", 1665.88, 525.00],
    ["TopMetal1", 1665.88, 675.00],
    ["TopMetal1", 1665.88, 825.00],
    ["TopMetal1", 1665.88, 975.00],
    ["TopMetal1", 1665.88, 1125.00],
    ["TopMetal1", 1665.88, 1275.00],
    ["TopMetal1", 1665.88, 1425.00],
    ["TopMetal1", 1665.88, 1575.00],
    ["TopMetal1", 1665.88, 1725.00],
    ["TopMetal1", 1741.48, 75.00],
    ["TopMetal1", 1741.48, 225.00],
    ["TopMetal1", 1741.48, 375.00],
    ["TopMetal1", 1741.48, 525.00],
    ["TopMetal1", 1741.48, 675.00],
    ["TopMetal1", 1741.48, 825.00],
    ["TopMetal1", 1741.48, 975.00],
    ["TopMetal1", 1741.48, 1125.00],
    ["TopMetal1", 1741.48, 1275.00],
    ["TopMetal1", 1741.48, 1425.00],
    ["TopMetal1", 1741.48, 1575.00],
    ["TopMetal1", 1741.48, 1725.00],
    ["TopMetal1", 1817.08, 75.00],
    ["TopMetal1", 1817.08, 225.00],
    ["TopMetal1", 1817.08, 375.00],
    ["TopMetal1", 1817.08, 525.00],
    ["TopMetal1", 1817.08, 675.00],
    ["TopMetal1", 1817.08, 825.00],
    ["TopMetal1", 1817.08, 975.00],
    ["TopMetal1", 1817.08, 1125.00],
    ["TopMetal1", 1817.08, 1275.00],
    ["TopMetal1", 1817.08, 1425.00],
    ["TopMetal1", 1817.08, 1575.00],
    ["TopMetal1", 1817.08, 1725.00],
    ["TopMetal1", 1892.68, 75.00],
    ["TopMetal1", 1892.68, 225.00],
    ["TopMetal1", 1892.68, 375.00],
    ["TopMetal1", 1892.68, 525.00],
    ["TopMetal1", 1892.68, 675.00],
    ["TopMetal1", 1892.68, 825.00],
    ["TopMetal1", 1892.68, 975.00],
    ["TopMetal1", 1892.68, 1125.00],
    ["TopMetal1", 1892.68, 1275.00],
    ["TopMetal1", 1892.68, 1425.00],
    ["TopMetal1", 1892.68, 1575.00],
    ["TopMetal1", 1892.68, 1725.00],
    ["TopMetal1", 1968.28, 75.00],
    ["TopMetal1", 1968.28, 225.00],
    ["TopMetal1", 1968.28, 375.00],
    ["TopMetal1", 1968.28, 525.00],
    ["TopMetal1", 1968.28, 675.00],
    ["TopMetal1", 1968.28, 825.00],
    ["TopMetal1", 1968.28, 975.00],
    ["TopMetal1", 1968.28, 1125.00],
    ["TopMetal1", 1968.28, 1275.00],
    ["TopMetal1", 1968.28, 1425.00],
    ["TopMetal1", 1968.28, 1575.00],
    ["TopMetal1", 1968.28, 1725.00],
    ["TopMetal1", 2043.88, 75.00],
    ["TopMetal1", 2043.88, 225.00],
    ["TopMetal1", 2043.88, 375.00],
    ["TopMetal1", 2043.88, 525.00],
    ["TopMetal1", 2043.88, 675.00],
    ["TopMetal1", 2043.88, 825.00],
    ["TopMetal1", 2043.88, 975.00],
    ["TopMetal1", 2043.88, 1125.00],
    ["TopMetal1", 2043.88, 1275.00],
    ["TopMetal1", 2043.88, 1425.00],
    ["TopMetal1", 2043.88, 1575.00],
    ["TopMetal1", 2043.88, 1725.00],
    ["TopMetal1", 2119.48, 75.00],
    ["TopMetal1", 2119.48, 225.00],
    ["TopMetal1", 2119.48, 375.00],
    ["TopMetal1", 2119.48, 525.00],
    ["TopMetal1", 2119.48, 675.00],
    ["TopMetal1", 2119.48, 825.00],
    ["TopMetal1", 2119.48, 975.00],
    ["TopMetal1", 2119.48, 1125.00],
    ["TopMetal1", 2119.48, 1275.00],
    ["TopMetal1", 2119.48, 1425.00],
    ["TopMetal1", 2119.48, 1575.00],
    ["TopMetal1", 2119.48, 1725.00],
    ["TopMetal1", 2195.08, 75.00],
    ["TopMetal1", 2195.08, 225.00],
    ["TopMetal1", 2195.08, 375.00],
    ["TopMetal1", 2195.08, 525.00],
    ["TopMetal1", 2195.08, 675.00],
    ["TopMetal1", 2195.08, 825.00],
    ["TopMetal1", 2195.08, 975.00],
    ["TopMetal1", 2195.08, 1125.00],
    ["TopMetal1", 2195.08, 1275.00],
    ["TopMetal1", 2195.08, 1425.00],
    ["TopMetal1", 2195.08, 1575.00],
    ["TopMetal1", 2195.08, 1725.00],
    ["TopMetal1", 2270.68, 75.00],
    ["TopMetal1", 2270.68, 225.00],
    ["TopMetal1", 2270.68, 375.00],
    ["TopMetal1", 2270.68, 525.00],
    ["TopMetal1", 2270.68, 675.00],
    ["TopMetal1", 2270.68, 825.00],
    ["TopMetal1", 2270.68, 975.00],
    ["TopMetal1", 2270.68, 1125.00],
    ["TopMetal1", 2270.68, 1275.00],
    ["TopMetal1", 2270.68, 1425.00],
    ["TopMetal1", 2270.68, 1575.00],
    ["TopMetal1", 2270.68, 1725.00],
    ["TopMetal1", 2346.28, 75.00],
    ["TopMetal1", 2346.28, 225.00],
    ["TopMetal1", 2346.28, 375.00],
    ["TopMetal1", 2346.28, 525.00],
    ["TopMetal1", 2346.28, 675.00],
    ["TopMetal1", 2346.28, 825.00],
    ["TopMetal1", 2346.28, 975.00],
    ["TopMetal1", 2346.28, 1125.00],
    ["TopMetal1", 2346.28, 1275.00],
    ["TopMetal1", 2346.28, 1425.00],
    ["TopMetal1", 2346.28, 1575.00],
    ["TopMetal1", 2346.28, 1725.00],
    ["TopMetal1", 2421.88, 75.00],
    ["TopMetal1", 2421.88, 225.00],
    ["TopMetal1", 2421.88, 375.00],
    ["TopMetal1", 2421.88, 525.00],
    ["TopMetal1", 2421.88, 675.00],
    ["TopMetal1", 2421.88, 825.00],
    ["TopMetal1", 2421.88, 975.00],
    ["TopMetal1", 2421.88, 1125.00],
    ["TopMetal1", 2421.88, 1275.00],
    ["TopMetal1", 2421.88, 1425.00],
    ["TopMetal1", 2421.88, 1575.00],
    ["TopMetal1", 2421.88, 1725.00],
    ["TopMetal1", 2497.48, 75.00],
    ["TopMetal1", 2497.48, 225.00],
    ["TopMetal1", 2497.48, 375.00],
    ["TopMetal1", 2497.48, 525.00],
    ["TopMetal1", 2497.48, 675.00],
    ["TopMetal1", 2497.48, 825.00],
    ["TopMetal1", 2497.48, 975.00],
    ["TopMetal1", 2497.48, 1125.00],
    ["TopMetal1", 2497.48, 1275.00],
    ["TopMetal1", 2497.48, 1425.00],
    ["TopMetal1", 2497.48, 1575.00],
    ["TopMetal1", 2497.48, 1725.00],
    ["TopMetal1", 2573.08, 75.00],
    ["TopMetal1", 2573.08, 225.00],
    ["TopMetal1", 2573.08, 375.00],
    ["TopMetal1", 2573.08, 525.00],
    ["TopMetal1", 2573.08, 675.00],
    ["TopMetal1", 2573.08, 825.00],
    ["TopMetal1", 2573.08, 975.00],
    ["TopMetal1", 2573.08, 1125.00],
    ["TopMetal1", 2573.08, 1275.00],
    ["TopMetal1", 2573.08, 1425.00],
    ["TopMetal1", 2573.08, 1575.00],
    ["TopMetal1", 2573.08, 1725.00],
]
sources.VSS = [
    ["TopMetal1", 40.48, 150.00],
    ["TopMetal1", 40.48, 300.00],
    ["TopMetal1", 40.48, 450.00],
    ["TopMetal1", 40.48, 600.00],
    ["TopMetal1", 40.48, 750.00],
    ["TopMetal1", 40.48, 900.00],
    ["TopMetal1", 40.48, 1050.00],
    ["TopMetal1", 40.48, 1200.00],
    ["TopMetal1", 40.48, 1350.00],
    ["TopMetal1", 40.48, 1500.00],
    ["TopMetal1", 40.48, 1650.00],
    ["TopMetal1", 116.08, 150.00],
    ["TopMetal1", 116.08, 300.00],
    ["TopMetal1", 116.08, 450.00],
    ["TopMetal1", 116.08, 600.00],
    ["TopMetal1", 116.08, 750.00],
    ["TopMetal1", 116.08, 900.00],
    ["TopMetal1", 116.08, 1050.00],
    ["TopMetal1", 116.08, 1200.00],
    ["TopMetal1", 116.08, 1350.00],
    ["TopMetal1", 116.08, 1500.00],
    ["TopMetal1", 116.08, 1650.00],
    ["TopMetal1", 191.68, 150.00],
    ["TopMetal1", 191.68, 300.00],
    ["TopMetal1", 191.68, 450.00],
    ["TopMetal1", 191.68, 600.00],
    ["TopMetal1", 191.68, 750.00],
    ["TopMetal1", 191.68, 900.00],
    ["TopMetal1", 191.68, 1050.00],
    ["TopMetal1", 191.68, 1200.00],
    ["TopMetal1", 191.68, 1350.00],
    ["TopMetal1", 191.68, 1500.00],
    ["TopMetal1", 191.68, 1650.00],
    ["TopMetal1", 267.28, 150.00],
    ["TopMetal1", 267.28, 300.00],
    ["TopMetal1", 267.28, 450.00],
    ["TopMetal1", 267.28, 600.00],
    ["TopMetal1", 267.28, 750.00],
    ["TopMetal1", 267.28, 900.00],
    ["TopMetal1", 267.28, 1050.00],
    ["TopMetal1", 267.28, 1200.00],
    ["TopMetal1", 267.28, 1350.00],
    ["TopMetal1", 267.28, 1500.00],
    ["TopMetal1", 267.28, 1650.00],
    ["TopMetal1", 342.88, 150.00],
    ["TopMetal1", 342.88, 300.00],
    ["TopMetal1", 342.88, 450.00],
    ["TopMetal1", 342.88, 600.00],
    ["TopMetal1", 342.88, 750.00],
    ["TopMetal1", 342.88, 900.00],
    ["TopMetal1", 342.88, 1050.00],
    ["TopMetal1", 342.88, 1200.00],
    ["TopMetal1", 342.88, 1350.00],
    ["TopMetal1", 342.88, 1500.00],
    ["TopMetal1", 342.88, 1650.00],
    ["TopMetal1", 418.48, 150.00],
    ["TopMetal1", 418.48, 300.00],
    ["TopMetal1", 418.48, 450.00],
    ["TopMetal1", 418.48, 600.00],
    ["TopMetal1", 418.48, 750.00],
    ["TopMetal1", 418.48, 900.00],
    ["TopMetal1", 418.48, 1050.00],
    ["TopMetal1", 418.48, 1200.00],
    ["TopMetal1", 418.48, 1350.00],
    ["TopMetal1", 418.48, 1500.00],
    ["TopMetal1", 418.48, 1650.00],
    ["TopMetal1", 494.08, 150.00],
    ["TopMetal1", 494.08, 300.00],
    ["TopMetal1", 494.08, 450.00],
    ["TopMetal1", 494.08, 600.00],
    ["TopMetal1", 494.08, 750.00],
    ["TopMetal1", 494.08, 900.00],
    ["TopMetal1", 494.08, 1050.00],
    ["TopMetal1", 494.08, 1200.00],
    ["TopMetal1", 494.08, 1350.00],
    ["TopMetal1", 494.08, 1500.00],
    ["TopMetal1", 494.08, 1650.00],
    ["TopMetal1", 569.68, 150.00],
    ["TopMetal1", 569.68, 300.00],
    ["TopMetal1", 569.68, 450.00],
    ["TopMetal1", 569.68, 600.00],
    ["TopMetal1", 569.68, 750.00],
    ["TopMetal1", 569.68, 900.00],
    ["TopMetal1", 569.68, 1050.00],
    ["TopMetal1", 569.68, 1200.00],
    ["TopMetal1", 569.68, 1350.00],
    ["TopMetal1", 569.68, 1500.00],
    ["TopMetal1", 569.68, 1650.00],
    ["TopMetal1", 645.28, 150.00],
    ["TopMetal1", 645.28, 300.00],
    ["TopMetal1", 645.28, 450.00],
    ["TopMetal1", 645.28, 600.00],
    ["TopMetal1", 645.28, 750.00],
    ["TopMetal1", 645.28, 900.00],
    ["TopMetal1", 645.28, 1050.00],
    ["TopMetal1", 645.28, 1200.00],
    ["TopMetal1", 645.28, 1350.00],
    ["TopMetal1", 645.28, 1500.00],
    ["TopMetal1", 645.28, 1650.00],
    ["TopMetal1", 720.88, 150.00],
    ["TopMetal1", 720.88, 300.00],
    ["TopMetal1", 720.88, 450.00],
    ["TopMetal1", 720.88, 600.00],
    ["TopMetal1", 720.88, 750.00],
    ["TopMetal1", 720.88, 900.00],
    ["TopMetal1", 720.88, 1050.00],
    ["TopMetal1", 720.88, 1200.00],
    ["TopMetal1", 720.88, 1350.00],
    ["TopMetal1", 720.88, 1500.00],
    ["TopMetal1", 720.88, 1650.00],
    ["TopMetal1", 796.48, 150.00],
    ["TopMetal1", 796.48, 300.00],
    ["TopMetal1", 796.48, 450.00],
    ["TopMetal1", 796.48, 600.00],
    ["TopMetal1", 796.48, 750.00],
    ["TopMetal1", 796.48, 900.00],
    ["TopMetal1", 796.48, 1050.00],
    ["TopMetal1", 796.48, 1200.00],
    ["TopMetal1", 796.48, 1350.00],
    ["TopMetal1", 796.48, 1500.00],
    ["TopMetal1", 796.48, 1650.00],
    ["TopMetal1", 872.08, 150.00],
    ["TopMetal1", 872.08, 300.00],
    ["TopMetal1", 872.08, 450.00],
    ["TopMetal1", 872.08, 600.00],
    ["TopMetal1", 872.08, 750.00],
    ["TopMetal1", 872.08, 900.00],
    ["TopMetal1", 872.08, 1050.00],
    ["TopMetal1", 872.08, 1200.00],
    ["TopMetal1", 872.08, 1350.00],
    ["TopMetal1", 872.08, 1500.00],
    ["TopMetal1", 872.08, 1650.00],
    ["TopMetal1", 947.68, 150.00],
    ["TopMetal1", 947.68, 300.00],
    ["TopMetal1", 947.68, 450.00],
    ["TopMetal1", 947.68, 600.00],
    ["TopMetal1", 947.68, 750.00],
    ["TopMetal1", 947.68, 900.00],
    ["TopMetal1", 947.68, 1050.00],
    ["TopMetal1", 947.68, 1200.00],
    ["TopMetal1", 947.68, 1350.00],
    ["TopMetal1", 947.68, 1500.00],
    ["TopMetal1", 947.68, 1650.00],
    ["TopMetal1", 1023.28, 150.00],
    ["TopMetal1", 1023.28, 300.00],
    ["TopMetal1", 1023.28, 450.00],
    ["TopMetal1", 1023.28, 600.00],
    ["TopMetal1", 1023.28, 750.00],
    ["TopMetal1", 1023.28, 900.00],
    ["TopMetal1", 1023.28, 1050.00],
    ["TopMetal1", 1023.28, 1200.00],
    ["TopMetal1", 1023.28, 1350.00],
    ["TopMetal1", 1023.28, 1500.00],
    ["TopMetal1", 1023.28, 1650.00],
    ["TopMetal1", 1098.88, 150.00],
    ["TopMetal1", 1098.88, 300.00],
    ["TopMetal1", 1098.88, 450.00],
    ["TopMetal1", 1098.88, 600.00],
    ["TopMetal1", 1098.88, 750.00],
    ["TopMetal1", 1098.88, 900.00],
    ["TopMetal1", 1098.88, 1050.00],
    ["TopMetal1", 1098.88, 1200.00],
    ["TopMetal1", 1098.88, 1350.00],
    ["TopMetal1", 1098.88, 1500.00],
    ["TopMetal1", 1098.88, 1650.00],
    ["TopMetal1", 1174.48, 150.00],
    ["TopMetal1", 1174.48, 300.00],
    ["TopMetal1", 1174.48, 450.00],
    ["TopMetal1", 1174.48, 600.00],
    ["TopMetal1", 1174.48, 750.00],
    ["TopMetal1", 1174.48, 900.00],
    ["TopMetal1", 1174.48, 1050.00],
    ["TopMetal1", 1174.48, 1200.00],
    ["TopMetal1", 1174.48, 1350.00],
    ["TopMetal1", 1174.48, 1500.00],
    ["TopMetal1", 1174.48, 1650.00],
    ["TopMetal1", 1250.08, 150.00],
    ["TopMetal1", 1250.08, 300.00],
    ["TopMetal1", 1250.08, 450.00],
    ["TopMetal1", 1250.08, 600.00],
    ["TopMetal1", 1250.08, 750.00],
    ["TopMetal1", 1250.08, 900.00],
    ["TopMetal1", 1250.08, 1050.00],
    ["TopMetal1", 1250.08, 1200.00],
    ["TopMetal1", 1250.08, 1350.00],
    ["TopMetal1", 1250.08, 1500.00],
    ["TopMetal1", 1250.08, 1650.00],
    ["TopMetal1", 1325.68, 150.00],
    ["TopMetal1", 1325.68, 300.00],
    ["TopMetal1", 1325.68, 450.00],
    ["TopMetal1", 1325.68, 600.00],
    ["TopMetal1", 1325.68, 750.00],
    ["TopMetal1", 1325.68, 900.00],
    ["TopMetal1", 1325.68, 1050.00],
    ["TopMetal1", 1325.68, 1200.00],
    ["TopMetal1", 1325.68, 1350.00],
    ["TopMetal1", 1325.68, 1500.00],
    ["TopMetal1", 1325.68, 1650.00],
    ["TopMetal1", 1401.28, 150.00],
    ["TopMetal1", 1401.28, 300.00],
    ["TopMetal1", 1401.28, 450.00],
    ["TopMetal1", 1401.28, 600.00],
    ["TopMetal1", 1401.28, 750.00],
    ["TopMetal1", 1401.28, 900.00],
    ["TopMetal1", 1401.28, 1050.00],
    ["TopMetal1", 1401.28, 1200.00],
    ["TopMetal1", 1401.28, 1350.00],
    ["TopMetal1", 1401.28, 1500.00],
    ["TopMetal1", 1401.28, 1650.00],
    ["TopMetal1", 1476.88, 150.00],
    ["TopMetal1", 1476.88, 300.00],
    ["TopMetal1", 1476.88, 450.00],
    ["TopMetal1", 1476.88, 600.00],
    ["TopMetal1", 1476.88, 750.00],
    ["TopMetal1", 1476.88, 900.00],
    ["TopMetal1", 1476.88, 1050.00],
    ["TopMetal1", 1476.88, 1200.00],
    ["TopMetal1", 1476.88, 1350.00],
    ["TopMetal1", 1476.88, 1500.00],
    ["TopMetal1", 1476.88, 1650.00],
    ["TopMetal1", 1552.48, 150.00],
    ["TopMetal1", 1552.48, 300.00],
    ["TopMetal1", 1552.48, 450.00],
    ["TopMetal1", 1552.48, 600.00],
    ["TopMetal1", 1552.48, 750.00],
    ["TopMetal1", 1552.48, 900.00],
    ["TopMetal1", 1552.48, 1050.00],
    ["TopMetal1", 1552.48, 1200.00],
    ["TopMetal1", 1552.48, 1350.00],
    ["TopMetal1", 1552.48, 1500.00],
    ["TopMetal1", 1552.48, 1650.00],
    ["TopMetal1", 1628.08, 150.00],
    ["TopMetal1", 1628.08, 300.00],
    ["TopMetal1", 1628.08, 450.00],
    ["TopMetal1", 1628.08, 600.00],
    ["TopMetal1", 1628.08, 750.00],
    ["TopMetal1", 1628.08, 900.00],
    ["TopMetal1", 1628.08, 1050.00],
    ["TopMetal1", 1628.08, 1200.00],
    ["TopMetal1", 1628.08, 1350.00],
    ["TopMetal1", 1628.08, 1500.00],
    ["TopMetal1", 1628.08, 1650.00],
    ["TopMetal1", 1703.68, 150.00],
    ["TopMetal1", 1703.68, 300.00],
    ["TopMetal1", 1703.68, 450.00],
    ["TopMetal1", 1703.68, 600.00],
    ["TopMetal1", 1703.68, 750.00],
    ["TopMetal1", 1703.68, 900.00],
    ["TopMetal1", 1703.68, 1050.00],
    ["TopMetal1", 1703.68, 1200.00],
    ["TopMetal1", 1703.68, 1350.00],
    ["TopMetal1", 1703.68, 1500.00],
    ["TopMetal1", 1703.68, 1650.00],
    ["TopMetal1", 1779.28, 150.00],
    ["TopMetal1", 1779.28, 300.00],
    ["TopMetal1", 1779.28, 450.00],
    ["TopMetal1", 1779.28, 600.00],
    ["TopMetal1", 1779.28, 750.00],
    ["TopMetal1", 1779.28, 900.00],
    ["TopMetal1", 1779.28, 1050.00],
    ["TopMetal1", 1779.28, 1200.00],
    ["TopMetal1", 1779.28, 1350.00],
    ["TopMetal1", 1779.28, 1500.00],
    ["TopMetal1", 1779.28, 1650.00],
    ["TopMetal1", 1854.88, 150.00],
    ["TopMetal1", 1854.88, 300.00],
    ["TopMetal1", 1854.88, 450.00],
    ["TopMetal1", 1854.88, 600.00],
    ["TopMetal1", 1854.88, 750.00],
    ["TopMetal1", 1854.88, 900.00],
    ["TopMetal1", 1854.88, 1050.00],
    ["TopMetal1", 1854.88, 1200.00],
    ["TopMetal1", 1854.88, 1350.00],
    ["TopMetal1", 1854.88, 1500.00],
    ["TopMetal1", 1854.88, 1650.00],
    ["TopMetal1", 1930.48, 150.00],
    ["TopMetal1", 1930.48, 300.00],
    ["TopMetal1", 1930.48, 450.00],
    ["TopMetal1", 1930.48, 600.00],
    ["TopMetal1", 1930.48, 750.00],
    ["TopMetal1", 1930.48, 900.00],
    ["TopMetal1", 1930.48, 1050.00],
    ["TopMetal1", 1930.48, 1200.00],
    ["TopMetal1", 1930.48, 1350.00],
    ["TopMetal1", 1930.48, 1500.00],
    ["TopMetal1", 1930.48, 1650.00],
    ["TopMetal1", 2006.08, 150.00],
    ["TopMetal1", 2006.08, 300.00],
    ["TopMetal1", 2006.08, 450.00],
    ["TopMetal1", 2006.08, 600.00],
    ["TopMetal1", 2006.08, 750.00],
    ["TopMetal1", 2006.08, 900.00],
    ["TopMetal1", 2006.08, 1050.00],
    ["TopMetal1", 2006.08, 1200.00],
    ["TopMetal1", 2006.08, 1350.00],
    ["TopMetal1", 2006.08, 1500.00],
    ["TopMetal1", 2006.08, 1650.00],
    ["TopMetal1", 2081.68, 150.00],
    ["TopMetal1", 2081.68, 300.00],
    ["TopMetal1", 2081.68, 450.00],
    ["TopMetal1", 2081.68, 600.00],
    ["TopMetal1", 2081.68, 750.00],
    ["TopMetal1", 2081.68, 900.00],
    ["TopMetal1", 2081.68, 1050.00],
    ["TopMetal1", 2081.68, 1200.00],
    ["TopMetal1", 2081.68, 1350.00],
    ["TopMetal1", 2081.68, 1500.00],
    ["TopMetal1", 2081.68, 1650.00],
    ["TopMetal1", 2157.28, 150.00],
    ["TopMetal1", 2157.28, 300.00],
    ["TopMetal1", 2157.28, 450.00],
    ["TopMetal1", 2157.28, 600.00],
    ["TopMetal1", 2157.28, 750.00],
    ["TopMetal1", 2157.28, 900.00],
    ["TopMetal1", 2157.28, 1050.00],
    ["TopMetal1", 2157.28, 1200.00],
    ["TopMetal1", 2157.28, 1350.00],
    ["TopMetal1", 2157.28, 1500.00],
    ["TopMetal1", 2157.28, 1650.00],
    ["TopMetal1", 2232.88, 150.00],
    ["TopMetal1", 2232.88, 300.00],
    ["TopMetal1", 2232.88, 450.00],
    ["TopMetal1", 2232.88, 600.00],
    ["TopMetal1", 2232.88, 750.00],
    ["TopMetal1", 2232.88, 900.00],
    ["TopMetal1", 2232.88, 1050.00],
    ["TopMetal1", 2232.88, 1200.00],
    ["TopMetal1", 2232.88, 1350.00],
    ["TopMetal1", 2232.88, 1500.00],
    ["TopMetal1", 2232.88, 1650.00],
    ["TopMetal1", 2308.48, 150.00],
    ["TopMetal1", 2308.48, 300.00],
    ["TopMetal1", 2308.48, 450.00],
    ["TopMetal1", 2308.48, 600.00],
    ["TopMetal1", 2308.48, 750.00],
    ["TopMetal1", 2308.48, 900.00],
    ["TopMetal1", 2308.48, 1050.00],
    ["TopMetal1", 2308.48, 1200.00],
    ["TopMetal1", 2308.48, 1350.00],
    ["TopMetal1", 2308.48, 1500.00],
    ["TopMetal1", 2308.48, 1650.00],
    ["TopMetal1", 2384.08, 150.00],
    ["TopMetal1", 2384.08, 300.00],
    ["TopMetal1", 2384.08, 450.00],
    ["TopMetal1", 2384.08, 600.00],
    ["TopMetal1", 2384.08, 750.00],
    ["TopMetal1", 2384.08, 900.00],
    ["TopMetal1", 2384.08, 1050.00],
    ["TopMetal1", 2384.08, 1200.00],
    ["TopMetal1", 2384.08, 1350.00],
    ["TopMetal1", 2384.08, 1500.00],
    ["TopMetal1", 2384.08, 1650.00],
    ["TopMetal1", 2459.68, 150.00],
    ["TopMetal1", 2459.68, 300.00],
    ["TopMetal1", 2459.68, 450.00],
    ["TopMetal1", 2459.68, 600.00],
    ["TopMetal1", 2459.68, 750.00],
    ["TopMetal1", 2459.68, 900.00],
    ["TopMetal1", 2459.68, 1050.00],
    ["TopMetal1", 2459.68, 1200.00],
    ["TopMetal1", 2459.68, 1350.00],
    ["TopMetal1", 2459.68, 1500.00],
    ["TopMetal1", 2459.68, 1650.00],
    ["TopMetal1", 2535.28, 150.00],
    ["TopMetal1", 2535.28, 300.00],
    ["TopMetal1", 2535.28, 450.00],
    ["TopMetal1", 2535.28, 600.00],
    ["TopMetal1", 2535.28, 750.00],
    ["TopMetal1", 2535.28, 900.00],
    ["TopMetal1", 2535.28, 1050.00],
    ["TopMetal1", 2535.28, 1200.00],
    ["TopMetal1", 2535.28, 1350.00],
    ["TopMetal1", 2535.28, 1500.00],
    ["TopMetal1", 2535.28, 1650.00],
]
