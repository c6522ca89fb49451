include = ["signoff/pld_top.limits.toml", "signoff/pld_top_power.toml", "signoff/pld_top_eco_frozen.toml"]
design = "designs/pld_top_eco.json"

[files]
synth = "build/pld_top_eco/synth/pld_top.v"
def = "build/pld_top_eco/final/pld_top.def"
gds = "build/pld_top_eco/final/pld_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pld_top_func.sdc"]

[[mode]]
name = "lanes_off"
sdc = ["constraints/pld_top_lanes_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pld_top_shift.sdc"]

# PORT BUDGETS
# The scan ports carry a fifth of the core clock's period in the functional
# modes, where scan_en holds them off every path.
[[timing.port]]
name = "scan_*"
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.142]
output_ns = [0.0, 0.142]

# In shift every port keeps at least the tightest functional budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# MACROS
[[macro]]
name = "pld_lane"
lef = "build/pld_lane/abstract/pld_lane.lef"
gds = "build/pld_lane/final/pld_lane.gds"
lib = { slow = "build/pld_lane/abstract/pld_lane_slow.lib", typical = "build/pld_lane/abstract/pld_lane_typical.lib", fast = "build/pld_lane/abstract/pld_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["qry_data[59]", "qry_data[62]", "qry_data[63]"]
reason = "bits that the query word leaves ignored (interface, Query word)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_power_seq.ack_flag_q", "u_power_seq.pm_req_q"]
reason = "the power handshake: the request into clk and the parked flag back into pm_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta"]
reason = "the core reset, asynchronous at its port, synchronized in the clk domain"

[[crossing]]
scheme = "reset"
from = ["pm_rst_n"]
to = ["u_pm_reset_sync.meta"]
reason = "the power manager's reset, asynchronous at its port, synchronized in the pm_clk domain"

[[crossing]]
scheme = "reset"
from = ["u_power_seq.pm_alive_q"]
reason = "the flag that tells the clk domain that the pm_clk domain is out of reset, through its own synchronizer"

# PAYLOAD WAIT
# A data payload waits only for the queries that read its half and were
# accepted at or before its header: fill_tready is 1 by cycle max(h, e) + 2
# (interface, "Flow control of the fill stream"). The testbench prints the
# longest wait past max(h, e) that it measures.
[[goal]]
figure = "bench_payload_wait_cycles"
max = 2
