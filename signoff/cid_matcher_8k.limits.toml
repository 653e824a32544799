# The 8k-entry derivative: four-entry buckets in eight 256x256 SRAMs, at every limit of the
# 1.2 GHz grade but in an outline of its own.
kind = "block"
kit = "asap7"
cells = 110000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 5 mW for each 256x128 SRAM at 1.125 GHz, doubled for the 256-bit row and scaled to 1.2 GHz
[power]
macro_mw.fakeram7_256x256 = 10.8

# the second stepping's transition limit holds for every new tape-out
[timing]
max_slew_ns = 0.090

# 1.2 GHz core clock, with the second stepping's 10 ps of hold uncertainty on every clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# the neighbours keep their own timing, so the port budgets stay as specified in ps
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lrn_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lrsp_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The bench counts headers per cycle and prints its rate at 1,125 MHz, so the rate at 1.2 GHz is
# that figure times 1,200 / 1,125. One port of minimum-size short-header frames needs 562.5 Mpps.
[[goal]]
figure = "mpps_at_1200"
value = "bench_mpps * 1200 / 1125"
min = 562.5

# the outline that a 50% start of the synthesized cells, spare groups and SRAMs gives at an
# aspect of 5, 108.864 x 544.320 um, fixed at the derivative's RTL freeze as its slot
[[goal]]
figure = "die_area_um2"
max = 59257
