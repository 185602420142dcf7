kind = "block"
kit = "asap7"
cells = 44000                  # twice the estimate of 22,000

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

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% a rail; the top has 2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]               # estimates, not characterised
fakeram_32x46 = 1.2
fakeram7_64x28 = 1.2

[[goal]]
figure = "die_area_um2"        # the 70.848 x 99.36 um outline that 48% utilization gives
max = 7040.0

[[goal]]
figure = "bench_solve_cycles"  # a full cluster within 4 x ROWS cycles, ROWS = 32
max = 128.0
