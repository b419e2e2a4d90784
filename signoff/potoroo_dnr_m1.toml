include = "signoff/potoroo_dnr.limits.toml"
design = "eco/design_m1.json"
patience = 4

# stage = "6_0_rewired" judges the rewired database before its route.
[vars]
stage = "6_final"

# Metal revision 1 of release 1.2: the access-error status and the ID
# revision field, made from release 1.2's spare cells on its routed database.
[files]
synth = "build/flow/results/asap7/potoroo_dnr/m1/1_2_yosys.v"
odb = "build/flow/results/asap7/potoroo_dnr/m1/$stage.odb"
gds = "build/flow/results/asap7/potoroo_dnr/m1/6_final.gds"

[frozen]
start = "build/flow/results/asap7/potoroo_dnr/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "a metal-only revision: the base layers, pins, outline and clock tree of release 1.2 stay, and so does the supply grid on M8 and M9"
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
# pins (1.6 um wide, 21.6 um pitch). The parent's grid meets each strap along
# its length, modelled as a point at both ends and in the middle of each pin.
sources.VDD = [
  ["M9", 16.96, 3.00], ["M9", 16.96, 56.16], ["M9", 16.96, 109.30],
  ["M9", 38.56, 3.00], ["M9", 38.56, 56.16], ["M9", 38.56, 109.30],
  ["M9", 60.16, 3.00], ["M9", 60.16, 56.16], ["M9", 60.16, 109.30],
  ["M9", 81.76, 3.00], ["M9", 81.76, 56.16], ["M9", 81.76, 109.30],
  ["M9", 103.36, 3.00], ["M9", 103.36, 56.16], ["M9", 103.36, 109.30],
  ["M9", 124.96, 3.00], ["M9", 124.96, 56.16], ["M9", 124.96, 109.30],
  ["M9", 146.56, 3.00], ["M9", 146.56, 56.16], ["M9", 146.56, 109.30],
]
sources.VSS = [
  ["M9", 6.16, 3.00], ["M9", 6.16, 56.16], ["M9", 6.16, 109.30],
  ["M9", 27.76, 3.00], ["M9", 27.76, 56.16], ["M9", 27.76, 109.30],
  ["M9", 49.36, 3.00], ["M9", 49.36, 56.16], ["M9", 49.36, 109.30],
  ["M9", 70.96, 3.00], ["M9", 70.96, 56.16], ["M9", 70.96, 109.30],
  ["M9", 92.56, 3.00], ["M9", 92.56, 56.16], ["M9", 92.56, 109.30],
  ["M9", 114.16, 3.00], ["M9", 114.16, 56.16], ["M9", 114.16, 109.30],
  ["M9", 135.76, 3.00], ["M9", 135.76, 56.16], ["M9", 135.76, 109.30],
  ["M9", 157.36, 3.00], ["M9", 157.36, 56.16], ["M9", 157.36, 109.30],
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
[[fault]]
name = "spare_input_untied"
build = "env FAULT_ODB=build/flow/results/asap7/potoroo_dnr/m1/6_final.odb openroad -no_init -no_splash -threads 1 -exit tests/faults/spare_input_untied.tcl"
command = "make -f flow/flow.mk spare_report CHECK_STAGE=6_final FLOW_VARIANT=m1 SPARE_LIST=build/flow/results/asap7/potoroo_dnr/base/spare_cells.txt SPARE_USED=eco/used_spares.tsv"
says = "spare inputs off their group's tie net"
needs = ["build/flow/results/asap7/potoroo_dnr/m1/6_final.odb"]
release = true

[[fault]]
name = "used_spare_list_edited"
build = "sed -i '0,/\\tA=[^ ]*/s//\\tA=m1_edited_net/' eco/used_spares.tsv"
command = "make -f flow/flow.mk spare_report CHECK_STAGE=6_final FLOW_VARIANT=m1 SPARE_LIST=build/flow/results/asap7/potoroo_dnr/base/spare_cells.txt SPARE_USED=eco/used_spares.tsv"
says = "used list says"
needs = ["build/flow/results/asap7/potoroo_dnr/m1/6_final.odb"]
release = true

[[fault]]
name = "held_net_rerouted"
build = "python3 tests/faults/held_net_rerouted.py"
command = "make -f flow/flow.mk eco_nets FLOW_VARIANT=m1"
says = "FAIL held net rerouted"
needs = ["build/flow/results/asap7/potoroo_dnr/m1/6_final.def", "build/flow/results/asap7/potoroo_dnr/base/6_final.def", "build/flow/reports/asap7/potoroo_dnr/m1/6_0_eco_nets.txt", "build/flow/reports/asap7/potoroo_dnr/m1/6_0_eco_released_nets.tsv"]
release = true

[[fault]]
name = "spare_pin_covered"
build = "python3 tests/faults/spare_pin_covered.py"
command = "make -f flow/flow.mk eco_screen FLOW_VARIANT=m1"
says = "used spares have a pin without a clear via place"
needs = ["build/flow/results/asap7/potoroo_dnr/m1/6_0_patched.def", "build/flow/results/asap7/potoroo_dnr/m1/used_spares.tsv", "build/flow/results/asap7/potoroo_dnr/m1/6_0_routed_nets.tsv", "build/flow/results/asap7/potoroo_dnr/m1/spares_excluded.tsv"]
release = true

[[fault]]
name = "eco_clear_without_data"
build = "sed -i 's/ \\&\\& ring_out_data\\[5\\];$/;/' eco/rtl.patch"
command = "make eco-sources eco-sim"
says = "access_error 1 expected"
release = true

# Release 1.2's final DEF, one coordinate moved, against its committed digest.
[[fault]]
name = "release12_def_changed"
build = "sed -i '0,/^DIEAREA ( 0 0 ) ( 168480 112320 ) ;$/s//DIEAREA ( 0 0 ) ( 168480 112321 ) ;/' build/flow/results/asap7/potoroo_dnr/base/6_final.def"
command = "make def-check"
says = "release 1.2 final DEF differs"
needs = ["build/flow/results/asap7/potoroo_dnr/base/6_final.def", "build/flow/results/asap7/potoroo_dnr/m1/6_final.def"]

# Hand-off views of the revision: all need make handoff-m1 first.
[[fault]]
name = "handoff_m1_lef_pin_shifted"
build = "bash tests/faults/handoff_m1_lef_pin_shifted.sh"
command = "make handoff-check-m1 HANDOFF_CHECK_PARTS=reference"
says = "MISS: pin scan_out[3]"
needs = ["build/handoff_m1/spef/potoroo_dnr.spef", "build/handoff_m1/verilog/potoroo_dnr.v", "build/flow/results/asap7/potoroo_dnr/m1/6_final.odb", "build/flow/results/asap7/potoroo_dnr/m1/6_final.def"]
release = true

[[fault]]
name = "handoff_m1_arrival_shifted"
build = "bash tests/faults/handoff_m1_arrival_shifted.sh"
command = "make handoff-check-m1 HANDOFF_CHECK_PARTS=reference"
says = "MISS: mean core_clk arrival at SS"
needs = ["build/handoff_m1/spef/potoroo_dnr.spef", "build/handoff_m1/verilog/potoroo_dnr.v", "build/flow/results/asap7/potoroo_dnr/m1/6_final.odb", "build/flow/results/asap7/potoroo_dnr/m1/6_final.def"]
release = true

[[fault]]
name = "handoff_m1_clock_tree_shifted"
build = "bash tests/faults/handoff_m1_clock_tree_shifted.sh"
command = "make handoff-check-m1 HANDOFF_CHECK_PARTS=reference"
says = "MISS: clock-tree arc ring_clk"
needs = ["build/handoff_m1/spef/potoroo_dnr.spef", "build/handoff_m1/verilog/potoroo_dnr.v", "build/flow/results/asap7/potoroo_dnr/m1/6_final.odb", "build/flow/results/asap7/potoroo_dnr/m1/6_final.def"]
release = true
