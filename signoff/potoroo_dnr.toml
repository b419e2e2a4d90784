include = "signoff/potoroo_dnr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/potoroo_dnr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/potoroo_dnr/base/6_final.odb"
gds = "build/flow/results/asap7/potoroo_dnr/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/potoroo_dnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/potoroo_dnr_shift.sdc"]

# PORTS OUTSIDE THE LOCKED LIST
# The ring-domain chain's ends are timed against ring_clk in func, at the
# ring ports' budget.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 5

# The core-domain chain ends keep the stream ports' fractions of the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after the floorplan; the RTL holds scan_out low"

[power]
workload = "test=workload"
from_ns = "stream_from_ns"
to_ns = "stream_to_ns"
