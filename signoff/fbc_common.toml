# The flow builds on the kit's own technology and cell LEFs, whose TopMetal1 rules and via generators differ from
# the stock flow platform's, so sign-off reads the layout with the same files.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc.sdc"]

# SCAN PORTS IN FUNC
# Outside shift the chain ends are still timed, at half their chain clock's period as in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"      # bitmap banks

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"      # row and column count tables

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"      # edge buffer

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_q"]
reason = "the register request crosses into clk through the two-flop synchronizer u_regport.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
reason = "the acknowledge crosses back into reg_clk through the two-flop synchronizer u_regport.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_running"]
reason = "the core reset reaches reg_clk as data, a clk flop that the core reset clears, through the two-flop synchronizer u_regport.u_core_release_sync, so no reg_clk flop is cleared by rst_n"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_we", "u_regport.core_addr", "u_regport.core_wdata"]
reason = "write enable, address and data are loaded when a request is taken and held by the handshake; the register file samples them only on the first clk edge that sees the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a two-flop reset synchronizer in each clock they clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset ports reach the flops directly and the tester holds them inactive through shift"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field in write data bits 18 to 23 or 25 to 31, so those bits change nothing and synthesis removes their front-end flops"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every flop to a scan flop with its scan pins tied low; the layout joins scan_en and stitches the chains by location after the first global placement, while the RTL ties the scan outputs low"

# COVERAGE
[[coverage.exclude]]
module = "fbc_scan_ctrl"
text = ["default: begin"]
reason = "the tile state register holds five of the eight codes of its 3-bit type and is only ever loaded with those five, so no input reaches the default arm, which returns an unused code to CLEAR"
