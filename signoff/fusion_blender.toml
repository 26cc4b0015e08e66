include = "signoff/fusion_blender.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/fusion_blender.v"
def = "build/flow/detail_place.def"
gds = "build/flow/fusion_blender.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs
# Four IR line-cache banks (two-port), and one statistics, one weight and four pixel-delay
# RAMs (single-port). The single-port views are the kit's own: the flow platform's copy of its
# Liberty gives the output load limit as 6.4e-14 pF, which no net can meet.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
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
