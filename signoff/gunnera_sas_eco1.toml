# Gunnera-SAS sign-off configuration of the first functional ECO

include = "signoff/gunnera_sas_eco1.limits.toml"
design = "build/eco1/src/design.json"

# The ECO's layout folder, which -D layout=FOLDER can point at a trial
[vars]
layout = "build/eco1/final"

[files]
synth = "build/eco1/synth/gunnera_sas.v"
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
model = ["build/eco1/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/eco1/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
# sources. The ECO changes logic cones only, so ports, pins and their order,
# the outline, the clock trees and the place of every other cell stay.
[frozen]
start = "build/flow/final/gunnera_sas.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on release 1.1: only the fan-in cones of the registers and clock gates whose function the patch changes are replaced, and the excepted cells are the released cone cells that the ECO left without a load and removed; the ECO adds no cell to a clock tree"
# The list below is written by make eco1-except from the released and the
# ECO's final DEF.
except = [
  "_042340_",
  "_042733_",
  "_043733_",
  "_044145_",
  "_044794_",
  "_044990_",
  "_044992_",
  "_045017_",
  "_049462_",
  "_049463_",
  "_049545_",
  "_049855_",
  "_049857_",
  "_049864_",
  "_049878_",
  "_049883_",
  "_049884_",
  "_049885_",
  "_049893_",
  "_049894_",
  "_049895_",
  "_049896_",
  "_049897_",
  "_049995_",
  "_049996_",
  "_049997_",
  "_049998_",
  "_050006_",
  "_050007_",
  "_050008_",
  "_050009_",
  "_050010_",
  "_050011_",
  "_050012_",
  "_050013_",
  "_050014_",
  "_050015_",
  "_050016_",
  "_050017_",
  "_050018_",
  "_050019_",
  "_050020_",
  "_050030_",
  "_050032_",
  "_050074_",
  "_050075_",
  "_050076_",
  "_050077_",
  "_050078_",
  "_050367_",
  "_050371_",
  "_050372_",
  "_050373_",
  "_050374_",
  "_050375_",
  "_050376_",
  "_050379_",
  "_050403_",
  "_050404_",
  "_050405_",
  "_050460_",
  "_050461_",
  "_050462_",
  "_050463_",
  "_050642_",
  "_050710_",
  "_050730_",
  "_050953_",
  "_050954_",
  "_050955_",
  "_050956_",
  "_051062_",
  "_051063_",
  "_051065_",
  "_051080_",
  "_051083_",
  "_051090_",
  "_054518_",
  "_054520_",
  "_054521_",
  "_054522_",
  "_054603_",
  "_054615_",
  "_054616_",
  "_054618_",
  "_054619_",
  "_054626_",
  "_054627_",
  "_054628_",
  "_054643_",
  "_054646_",
  "_054649_",
  "_054663_",
  "_054664_",
  "_054665_",
  "_054666_",
  "_054667_",
  "_054677_",
  "_054678_",
  "_054679_",
  "_054680_",
  "_054681_",
  "_054682_",
  "_054683_",
  "_054684_",
  "_054685_",
  "_054686_",
  "_054687_",
  "_054688_",
  "_054689_",
  "_054690_",
  "_054691_",
  "_054692_",
  "_054693_",
  "_054694_",
  "_054695_",
  "_054696_",
  "_054742_",
  "_054749_",
  "_054756_",
  "_054829_",
  "_054838_",
  "_054944_",
  "_054952_",
  "_054958_",
  "_054960_",
  "_054968_",
  "_054969_",
  "_054970_",
  "_054990_",
  "_054997_",
  "_055002_",
  "_055006_",
  "_055052_",
  "_055054_",
  "_055057_",
  "_055058_",
  "_055059_",
  "_055158_",
  "_055159_",
  "_055160_",
  "_055161_",
  "_055162_",
  "_055163_",
  "_055164_",
  "_055165_",
  "_055166_",
  "_055167_",
  "_055168_",
  "_055169_",
  "_055170_",
  "_055171_",
  "_055172_",
  "_055176_",
  "_055177_",
  "_055241_",
  "_055242_",
  "_055243_",
  "_055244_",
  "_055362_",
  "_055363_",
  "_055367_",
  "_058965_",
  "_059474_",
  "_059475_",
  "_059476_",
  "_059482_",
  "_059539_",
  "_059569_",
  "_059656_",
  "_059657_",
  "_059682_",
  "_059805_",
  "_059818_",
  "_059837_",
  "_059838_",
  "_059850_",
  "_059851_",
  "_059942_",
  "_059943_",
  "_059954_",
  "_059955_",
  "_059972_",
  "_059973_",
  "_059974_",
  "_059975_",
  "_059976_",
  "_059977_",
  "_059981_",
  "_059986_",
  "_059987_",
  "_059988_",
  "_059989_",
  "_059990_",
  "_059991_",
  "_059995_",
  "_059996_",
  "_059997_",
  "_059998_",
  "_059999_",
  "_060000_",
  "_060001_",
  "_060002_",
  "_060003_",
  "_063189_",
  "_063191_",
  "_063341_",
  "_063428_",
  "_063434_",
  "_063483_",
  "_063484_",
  "_063485_",
  "_063486_",
  "_063487_",
  "_063488_",
  "_063489_",
  "_063490_",
  "_063523_",
  "_063524_",
  "_063525_",
  "_063526_",
  "_063527_",
  "_063547_",
  "_063606_",
  "_063607_",
  "_063704_",
  "_063716_",
  "_063727_",
  "_063728_",
  "_063793_",
  "_063794_",
  "_063795_",
  "_063796_",
  "_063797_",
  "_063865_",
  "_063866_",
  "_063867_",
  "_063868_",
  "_063869_",
  "_063870_",
  "_063871_",
  "_063872_",
  "_063885_",
  "_063887_",
  "_063898_",
  "_063915_",
  "_063919_",
  "_063934_",
  "_063935_",
  "_063936_",
  "_063937_",
  "_063938_",
  "_063939_",
  "_063940_",
  "_063941_",
  "_063942_",
  "_063943_",
  "_063945_",
  "_063946_",
  "_063980_",
  "_063983_",
  "_063992_",
  "_064028_",
  "_064029_",
  "_064030_",
  "_064031_",
  "_064039_",
  "_064040_",
  "_064080_",
  "_064083_",
  "_064210_",
  "_067420_",
  "_067421_",
  "_067422_",
  "_067423_",
  "_067424_",
  "_067425_",
  "_067426_",
  "_067427_",
  "_067505_",
  "_067674_",
  "_067676_",
  "_067677_",
  "_067678_",
  "_067720_",
  "_067726_",
  "_067727_",
  "_067798_",
  "_067799_",
  "_067800_",
  "_067831_",
  "_067833_",
  "_067834_",
  "_067838_",
  "_067839_",
  "_067840_",
  "_067841_",
  "_067842_",
  "_067857_",
  "_067858_",
  "_067912_",
  "_067913_",
  "_067914_",
  "_067923_",
  "_067940_",
  "_067954_",
  "_067955_",
  "_067956_",
  "_067957_",
  "_067960_",
  "_067970_",
  "_067971_",
  "_067972_",
  "_067973_",
  "_067974_",
  "_067975_",
  "_067977_",
  "_067978_",
  "_067979_",
  "_067980_",
  "_067982_",
  "_067985_",
  "_067986_",
  "_067991_",
  "_068025_",
  "_068046_",
  "_070686_",
  "_070744_",
  "_070747_",
  "_070748_",
  "_070750_",
  "_070751_",
  "_070752_",
  "_070753_",
  "_070758_",
  "_070760_",
  "_070786_",
  "_070787_",
  "_070788_",
  "_070830_",
  "_070831_",
  "_070839_",
  "_070840_",
  "_070843_",
  "_072538_",
  "_072544_",
  "_072555_",
  "_072556_",
  "_072557_",
  "_072558_",
  "_072562_",
  "_072563_",
  "_072564_",
  "_072565_",
  "_072566_",
  "_072569_",
  "_072572_",
  "_072574_",
  "_072575_",
  "_072576_",
  "_072577_",
  "_072578_",
  "_072579_",
  "_072580_",
  "_072603_",
  "_072604_",
  "_072693_",
  "_072792_",
  "_072793_",
  "_072794_",
  "_072796_",
  "_072797_",
  "_072798_",
  "_072799_",
  "_072800_",
  "_072801_",
  "_072802_",
  "_072803_",
  "_072804_",
  "_072805_",
  "_072806_",
  "_072807_",
  "_072808_",
  "_072809_",
  "_072810_",
  "_072811_",
  "_072812_",
  "_072813_",
  "_072814_",
  "_072815_",
  "_072832_",
  "_072833_",
  "_072835_",
  "_072836_",
  "_072837_",
  "_072838_",
  "_072839_",
  "_072840_",
  "_072841_",
  "_072842_",
  "_072843_",
  "_072844_",
  "_072845_",
  "_072846_",
  "_072847_",
  "_072848_",
  "_072849_",
  "_072850_",
  "_072851_",
  "_072852_",
  "_072853_",
  "_072854_",
  "_072855_",
  "_072856_",
  "_072858_",
  "_072916_",
  "_072917_",
  "_072920_",
  "_072921_",
  "_072922_",
  "_072945_",
  "_072946_",
  "_072947_",
  "_072949_",
  "_072950_",
  "_072951_",
  "_072952_",
  "_072953_",
  "_072954_",
  "_072955_",
  "_074133_",
  "_074134_",
  "_074135_",
  "_074136_",
  "_074137_",
  "_074138_",
  "_074151_",
  "_074152_",
  "_074153_",
  "_074154_",
  "_074155_",
  "_074156_",
  "_074157_",
  "_074158_",
  "_074159_",
  "_074160_",
  "_074178_",
  "_074179_",
  "_074180_",
  "_074181_",
  "_074182_",
  "_074183_",
  "_074184_",
  "_074185_",
  "_074186_",
  "_074200_",
  "_074233_",
  "_074234_",
  "_074235_",
  "_074236_",
  "_074237_",
  "_074238_",
  "_074239_",
  "_074240_",
  "_074241_",
  "_074245_",
  "_074246_",
  "_074247_",
  "_074248_",
  "_074249_",
  "_074250_",
  "_074251_",
  "_074254_",
  "_074262_",
  "_075730_",
  "_075839_",
  "_075840_",
  "_075887_",
  "_077163_",
  "load_slew30500",
  "load_slew30554",
  "load_slew30743",
  "load_slew30753",
  "load_slew30841",
  "load_slew30869",
  "load_slew31113",
  "load_slew31683",
  "load_slew31684",
  "load_slew31721",
  "load_slew31836",
  "load_slew31897",
  "load_slew31898",
  "load_slew31899",
  "load_slew31900",
  "load_slew31901",
  "load_slew31902",
  "load_slew31904",
  "load_slew31905",
  "load_slew31906",
  "load_slew31907",
  "load_slew31908",
  "load_slew31909",
  "load_slew31910",
  "load_slew31911",
  "load_slew31912",
  "load_slew31917",
  "load_slew31918",
  "load_slew31919",
  "load_slew31920",
  "load_slew31921",
  "load_slew31922",
  "load_slew31923",
  "load_slew31924",
  "load_slew31925",
  "load_slew31926",
  "load_slew31927",
  "load_slew31928",
  "load_slew31929",
  "load_slew31930",
  "load_slew31931",
  "load_slew31932",
  "load_slew31933",
  "load_slew31934",
  "load_slew31935",
  "load_slew31936",
  "load_slew31937",
  "load_slew31938",
  "load_slew31940",
  "load_slew31941",
  "load_slew31942",
  "load_slew31943",
  "load_slew31944",
  "load_slew31945",
  "load_slew31946",
  "load_slew31947",
  "load_slew31948",
  "load_slew31949",
  "load_slew31950",
  "load_slew31951",
  "load_slew31952",
  "load_slew31953",
  "load_slew31954",
  "load_slew31955",
  "load_slew31961",
  "load_slew31962",
  "load_slew31963",
  "load_slew31965",
  "load_slew31966",
  "load_slew31967",
  "load_slew31968",
  "load_slew31969",
  "load_slew31970",
  "load_slew31971",
  "load_slew31972",
  "load_slew31973",
  "load_slew31974",
  "load_slew31975",
  "load_slew31976",
  "load_slew31977",
  "load_slew31978",
  "load_slew31979",
  "load_slew31980",
  "load_slew31981",
  "load_slew31982",
  "load_slew31983",
  "load_slew31984",
  "load_slew31985",
  "load_slew31987",
  "load_slew31988",
  "load_slew31989",
  "load_slew31990",
  "load_slew31991",
  "load_slew31995",
  "load_slew31996",
  "load_slew31997",
  "load_slew31998",
  "load_slew31999",
  "load_slew32000",
  "load_slew32001",
  "load_slew32002",
  "load_slew32003",
  "load_slew32004",
  "load_slew32005",
  "load_slew32006",
  "load_slew32007",
  "load_slew32008",
  "load_slew32009",
  "load_slew32010",
  "load_slew32011",
  "rebuffer10820",
  "rebuffer11769",
  "rebuffer12085",
  "rebuffer12526",
  "rebuffer12527",
  "rebuffer12542",
  "rebuffer12543",
  "rebuffer12545",
  "rebuffer12546",
  "rebuffer12547",
  "rebuffer12548",
  "rebuffer12549",
  "rebuffer12550",
  "rebuffer12551",
  "rebuffer12564",
  "rebuffer12565",
  "rebuffer12595",
  "rebuffer12596",
  "rebuffer12855",
  "rebuffer12860",
  "rebuffer12865",
  "rebuffer12866",
  "rebuffer12870",
  "rebuffer12871",
  "rebuffer12872",
  "rebuffer12873",
  "rebuffer12874",
  "rebuffer12875",
  "rebuffer12876",
  "rebuffer13340",
  "rebuffer13351",
  "rebuffer14007",
  "rebuffer14011",
  "rebuffer14565",
  "rebuffer14574",
  "rebuffer15022",
  "rebuffer15060",
  "rebuffer15777",
  "rebuffer15808",
  "rebuffer16047",
  "rebuffer16422",
  "rebuffer16555",
  "rebuffer16560",
  "rebuffer16567",
  "rebuffer16744",
  "rebuffer16745",
  "rebuffer17160",
  "rebuffer17202",
  "rebuffer17237",
  "rebuffer17254",
  "rebuffer17529",
  "rebuffer17530",
  "rebuffer17643",
  "rebuffer17738",
  "rebuffer17861",
  "rebuffer18471",
  "rebuffer18636",
  "rebuffer18722",
  "rebuffer18844",
  "rebuffer18846",
  "rebuffer18847",
  "rebuffer18930",
  "rebuffer18952",
  "rebuffer19059",
  "rebuffer19060",
  "rebuffer19061",
  "rebuffer19113",
  "rebuffer19412",
  "rebuffer19600",
  "rebuffer19602",
  "rebuffer19674",
  "rebuffer19778",
  "rebuffer19785",
  "rebuffer19786",
  "rebuffer19852",
  "rebuffer19855",
  "rebuffer19950",
  "rebuffer20028",
  "rebuffer20228",
  "rebuffer20231",
  "rebuffer20256",
  "rebuffer20392",
  "rebuffer20664",
  "rebuffer20665",
  "rebuffer20769",
  "rebuffer20770",
  "rebuffer20772",
  "rebuffer20994",
  "rebuffer21140",
  "rebuffer21141",
  "rebuffer21142",
  "rebuffer21143",
  "rebuffer21144",
  "rebuffer21145",
  "rebuffer21146",
  "rebuffer21295",
  "rebuffer21537",
  "rebuffer25373",
  "rebuffer26708",
  "rebuffer26709",
  "rebuffer26711",
  "rebuffer26712",
  "rebuffer26717",
  "rebuffer27249",
  "rebuffer27709",
  "rebuffer27863",
  "rebuffer27864",
  "rebuffer28090",
  "rebuffer28411",
  "rebuffer28429",
  "rebuffer28466",
  "rebuffer28509",
  "rebuffer28510",
  "rebuffer28618",
  "rebuffer28656",
  "rebuffer28706",
  "rebuffer28707",
  "rebuffer28731",
  "rebuffer29534",
  "rebuffer33178",
  "rebuffer33546",
  "rebuffer33742",
  "rebuffer33844",
  "rebuffer33845",
  "rebuffer33858",
  "rebuffer34090",
  "rebuffer34351",
  "rebuffer34609",
  "rebuffer34842",
  "rebuffer34843",
  "rebuffer34844",
  "rebuffer34845",
  "rebuffer34846",
  "rebuffer34847",
  "rebuffer34848",
  "rebuffer34849",
  "rebuffer34850",
  "rebuffer34851",
  "rebuffer34852",
  "rebuffer34853",
  "rebuffer34854",
  "rebuffer34855",
  "rebuffer34856",
  "rebuffer34857",
  "rebuffer34858",
  "rebuffer34859",
  "rebuffer34860",
  "rebuffer34861",
  "rebuffer34862",
  "rebuffer34863",
  "rebuffer34864",
  "rebuffer34865",
  "rebuffer34866",
  "rebuffer34867",
  "rebuffer34868",
  "rebuffer34869",
  "rebuffer34870",
  "rebuffer34871",
  "rebuffer34872",
  "rebuffer34873",
  "rebuffer34874",
  "rebuffer34875",
  "rebuffer34876",
  "rebuffer34879",
  "rebuffer34880",
  "rebuffer34881",
  "rebuffer34882",
  "rebuffer34883",
  "rebuffer34884",
  "rebuffer34885",
  "rebuffer34886",
  "rebuffer34887",
  "rebuffer34888",
  "rebuffer34889",
  "rebuffer34890",
  "rebuffer34891",
  "rebuffer34892",
  "rebuffer34893",
  "rebuffer34894",
  "rebuffer34895",
  "rebuffer34896",
  "rebuffer34897",
  "rebuffer34898",
  "rebuffer34899",
  "rebuffer34900",
  "rebuffer34901",
  "rebuffer34902",
  "rebuffer34903",
  "rebuffer34904",
  "rebuffer34905",
  "rebuffer34906",
  "rebuffer34907",
  "rebuffer34908",
  "rebuffer34909",
  "rebuffer34910",
  "rebuffer34911",
  "rebuffer34912",
  "rebuffer34913",
  "rebuffer34914",
  "rebuffer34915",
  "rebuffer34916",
  "rebuffer34917",
  "rebuffer34918",
  "rebuffer34919",
  "rebuffer34934",
  "rebuffer34935",
  "rebuffer34936",
  "rebuffer34937",
  "rebuffer34938",
  "rebuffer34939",
  "rebuffer34940",
  "rebuffer34941",
  "rebuffer34942",
  "rebuffer34943",
  "rebuffer34944",
  "rebuffer34945",
  "rebuffer34946",
  "rebuffer34947",
  "rebuffer34948",
  "rebuffer34949",
  "rebuffer34950",
  "rebuffer34951",
  "rebuffer34952",
  "rebuffer34955",
  "rebuffer34956",
  "rebuffer34957",
  "rebuffer34958",
  "rebuffer34959",
  "rebuffer34960",
  "rebuffer34961",
  "rebuffer34962",
  "rebuffer34963",
  "rebuffer34964",
  "rebuffer34965",
  "rebuffer34966",
  "rebuffer34967",
  "rebuffer34968",
  "rebuffer34969",
  "rebuffer34970",
  "rebuffer34971",
  "rebuffer34972",
  "rebuffer34973",
  "rebuffer34974",
  "rebuffer34975",
  "rebuffer34976",
  "rebuffer34977",
  "rebuffer34978",
  "rebuffer34979",
  "rebuffer34980",
  "rebuffer34981",
  "rebuffer34982",
  "rebuffer34983",
  "rebuffer34984",
  "rebuffer34985",
  "rebuffer34986",
  "rebuffer34987",
  "rebuffer34988",
  "rebuffer34989",
  "rebuffer34990",
  "rebuffer34991",
  "rebuffer34992",
  "rebuffer34993",
  "rebuffer34994",
  "rebuffer34995",
  "rebuffer34996",
  "rebuffer34997",
  "rebuffer34998",
  "rebuffer34999",
  "rebuffer35000",
  "rebuffer35001",
  "rebuffer35002",
  "rebuffer35003",
  "rebuffer35004",
  "rebuffer35005",
  "rebuffer35008",
  "rebuffer35009",
  "rebuffer35010",
  "rebuffer35011",
  "rebuffer35012",
  "rebuffer35013",
  "rebuffer35014",
  "rebuffer35015",
  "rebuffer8362",
  "rebuffer8398",
]

# ECO size, from the patch's cones before the first trial
# make eco1-size measures the cones without changing the layout. The patched
# netlist's cones of the 137 changed registers and clock gates hold 2,080
# cells, of which 1,703 have no equal in the released layout, and read 1,062
# nets. The released layout's cones of the same points, with the enables of
# every copy of a changed clock gate, hold 3,347 cells and diodes on 4,391
# nets. Each new cell may get one repair or hold buffer, only released cone
# cells can be left without a load, every released cell is held in place, and
# the rerouted nets are at most the released cones' nets, the new cells' nets
# with their buffers' and the nets that the cones read.
[[goal]]
figure = "cells_added"
max = 3406

[[goal]]
figure = "cells_removed"
max = 3347

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8859
