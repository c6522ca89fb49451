# Engine top (pld_top): the always-on spine on VDD with eight pld_lane partitions.
kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of 25,000 cells in the top's own logic.
cells = 50000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at the peak workload. The top
# grid takes 2.0% of it on VDD and VDD_DEC, the lane grid 0.4%.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Longest bound on a crossing between clk and pm_clk or on an asynchronous input.
max_delay_ns = 0.714

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "lanes_off"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pm_clk"
modes = ["func", "lanes_off", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# PORT BUDGETS
# The ready outputs of the fill stream and query port carry the same external
# share as their inputs.
[[timing.port]]
name = "fill_*"
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "qry_*"
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pm_req"
modes = ["func", "lanes_off"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pm_ack"
modes = ["func", "lanes_off"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func", "lanes_off"]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# GOALS
# Sustained decode rate of the whole engine in the workload run, per unit of
# decode width: at least 90% of the peak of eight lanes at D postings a cycle.
[[goal]]
figure = "engine_rate_per_width"
value = "bench_engine_postings_per_kcycle / bench_decode_width"
min = 7200

# Forward skip, query port to first result, with no competing traffic.
[[goal]]
figure = "bench_max_skip_cycles"
max = 18

# OUTLINE
# Fixed at RTL freeze: 867.456 x 394.560 um (about 2.2:1), two rows of four
# lanes at their frozen outline around the spine, 5.76 um channels between lanes.
[[goal]]
figure = "die_area_um2"
max = 342264
