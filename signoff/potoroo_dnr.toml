include = "signoff/potoroo_dnr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/potoroo_dnr/base/1_synth.v"
odb = "build/flow/results/asap7/potoroo_dnr/base/6_final.odb"
gds = "build/flow/results/asap7/potoroo_dnr/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/potoroo_dnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/potoroo_dnr_shift.sdc"]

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
