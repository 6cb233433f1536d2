include = "signoff/ntg_top.limits.toml"
design = "design.json"
patience = 6

name = "ntg_top_eco"

[files]
synth = "build/ntg_top/synth.v"
odb = "build/eco/ntg_top/final.odb"
gds = "build/eco/ntg_top/final.gds"

# ANTENNA ECO
# The released top's final database, as make rebuilds it, is the start. The
# ECO adds antenna diodes and routes their nets again, and fill cells give
# way to the diodes.

[frozen]
start = "build/ntg_top/final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_antenna_*", "eco_fill_*"]
reason = "the antenna ECO adds diodes (eco_antenna_*) beside gates whose wires break the antenna rule, and fill (eco_fill_*) in the gaps around them; the fill cells that the diodes displace are listed by name"

# Setup and hold no worse than the released top, and power within 1% of it
# (release-1.0: +0.562 ns, +0.0658 ns, 150.965 mW).

[[goal]]
figure = "setup_slack_ns"
min = 0.562

[[goal]]
figure = "hold_slack_ns"
min = 0.0658

[[goal]]
figure = "power_mw"
min = 149.46
max = 152.47

# DECKS
# The kit's extra rules are left out, as a release of over 10,000 cells does. On the whole top
# they ran for over three hours without finishing (signoff-4), and the partition passes them.

[decks]
extra_rules = false

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ntg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntg_top.shift.sdc"]

# CORNERS
# The long-life grade caps max_transition in the slow views; delays stay the kit's.

[[corner]]
name = "slow_1p08V_125C"
lib = "build/grade/sg13g2_stdcell_slow_1p08V_125C.lib"

# PORT BUDGETS
# The specification's budgets for lane, AXI, time-code and interrupt pins are in the limits file
# for the functional mode. In scan shift they keep the same delays. Resets are asynchronous and
# bounded by set_max_delay. Scan pins get half of the 40 ns shift period outside.

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "axi_aclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "axi_aresetn"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "tc_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_8"
load_ff = 50.0

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 5.5]
load_ff = 50.0

# MACROS
# The kit ships its SRAMs' fast view at -55 C only. It is faster than a -40 C view would be,
# so it only makes hold harder.


[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "build/grade/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "build/grade/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "build/grade/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "port_engine"
lef = "build/port_engine/port_engine.lef"
gds = "build/port_engine/final.gds"
lib = { slow = "build/port_engine/port_engine_slow_1p08V_125C.lib", typical = "build/port_engine/port_engine_typ_1p20V_25C.lib", fast = "build/port_engine/port_engine_fast_1p32V_m40C.lib" }

# SCAN

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "the AXI4-Lite port decodes byte addresses of 32-bit registers and ignores address bits 1:0 and AxPROT (interface specification, Registers)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where top scan chain 0 passes from the clk registers to the axi_aclk registers at its end"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; functional mode holds the scan enable and test mode low"

[[retimed]]
registers = ["*tc_time", "*tc_send_value"]
reason = "synthesis merges tc_send_value into tc_time, which the timecode unit loads with the same value at every tick and resets alike"

# RESETS

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, released through the reset synchronizers"
