kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.20703125
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 24.4140625
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = "cls_*"
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.1]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.8
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.8

[[goal]]
figure = "bench_cycles_per_copy"
max = 3.0

[[goal]]
figure = "copies_per_us"
value = "81.92 / bench_cycles_per_copy"
min = 27.3

[[goal]]
figure = "bench_first_copy_cycles"
max = 14

[[goal]]
figure = "macro_area_um2"
min = 1994000

[[goal]]
figure = "die_area_um2"
min = 5690000
max = 5714000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

[[corner]]
name = "ss_100C_1v60"

[[corner]]
name = "tt_025C_1v80"

[[corner]]
name = "ff_n40C_1v95"
