# Lane partition (pld_lane): one decode lane on the switched rail VDD_DEC.
kind = "block"
kit = "asap7"

# Ceiling: twice the lane estimate of 34,000 cells.
cells = 68000

[limits]
# The static drop budget is 3% per rail at 1.25 times peak power, so 2.4% at
# the peak workload. The lane takes 0.4% of that and the top grid 2.0%.
ir_drop_pct = 0.4

[routing]
# Signals on M1 to M5; M8 and M9 belong to the top grid.
top_layer = "M5"
top_supply_layer = "M7"

[power]
# SRAM power for IR analysis, every macro active every cycle.
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# OUTLINE
# Fixed at RTL freeze: 212.544 x 146.880 um, the outline at which the lane's
# cells and macros fill 63% of its core.
[[goal]]
figure = "die_area_um2"
max = 31219
