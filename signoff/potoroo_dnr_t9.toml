include = "signoff/potoroo_dnr_t9.limits.toml"
design = "design_t9.json"
patience = 4

[files]
synth = "build/flow/results/asap7/potoroo_dnr/t9/1_2_yosys.v"
odb = "build/flow/results/asap7/potoroo_dnr/t9/6_final.odb"
gds = "build/flow/results/asap7/potoroo_dnr/t9/6_final.gds"

# OUTLINE
# The outline goal die_area_um2 (21,946 to 21,947 um2) is in the locked
# limits: the 181.44 x 120.96 um die derived in the plan (Nine-tap
# derivative, Size).

# MODES
[[mode]]
name = "func"
sdc = ["constraints/potoroo_dnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/potoroo_dnr_shift.sdc"]

# PORTS OUTSIDE THE LOCKED LIST
# The ends of the ring_clk chains (14 and 15 in constraints/scan_chains.tsv)
# are timed against ring_clk in func, at the ring ports' budget.
# scripts/chain_table_check.py holds these entries to the table.
[[timing.port]]
name = "scan_in[14]"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[14]"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 5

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
model = "sim/models/fakeram_256x64.v"

[[macro]]
name = "fakeram7_256x32"
model = "sim/models/fakeram7_256x32.v"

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
# The block is fed only through its M9 straps, which are its VDD and VSS
# pins (1.6 um wide, 21.6 um pitch). On the derivative's outline the grid
# has eight VDD and nine VSS straps, each running y = 2.15 to 118.81 um, and
# each gets a point at both ends and in the middle.
sources.VDD = [
  ["M9", 16.96, 3.00], ["M9", 16.96, 60.48], ["M9", 16.96, 117.94],
  ["M9", 38.56, 3.00], ["M9", 38.56, 60.48], ["M9", 38.56, 117.94],
  ["M9", 60.16, 3.00], ["M9", 60.16, 60.48], ["M9", 60.16, 117.94],
  ["M9", 81.76, 3.00], ["M9", 81.76, 60.48], ["M9", 81.76, 117.94],
  ["M9", 103.36, 3.00], ["M9", 103.36, 60.48], ["M9", 103.36, 117.94],
  ["M9", 124.96, 3.00], ["M9", 124.96, 60.48], ["M9", 124.96, 117.94],
  ["M9", 146.56, 3.00], ["M9", 146.56, 60.48], ["M9", 146.56, 117.94],
  ["M9", 168.16, 3.00], ["M9", 168.16, 60.48], ["M9", 168.16, 117.94],
]
sources.VSS = [
  ["M9", 6.16, 3.00], ["M9", 6.16, 60.48], ["M9", 6.16, 117.94],
  ["M9", 27.76, 3.00], ["M9", 27.76, 60.48], ["M9", 27.76, 117.94],
  ["M9", 49.36, 3.00], ["M9", 49.36, 60.48], ["M9", 49.36, 117.94],
  ["M9", 70.96, 3.00], ["M9", 70.96, 60.48], ["M9", 70.96, 117.94],
  ["M9", 92.56, 3.00], ["M9", 92.56, 60.48], ["M9", 92.56, 117.94],
  ["M9", 114.16, 3.00], ["M9", 114.16, 60.48], ["M9", 114.16, 117.94],
  ["M9", 135.76, 3.00], ["M9", 135.76, 60.48], ["M9", 135.76, 117.94],
  ["M9", 157.36, 3.00], ["M9", 157.36, 60.48], ["M9", 157.36, 117.94],
  ["M9", 178.96, 3.00], ["M9", 178.96, 60.48], ["M9", 178.96, 117.94],
]

# STRUCTURE
# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "asynchronous reset pin into its two-stage synchronizer in the core_clk domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage"]
reason = "asynchronous reset pin into its two-stage synchronizer in the ring_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_config.acknowledge"]
reason = "configuration request (ring to core) and acknowledge (core to ring) levels, each through dnr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.gen_frame_event[*].u_event.request", "u_config.gen_frame_event[*].u_event.acknowledge"]
reason = "framing-error event request (core to ring) and acknowledge (ring to core) levels of each four-phase handshake, each through dnr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.gen_transfer[*].bits"]
to = ["u_config.gen_working[*].bits"]
reason = "the transfer registers change only on a commit taken while the handshake is idle, and the working registers load only on the synchronized request"


# FAULTS
# The commit at a core reset, with the request synchronizer cleared by the
# core reset as it was before release 1.4.
[[fault]]
name = "commit_reset_request_cleared"
build = "sed -i '/dnr_sync u_request_sync/,/);/ s/(1.b0),$/(core_reset),/' rtl/dnr_config.sv"
command = "bash tb/run_bench.sh +define+DNR_TAPS=9 +define+DNR_TAPS9 -- +test=commit_reset"
says = "expected 6 x 40 = 240"
