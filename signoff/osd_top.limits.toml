kind = "block"
kit = "asap7"
cells = 32000                  # twice the estimate of 16,000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0              # the top's share of 3% a rail; each partition has 1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]               # estimates, not characterised; the top holds no 256x32 (4.0 mW)
fakeram7_2048x39 = 6.0
fakeram_256x128 = 4.0

[[goal]]
figure = "bench_clusters_per_kcycle"
min = 24.0

[[goal]]
figure = "die_area_um2"        # the 262.656 x 427.68 um die derived at freeze from the partition outline
max = 112340.0
