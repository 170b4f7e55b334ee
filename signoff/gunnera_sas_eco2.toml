# Gunnera-SAS sign-off configuration of the second functional ECO

include = "signoff/gunnera_sas.limits.toml"
# The ECO's layout is the block's, so it signs off under the block's name
name = "gunnera_sas"
design = "build/eco2/src/design.json"

# The ECO's layout folder, which -D layout=FOLDER can point at a trial
[vars]
layout = "build/eco2/final"

[files]
synth = "build/eco2/synth/gunnera_sas.v"
def = "$layout/gunnera_sas.def"
gds = "$layout/gunnera_sas.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gunnera_sas_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnera_sas_shift.sdc"]

# SRAM macros
# The layout reads run-time copies of the kit's LEFs that give every input pin
# a gate area, so that antenna repair protects the nets into the macros. The
# testbench's models stand in for the kit's.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/eco2/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/eco2/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0", "u_*.u_macro/addr1", "u_*.u_macro/wmask0"]
reason = "the SRAM Liberty sets a 0.04 ns slew limit on its address and mask pins that no cell of the kit can meet; the SDC holds them to 0.75 ns, inside the range of the macro's tables"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement; the RTL ties scan_out low and leaves scan_in unread, and functional mode holds scan_en and test_mode low"

# Reset inputs
# In shift mode test_mode takes each raw reset pin past its synchronizer to the
# register clears, so that mode gets its own entry ahead of the others.
[[crossing]]
scheme = "other"
from = ["rst_link_n", "rst_cmd_n", "rst_reg_n"]
modes = ["shift"]
reason = "in scan shift test_mode routes each reset pin past its synchronizer, and the tester holds the resets inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
modes = ["func"]
reason = "block reset, released through the clk_link reset synchronizer; it also clears the clk_cmd and clk_reg synchronizers at once"

[[crossing]]
scheme = "synchroniser"
from = ["rst_cmd_n", "rst_reg_n"]
modes = ["func"]
reason = "domain resets from outside pins, each released through a two-flop synchronizer in its own domain"

# Supply feed points
# The block is fed at the west and east ends of its met5 straps. The power grid
# stage writes these points.
[power]
sources.VPWR = [
  ["met5", 0.800, 1656.480], ["met5", 3355.680, 1656.480],
  ["met5", 0.800, 1629.280], ["met5", 3355.680, 1629.280],
  ["met5", 0.800, 1602.080], ["met5", 3355.680, 1602.080],
  ["met5", 0.800, 1574.880], ["met5", 3355.680, 1574.880],
  ["met5", 0.800, 1547.680], ["met5", 3355.680, 1547.680],
  ["met5", 0.800, 1520.480], ["met5", 3355.680, 1520.480],
  ["met5", 0.800, 1493.280], ["met5", 3355.680, 1493.280],
  ["met5", 0.800, 1466.080], ["met5", 3355.680, 1466.080],
  ["met5", 0.800, 1438.880], ["met5", 3355.680, 1438.880],
  ["met5", 0.800, 1411.680], ["met5", 3355.680, 1411.680],
  ["met5", 0.800, 1384.480], ["met5", 3355.680, 1384.480],
  ["met5", 0.800, 1357.280], ["met5", 3355.680, 1357.280],
  ["met5", 0.800, 1330.080], ["met5", 3355.680, 1330.080],
  ["met5", 0.800, 1302.880], ["met5", 3355.680, 1302.880],
  ["met5", 0.800, 1275.680], ["met5", 3355.680, 1275.680],
  ["met5", 0.800, 1248.480], ["met5", 3355.680, 1248.480],
  ["met5", 0.800, 1221.280], ["met5", 3355.680, 1221.280],
  ["met5", 0.800, 1194.080], ["met5", 3355.680, 1194.080],
  ["met5", 0.800, 1166.880], ["met5", 3355.680, 1166.880],
  ["met5", 0.800, 1139.680], ["met5", 3355.680, 1139.680],
  ["met5", 0.800, 1112.480], ["met5", 3355.680, 1112.480],
  ["met5", 0.800, 1085.280], ["met5", 3355.680, 1085.280],
  ["met5", 0.800, 1058.080], ["met5", 3355.680, 1058.080],
  ["met5", 0.800, 1030.880], ["met5", 3355.680, 1030.880],
  ["met5", 0.800, 1003.680], ["met5", 3355.680, 1003.680],
  ["met5", 0.800, 976.480], ["met5", 3355.680, 976.480],
  ["met5", 0.800, 949.280], ["met5", 3355.680, 949.280],
  ["met5", 0.800, 922.080], ["met5", 3355.680, 922.080],
  ["met5", 0.800, 894.880], ["met5", 3355.680, 894.880],
  ["met5", 0.800, 867.680], ["met5", 3355.680, 867.680],
  ["met5", 0.800, 840.480], ["met5", 3355.680, 840.480],
  ["met5", 0.800, 813.280], ["met5", 3355.680, 813.280],
  ["met5", 0.800, 786.080], ["met5", 3355.680, 786.080],
  ["met5", 0.800, 758.880], ["met5", 3355.680, 758.880],
  ["met5", 0.800, 731.680], ["met5", 3355.680, 731.680],
  ["met5", 0.800, 704.480], ["met5", 3355.680, 704.480],
  ["met5", 0.800, 677.280], ["met5", 3355.680, 677.280],
  ["met5", 0.800, 650.080], ["met5", 3355.680, 650.080],
  ["met5", 0.800, 622.880], ["met5", 3355.680, 622.880],
  ["met5", 0.800, 595.680], ["met5", 3355.680, 595.680],
  ["met5", 0.800, 568.480], ["met5", 3355.680, 568.480],
  ["met5", 0.800, 541.280], ["met5", 3355.680, 541.280],
  ["met5", 0.800, 514.080], ["met5", 3355.680, 514.080],
  ["met5", 0.800, 486.880], ["met5", 3355.680, 486.880],
  ["met5", 0.800, 459.680], ["met5", 3355.680, 459.680],
  ["met5", 0.800, 432.480], ["met5", 3355.680, 432.480],
  ["met5", 0.800, 405.280], ["met5", 3355.680, 405.280],
  ["met5", 0.800, 378.080], ["met5", 3355.680, 378.080],
  ["met5", 0.800, 350.880], ["met5", 3355.680, 350.880],
  ["met5", 0.800, 323.680], ["met5", 3355.680, 323.680],
  ["met5", 0.800, 296.480], ["met5", 3355.680, 296.480],
  ["met5", 0.800, 269.280], ["met5", 3355.680, 269.280],
  ["met5", 0.800, 242.080], ["met5", 3355.680, 242.080],
  ["met5", 0.800, 214.880], ["met5", 3355.680, 214.880],
  ["met5", 0.800, 187.680], ["met5", 3355.680, 187.680],
  ["met5", 0.800, 160.480], ["met5", 3355.680, 160.480],
  ["met5", 0.800, 133.280], ["met5", 3355.680, 133.280],
  ["met5", 0.800, 106.080], ["met5", 3355.680, 106.080],
  ["met5", 0.800, 78.880], ["met5", 3355.680, 78.880],
  ["met5", 0.800, 51.680], ["met5", 3355.680, 51.680],
  ["met5", 0.800, 24.480], ["met5", 3355.680, 24.480],
]
sources.VGND = [
  ["met5", 0.800, 1642.880], ["met5", 3355.680, 1642.880],
  ["met5", 0.800, 1615.680], ["met5", 3355.680, 1615.680],
  ["met5", 0.800, 1588.480], ["met5", 3355.680, 1588.480],
  ["met5", 0.800, 1561.280], ["met5", 3355.680, 1561.280],
  ["met5", 0.800, 1534.080], ["met5", 3355.680, 1534.080],
  ["met5", 0.800, 1506.880], ["met5", 3355.680, 1506.880],
  ["met5", 0.800, 1479.680], ["met5", 3355.680, 1479.680],
  ["met5", 0.800, 1452.480], ["met5", 3355.680, 1452.480],
  ["met5", 0.800, 1425.280], ["met5", 3355.680, 1425.280],
  ["met5", 0.800, 1398.080], ["met5", 3355.680, 1398.080],
  ["met5", 0.800, 1370.880], ["met5", 3355.680, 1370.880],
  ["met5", 0.800, 1343.680], ["met5", 3355.680, 1343.680],
  ["met5", 0.800, 1316.480], ["met5", 3355.680, 1316.480],
  ["met5", 0.800, 1289.280], ["met5", 3355.680, 1289.280],
  ["met5", 0.800, 1262.080], ["met5", 3355.680, 1262.080],
  ["met5", 0.800, 1234.880], ["met5", 3355.680, 1234.880],
  ["met5", 0.800, 1207.680], ["met5", 3355.680, 1207.680],
  ["met5", 0.800, 1180.480], ["met5", 3355.680, 1180.480],
  ["met5", 0.800, 1153.280], ["met5", 3355.680, 1153.280],
  ["met5", 0.800, 1126.080], ["met5", 3355.680, 1126.080],
  ["met5", 0.800, 1098.880], ["met5", 3355.680, 1098.880],
  ["met5", 0.800, 1071.680], ["met5", 3355.680, 1071.680],
  ["met5", 0.800, 1044.480], ["met5", 3355.680, 1044.480],
  ["met5", 0.800, 1017.280], ["met5", 3355.680, 1017.280],
  ["met5", 0.800, 990.080], ["met5", 3355.680, 990.080],
  ["met5", 0.800, 962.880], ["met5", 3355.680, 962.880],
  ["met5", 0.800, 935.680], ["met5", 3355.680, 935.680],
  ["met5", 0.800, 908.480], ["met5", 3355.680, 908.480],
  ["met5", 0.800, 881.280], ["met5", 3355.680, 881.280],
  ["met5", 0.800, 854.080], ["met5", 3355.680, 854.080],
  ["met5", 0.800, 826.880], ["met5", 3355.680, 826.880],
  ["met5", 0.800, 799.680], ["met5", 3355.680, 799.680],
  ["met5", 0.800, 772.480], ["met5", 3355.680, 772.480],
  ["met5", 0.800, 745.280], ["met5", 3355.680, 745.280],
  ["met5", 0.800, 718.080], ["met5", 3355.680, 718.080],
  ["met5", 0.800, 690.880], ["met5", 3355.680, 690.880],
  ["met5", 0.800, 663.680], ["met5", 3355.680, 663.680],
  ["met5", 0.800, 636.480], ["met5", 3355.680, 636.480],
  ["met5", 0.800, 609.280], ["met5", 3355.680, 609.280],
  ["met5", 0.800, 582.080], ["met5", 3355.680, 582.080],
  ["met5", 0.800, 554.880], ["met5", 3355.680, 554.880],
  ["met5", 0.800, 527.680], ["met5", 3355.680, 527.680],
  ["met5", 0.800, 500.480], ["met5", 3355.680, 500.480],
  ["met5", 0.800, 473.280], ["met5", 3355.680, 473.280],
  ["met5", 0.800, 446.080], ["met5", 3355.680, 446.080],
  ["met5", 0.800, 418.880], ["met5", 3355.680, 418.880],
  ["met5", 0.800, 391.680], ["met5", 3355.680, 391.680],
  ["met5", 0.800, 364.480], ["met5", 3355.680, 364.480],
  ["met5", 0.800, 337.280], ["met5", 3355.680, 337.280],
  ["met5", 0.800, 310.080], ["met5", 3355.680, 310.080],
  ["met5", 0.800, 282.880], ["met5", 3355.680, 282.880],
  ["met5", 0.800, 255.680], ["met5", 3355.680, 255.680],
  ["met5", 0.800, 228.480], ["met5", 3355.680, 228.480],
  ["met5", 0.800, 201.280], ["met5", 3355.680, 201.280],
  ["met5", 0.800, 174.080], ["met5", 3355.680, 174.080],
  ["met5", 0.800, 146.880], ["met5", 3355.680, 146.880],
  ["met5", 0.800, 119.680], ["met5", 3355.680, 119.680],
  ["met5", 0.800, 92.480], ["met5", 3355.680, 92.480],
  ["met5", 0.800, 65.280], ["met5", 3355.680, 65.280],
  ["met5", 0.800, 38.080], ["met5", 3355.680, 38.080],
]

# Constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = [
  "ftl_desc[123]", "ftl_desc[122]", "ftl_desc[121]", "ftl_desc[120]",
  "ftl_desc[98]", "ftl_desc[97]", "ftl_desc[96]", "ftl_desc[31]",
  "ftl_desc[30]", "ftl_desc[29]", "ftl_desc[28]", "ftl_desc[27]",
  "ftl_desc[26]", "ftl_desc[25]", "ftl_desc[24]", "ftl_desc[23]",
  "ftl_desc[22]", "ftl_desc[21]", "ftl_desc[20]", "ftl_desc[19]",
  "ftl_desc[18]", "ftl_desc[17]", "ftl_desc[16]", "ftl_desc[15]",
  "ftl_desc[14]", "ftl_desc[13]", "ftl_desc[12]", "ftl_desc[11]",
  "ftl_desc[10]", "ftl_desc[9]", "ftl_desc[8]", "ftl_desc[7]", "ftl_desc[6]",
  "ftl_desc[5]", "ftl_desc[4]", "ftl_desc[3]", "ftl_desc[2]", "ftl_desc[1]",
  "ftl_desc[0]",
]
reason = "the descriptor format of the interface specification (FTL port, Descriptors) fixes bits 123:120, 98:96 and 31:0 at 0"

[[allow]]
what = "constant_output"
names = ["phy0_tx_k[2]", "phy0_tx_k[1]", "phy0_tx_k[0]", "phy1_tx_k[2]", "phy1_tx_k[1]", "phy1_tx_k[0]"]
reason = "the block sends primitives with their K28.5 in the first character only (interface specification, Dword format), so only k[3] is ever set"

[[allow]]
what = "unread_input"
names = [
  "ftl_cpl[23]", "ftl_cpl[22]", "ftl_cpl[21]", "ftl_cpl[20]", "ftl_cpl[19]",
  "ftl_cpl[18]", "ftl_cpl[17]", "ftl_cpl[16]", "ftl_cpl[15]", "ftl_cpl[14]",
  "ftl_cpl[13]", "ftl_cpl[12]", "ftl_cpl[11]", "ftl_cpl[10]", "ftl_cpl[9]",
  "ftl_cpl[8]",
]
reason = "the completion format of the interface specification (FTL port, Completions) fixes bits 23:8 at 0, and the block does not check them"

[[allow]]
what = "unread_input"
names = ["reg_addr[1]", "reg_addr[0]"]
reason = "registers are 32 bits wide at byte addresses, and the interface specification (Register port) says that address bits 1:0 are ignored"

# Coverage exclusions
[[coverage.exclude]]
module = "rst_sync"
text = ["test_mode ? raw_n : synced_n"]
reason = "the scan bypass is selected only with test_mode high, and test_mode is 0 in functional mode"

[[coverage.exclude]]
module = "nexus_purge"
text = ["default: begin"]
reason = "the state register has five used codes and no transition writes the other three"

[[coverage.exclude]]
module = "rx_dispatch"
text = ["if (index != '1) begin"]
reason = "the receive buffer stores at most 263 dwords of a frame, so the dword index never reaches its saturation value of 511"

# Outline fixed at RTL freeze
# The core is 3335.92 by 1656.48 um, sized from the synthesized netlist at 45%
# starting utilization. flow/settings.tcl holds the same height.
[[goal]]
figure = "core_area_um2"
max = 5525885

# Unchanged since the release
# The start is the released layout that make rebuilds from the release's
# sources. The ECO changes logic cones and adds, removes or replaces the
# registers that the patch names, so ports, pins and their order, the outline,
# the clock trees and the place of every other cell stay.
[frozen]
start = "build/flow/final/gunnera_sas.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on release 2.0: only the fan-in cones of the registers, clock gates and macro inputs whose function the patch changes are replaced; the excepted cells are the released cone cells that the ECO left without a load and removed, and the registers that the patch adds, which join the nearest leaf of their clock"
# The list below is written by make eco-except from the released and the
# ECO's final DEF.
except = [
]
