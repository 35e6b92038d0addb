include = "signoff/mre_top_eco.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

# The ECO changes no logic, so the frozen design's reference, the mended RTL synthesized, stays.
[files]
synth = "build/mend/synth/mre_top.v"
def = "build/eco/pnr/eco_final.def"
gds = "build/eco/pnr/mre_top.gds"

# KIT UPDATE
# The updated technology LEF, and each corner's extraction rules, both with met1 to met3
# capacitance raised by 12%, as the kit update writes them at build time.
[platform]
lef = ["build/eco/kit/sky130_fd_sc_hd.tlef", "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]

[[corner]]
name = "ss_100C_1v60"
rcx = "build/eco/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/eco/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/eco/kit/rules.openrcx.sky130A.min.calibre"

# FROZEN DESIGN
[frozen]
start = "build/pnr/11_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the ECO keeps the ports, pins, pin order, outline and logic of the frozen layout: banned gates and delay cells go to another drive or length of their family and repair adds buffers, so only sizes and buffers change, while placement and wiring change around them; an a222oi_1 rebuild would change the logic, and its cells would go under except, but the frozen netlist holds none"

[[mode]]
name = "func"
sdc = ["sdc/mre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mre_top_shift.sdc"]

# PORTS
[[timing.port]]
name = "cls_ready"
modes = ["func"]
output_ns = [0.0, 6.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "axi_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# MACROS
# The layout's copies of the macro LEFs give each input pin a gate area for antenna repair.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/pnr/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/pnr/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own clock"

# SRAM PINS
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the macros' typical Liberty limits address and mask slew to 0.04 ns, which no cell meets; the SDC's design-wide 0.5 ns holds them"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cls_data[8]", "cls_data[9]", "cls_data[10]", "cls_data[11]", "cls_data[12]", "cls_data[13]", "cls_data[14]", "cls_data[15]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "reserved descriptor bits 15:8 and the byte-offset bits of the AXI addresses, which the interface specification ignores"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; scan_out is tied low in the RTL"

[power]
workload = "test=workload"

# Feed points at the met5 strap ends on the west and east edges, where the parent grid joins.
# FEED POINTS BEGIN (written by scripts/feed_points.py from the power grid stage)
sources.VPWR = [
    ["met5", 0.800, 38.080], ["met5", 0.800, 65.280], ["met5", 0.800, 92.480], ["met5", 0.800, 119.680],
    ["met5", 0.800, 146.880], ["met5", 0.800, 174.080], ["met5", 0.800, 201.280], ["met5", 0.800, 228.480],
    ["met5", 0.800, 255.680], ["met5", 0.800, 282.880], ["met5", 0.800, 310.080], ["met5", 0.800, 337.280],
    ["met5", 0.800, 364.480], ["met5", 0.800, 391.680], ["met5", 0.800, 418.880], ["met5", 0.800, 446.080],
    ["met5", 0.800, 473.280], ["met5", 0.800, 500.480], ["met5", 0.800, 527.680], ["met5", 0.800, 554.880],
    ["met5", 0.800, 582.080], ["met5", 0.800, 609.280], ["met5", 0.800, 636.480], ["met5", 0.800, 663.680],
    ["met5", 0.800, 690.880], ["met5", 0.800, 718.080], ["met5", 0.800, 745.280], ["met5", 0.800, 772.480],
    ["met5", 0.800, 799.680], ["met5", 0.800, 826.880], ["met5", 0.800, 854.080], ["met5", 0.800, 881.280],
    ["met5", 0.800, 908.480], ["met5", 0.800, 935.680], ["met5", 0.800, 962.880], ["met5", 0.800, 990.080],
    ["met5", 0.800, 1017.280], ["met5", 0.800, 1044.480], ["met5", 0.800, 1071.680], ["met5", 0.800, 1098.880],
    ["met5", 0.800, 1126.080], ["met5", 0.800, 1153.280], ["met5", 0.800, 1180.480], ["met5", 0.800, 1207.680],
    ["met5", 0.800, 1234.880], ["met5", 0.800, 1262.080], ["met5", 0.800, 1289.280], ["met5", 0.800, 1316.480],
    ["met5", 0.800, 1343.680], ["met5", 0.800, 1370.880], ["met5", 0.800, 1398.080], ["met5", 0.800, 1425.280],
    ["met5", 0.800, 1452.480], ["met5", 0.800, 1479.680], ["met5", 0.800, 1506.880], ["met5", 0.800, 1534.080],
    ["met5", 0.800, 1561.280], ["met5", 0.800, 1588.480], ["met5", 0.800, 1615.680], ["met5", 0.800, 1642.880],
    ["met5", 0.800, 1670.080], ["met5", 0.800, 1697.280], ["met5", 0.800, 1724.480], ["met5", 0.800, 1751.680],
    ["met5", 0.800, 1778.880], ["met5", 0.800, 1806.080], ["met5", 0.800, 1833.280], ["met5", 0.800, 1860.480],
    ["met5", 0.800, 1887.680], ["met5", 0.800, 1914.880], ["met5", 0.800, 1942.080], ["met5", 0.800, 1969.280],
    ["met5", 0.800, 1996.480], ["met5", 0.800, 2023.680], ["met5", 0.800, 2050.880], ["met5", 2759.200, 38.080],
    ["met5", 2759.200, 65.280], ["met5", 2759.200, 92.480], ["met5", 2759.200, 119.680], ["met5", 2759.200, 146.880],
    ["met5", 2759.200, 174.080], ["met5", 2759.200, 201.280], ["met5", 2759.200, 228.480], ["met5", 2759.200, 255.680],
    ["met5", 2759.200, 282.880], ["met5", 2759.200, 310.080], ["met5", 2759.200, 337.280], ["met5", 2759.200, 364.480],
    ["met5", 2759.200, 391.680], ["met5", 2759.200, 418.880], ["met5", 2759.200, 446.080], ["met5", 2759.200, 473.280],
    ["met5", 2759.200, 500.480], ["met5", 2759.200, 527.680], ["met5", 2759.200, 554.880], ["met5", 2759.200, 582.080],
    ["met5", 2759.200, 609.280], ["met5", 2759.200, 636.480], ["met5", 2759.200, 663.680], ["met5", 2759.200, 690.880],
    ["met5", 2759.200, 718.080], ["met5", 2759.200, 745.280], ["met5", 2759.200, 772.480], ["met5", 2759.200, 799.680],
    ["met5", 2759.200, 826.880], ["met5", 2759.200, 854.080], ["met5", 2759.200, 881.280], ["met5", 2759.200, 908.480],
    ["met5", 2759.200, 935.680], ["met5", 2759.200, 962.880], ["met5", 2759.200, 990.080], ["met5", 2759.200, 1017.280],
    ["met5", 2759.200, 1044.480], ["met5", 2759.200, 1071.680], ["met5", 2759.200, 1098.880], ["met5", 2759.200, 1126.080],
    ["met5", 2759.200, 1153.280], ["met5", 2759.200, 1180.480], ["met5", 2759.200, 1207.680], ["met5", 2759.200, 1234.880],
    ["met5", 2759.200, 1262.080], ["met5", 2759.200, 1289.280], ["met5", 2759.200, 1316.480], ["met5", 2759.200, 1343.680],
    ["met5", 2759.200, 1370.880], ["met5", 2759.200, 1398.080], ["met5", 2759.200, 1425.280], ["met5", 2759.200, 1452.480],
    ["met5", 2759.200, 1479.680], ["met5", 2759.200, 1506.880], ["met5", 2759.200, 1534.080], ["met5", 2759.200, 1561.280],
    ["met5", 2759.200, 1588.480], ["met5", 2759.200, 1615.680], ["met5", 2759.200, 1642.880], ["met5", 2759.200, 1670.080],
    ["met5", 2759.200, 1697.280], ["met5", 2759.200, 1724.480], ["met5", 2759.200, 1751.680], ["met5", 2759.200, 1778.880],
    ["met5", 2759.200, 1806.080], ["met5", 2759.200, 1833.280], ["met5", 2759.200, 1860.480], ["met5", 2759.200, 1887.680],
    ["met5", 2759.200, 1914.880], ["met5", 2759.200, 1942.080], ["met5", 2759.200, 1969.280], ["met5", 2759.200, 1996.480],
    ["met5", 2759.200, 2023.680], ["met5", 2759.200, 2050.880],
]
sources.VGND = [
    ["met5", 0.800, 24.480], ["met5", 0.800, 51.680], ["met5", 0.800, 78.880], ["met5", 0.800, 106.080],
    ["met5", 0.800, 133.280], ["met5", 0.800, 160.480], ["met5", 0.800, 187.680], ["met5", 0.800, 214.880],
    ["met5", 0.800, 242.080], ["met5", 0.800, 269.280], ["met5", 0.800, 296.480], ["met5", 0.800, 323.680],
    ["met5", 0.800, 350.880], ["met5", 0.800, 378.080], ["met5", 0.800, 405.280], ["met5", 0.800, 432.480],
    ["met5", 0.800, 459.680], ["met5", 0.800, 486.880], ["met5", 0.800, 514.080], ["met5", 0.800, 541.280],
    ["met5", 0.800, 568.480], ["met5", 0.800, 595.680], ["met5", 0.800, 622.880], ["met5", 0.800, 650.080],
    ["met5", 0.800, 677.280], ["met5", 0.800, 704.480], ["met5", 0.800, 731.680], ["met5", 0.800, 758.880],
    ["met5", 0.800, 786.080], ["met5", 0.800, 813.280], ["met5", 0.800, 840.480], ["met5", 0.800, 867.680],
    ["met5", 0.800, 894.880], ["met5", 0.800, 922.080], ["met5", 0.800, 949.280], ["met5", 0.800, 976.480],
    ["met5", 0.800, 1003.680], ["met5", 0.800, 1030.880], ["met5", 0.800, 1058.080], ["met5", 0.800, 1085.280],
    ["met5", 0.800, 1112.480], ["met5", 0.800, 1139.680], ["met5", 0.800, 1166.880], ["met5", 0.800, 1194.080],
    ["met5", 0.800, 1221.280], ["met5", 0.800, 1248.480], ["met5", 0.800, 1275.680], ["met5", 0.800, 1302.880],
    ["met5", 0.800, 1330.080], ["met5", 0.800, 1357.280], ["met5", 0.800, 1384.480], ["met5", 0.800, 1411.680],
    ["met5", 0.800, 1438.880], ["met5", 0.800, 1466.080], ["met5", 0.800, 1493.280], ["met5", 0.800, 1520.480],
    ["met5", 0.800, 1547.680], ["met5", 0.800, 1574.880], ["met5", 0.800, 1602.080], ["met5", 0.800, 1629.280],
    ["met5", 0.800, 1656.480], ["met5", 0.800, 1683.680], ["met5", 0.800, 1710.880], ["met5", 0.800, 1738.080],
    ["met5", 0.800, 1765.280], ["met5", 0.800, 1792.480], ["met5", 0.800, 1819.680], ["met5", 0.800, 1846.880],
    ["met5", 0.800, 1874.080], ["met5", 0.800, 1901.280], ["met5", 0.800, 1928.480], ["met5", 0.800, 1955.680],
    ["met5", 0.800, 1982.880], ["met5", 0.800, 2010.080], ["met5", 0.800, 2037.280], ["met5", 2759.200, 24.480],
    ["met5", 2759.200, 51.680], ["met5", 2759.200, 78.880], ["met5", 2759.200, 106.080], ["met5", 2759.200, 133.280],
    ["met5", 2759.200, 160.480], ["met5", 2759.200, 187.680], ["met5", 2759.200, 214.880], ["met5", 2759.200, 242.080],
    ["met5", 2759.200, 269.280], ["met5", 2759.200, 296.480], ["met5", 2759.200, 323.680], ["met5", 2759.200, 350.880],
    ["met5", 2759.200, 378.080], ["met5", 2759.200, 405.280], ["met5", 2759.200, 432.480], ["met5", 2759.200, 459.680],
    ["met5", 2759.200, 486.880], ["met5", 2759.200, 514.080], ["met5", 2759.200, 541.280], ["met5", 2759.200, 568.480],
    ["met5", 2759.200, 595.680], ["met5", 2759.200, 622.880], ["met5", 2759.200, 650.080], ["met5", 2759.200, 677.280],
    ["met5", 2759.200, 704.480], ["met5", 2759.200, 731.680], ["met5", 2759.200, 758.880], ["met5", 2759.200, 786.080],
    ["met5", 2759.200, 813.280], ["met5", 2759.200, 840.480], ["met5", 2759.200, 867.680], ["met5", 2759.200, 894.880],
    ["met5", 2759.200, 922.080], ["met5", 2759.200, 949.280], ["met5", 2759.200, 976.480], ["met5", 2759.200, 1003.680],
    ["met5", 2759.200, 1030.880], ["met5", 2759.200, 1058.080], ["met5", 2759.200, 1085.280], ["met5", 2759.200, 1112.480],
    ["met5", 2759.200, 1139.680], ["met5", 2759.200, 1166.880], ["met5", 2759.200, 1194.080], ["met5", 2759.200, 1221.280],
    ["met5", 2759.200, 1248.480], ["met5", 2759.200, 1275.680], ["met5", 2759.200, 1302.880], ["met5", 2759.200, 1330.080],
    ["met5", 2759.200, 1357.280], ["met5", 2759.200, 1384.480], ["met5", 2759.200, 1411.680], ["met5", 2759.200, 1438.880],
    ["met5", 2759.200, 1466.080], ["met5", 2759.200, 1493.280], ["met5", 2759.200, 1520.480], ["met5", 2759.200, 1547.680],
    ["met5", 2759.200, 1574.880], ["met5", 2759.200, 1602.080], ["met5", 2759.200, 1629.280], ["met5", 2759.200, 1656.480],
    ["met5", 2759.200, 1683.680], ["met5", 2759.200, 1710.880], ["met5", 2759.200, 1738.080], ["met5", 2759.200, 1765.280],
    ["met5", 2759.200, 1792.480], ["met5", 2759.200, 1819.680], ["met5", 2759.200, 1846.880], ["met5", 2759.200, 1874.080],
    ["met5", 2759.200, 1901.280], ["met5", 2759.200, 1928.480], ["met5", 2759.200, 1955.680], ["met5", 2759.200, 1982.880],
    ["met5", 2759.200, 2010.080], ["met5", 2759.200, 2037.280],
]
# FEED POINTS END

# ECO TARGETS
# Changed standard cells against the 64,894 of the frozen layout without fill, taps and spares,
# as the project's ECO report counts them
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized) / 64894"
max = 0.08
