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
# Built files over 1 MB reach the copy of the build only when listed under
# needs, so each database that a fault damages is listed.
[[fault]]
name = "crossed_chains_placed"
build = "env FAULT_ODB=build/flow/results/asap7/potoroo_dnr/base/3_place.odb FAULT_CHAINS='3 4' openroad -no_init -no_splash -threads 1 -exit tests/faults/cross_chains.tcl"
command = "make -f flow/flow.mk check_floorplan CHECK_STAGE=3_place"
says = "ends at 'scan_out[3]'"
needs = ["build/flow/results/asap7/potoroo_dnr/base/3_place.odb"]
release = true

[[fault]]
name = "turned_sram"
build = "env FAULT_ODB=build/flow/results/asap7/potoroo_dnr/base/3_place.odb openroad -no_init -no_splash -threads 1 -exit tests/faults/turn_sram.tcl"
command = "make -f flow/flow.mk check_floorplan CHECK_STAGE=3_place"
says = "FAIL f0_even orientation R0 (want R180)"
needs = ["build/flow/results/asap7/potoroo_dnr/base/3_place.odb"]
release = true

[[fault]]
name = "moved_slice_register"
build = "env FAULT_ODB=build/flow/results/asap7/potoroo_dnr/base/6_final.odb openroad -no_init -no_splash -threads 1 -exit tests/faults/move_slice_register.tcl"
command = "make -f flow/flow.mk slice_report CHECK_STAGE=6_final"
says = "2.000 um from its site"
needs = ["build/flow/results/asap7/potoroo_dnr/base/6_final.odb"]
release = true

[[fault]]
name = "rvt_clock_tree"
build = "env FAULT_ODB=build/flow/results/asap7/potoroo_dnr/base/6_final.odb openroad -no_init -no_splash -threads 1 -exit tests/faults/rvt_clock_tree.tcl"
command = "make clock_report CLOCK_STAGE=6_final"
says = "FAIL insertion"
needs = ["build/flow/results/asap7/potoroo_dnr/base/6_final.odb"]
release = true

[[fault]]
name = "early_sram_clock"
build = "env FAULT_ODB=build/flow/results/asap7/potoroo_dnr/base/6_final.odb openroad -no_init -no_splash -threads 1 -exit tests/faults/early_sram_clock.tcl"
command = "make clock_report CLOCK_STAGE=6_final CLOCK_MAX_SRAM_OFFSET_PS=30"
says = "FAIL SRAM clock"
needs = ["build/flow/results/asap7/potoroo_dnr/base/6_final.odb"]
release = true

[[fault]]
name = "scan_listing_short"
build = "sed -i '5d' build/flow/results/asap7/potoroo_dnr/base/scan_chains.txt"
command = "bash tests/units/scan_listing_compare.sh build/flow/results/asap7/potoroo_dnr/base/scan_chains_place.txt build/flow/results/asap7/potoroo_dnr/base/scan_chains.txt"
says = "SCAN LISTING FAIL"
needs = ["build/flow/results/asap7/potoroo_dnr/base/scan_chains.txt", "build/flow/results/asap7/potoroo_dnr/base/scan_chains_place.txt"]
release = true

[[fault]]
name = "crossed_chains_routed"
build = "env FAULT_ODB=build/flow/results/asap7/potoroo_dnr/base/6_final.odb FAULT_CHAINS='1 2' openroad -no_init -no_splash -threads 1 -exit tests/faults/cross_chains.tcl"
command = "make scan-shift"
says = "14 passed, 2 failed"
needs = ["build/flow/results/asap7/potoroo_dnr/base/6_final.odb"]
release = true

[[fault]]
name = "slvt_overuse"
build = "env FAULT_ODB=build/flow/results/asap7/potoroo_dnr/base/6_final.odb openroad -no_init -no_splash -threads 1 -exit tests/faults/slvt_swap.tcl"
command = "make slvt-share"
says = "of the cells are SLVT, above"
needs = ["build/flow/results/asap7/potoroo_dnr/base/6_final.odb"]
release = true

[[fault]]
name = "spare_master_swapped"
build = "env FAULT_ODB=build/flow/results/asap7/potoroo_dnr/base/6_final.odb openroad -no_init -no_splash -threads 1 -exit tests/faults/spare_master_swapped.tcl"
command = "make -f flow/flow.mk spare_report CHECK_STAGE=6_final"
says = "master NAND2x1_ASAP7_75t_SL, listed NAND2x1_ASAP7_75t_L"
needs = ["build/flow/results/asap7/potoroo_dnr/base/6_final.odb"]
release = true

[[fault]]
name = "spare_group_moved"
build = "env FAULT_ODB=build/flow/results/asap7/potoroo_dnr/base/3_place.odb openroad -no_init -no_splash -threads 1 -exit tests/faults/spare_group_moved.tcl"
command = "make -f flow/flow.mk spare_report CHECK_STAGE=3_place"
says = "moved 2.000 um from its listed place"
needs = ["build/flow/results/asap7/potoroo_dnr/base/3_place.odb"]
release = true

[[fault]]
name = "chain_table_ring_moved"
build = "sed -i 's/^13\tcore_clk/13\tring_clk/' constraints/scan_chains.tsv"
command = "make chain-table-check"
says = "FAIL scan_in[13] ring_clk"
release = true

[[fault]]
name = "skid_count_no_reset"
patch = "tests/faults/skid_count_no_reset.patch"
command = "make fourstate"
says = "m_axis_tvalid unknown"

[[fault]]
name = "bumped_result"
build = "bash tests/faults/bump_result.sh"
command = "make cases-check"
says = "diff -r tests/cases/taps5/reset.vec build/cases/taps5/reset.vec"

[[fault]]
name = "taps5_netlist_moved"
patch = "tests/faults/taps5_netlist_moved.patch"
command = "make netlist-check"
says = "five-tap netlist differs from release 1.4"
needs = ["build/flow/results/asap7/potoroo_dnr/base/1_2_yosys.v"]
release = true

# The commit at a core reset, with the request synchronizer cleared by the
# core reset as it was before release 1.4.
[[fault]]
name = "commit_reset_request_cleared"
build = "sed -i '/dnr_sync u_request_sync/,/);/ s/(1.b0),$/(core_reset),/' rtl/dnr_config.sv"
command = "bash tb/run_taps5.sh -- +test=commit_reset"
says = "expected 6 x 40 = 240"

# The access-error clear without its data bit.
[[fault]]
name = "access_clear_without_data"
build = "sed -i 's/ \\&\\& ring_out_data\\[5\\];$/;/' rtl/dnr_ring_node.sv"
command = "bash tb/run_taps5.sh -- +test=access"
says = "access_error 1 expected"
release = true

# Hand-off views: all need make handoff first.
[[fault]]
name = "handoff_lef_pin_moved"
build = '''perl -0pi -e 's/(PIN s_axis_tdata\[0\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)/sprintf("%s%s %.3f %s %.3f", $1, $2, $3 + 1, $4, $5 + 1)/se' build/handoff/lef/potoroo_dnr.lef'''
command = "make handoff-check HANDOFF_CHECK_PARTS=lef"
says = "s_axis_tdata[0] LEF"
needs = ["build/handoff/spef/potoroo_dnr.spef", "build/handoff/verilog/potoroo_dnr.v", "build/flow/results/asap7/potoroo_dnr/base/6_final.odb", "build/flow/results/asap7/potoroo_dnr/base/6_final.def"]
release = true

[[fault]]
name = "handoff_liberty_arc_edited"
build = "bash tests/faults/handoff_liberty_arc_edited.sh"
command = "make handoff-check HANDOFF_CHECK_PARTS=liberty"
says = "MISS"
needs = ["build/handoff/spef/potoroo_dnr.spef", "build/handoff/verilog/potoroo_dnr.v", "build/flow/results/asap7/potoroo_dnr/base/6_final.odb", "build/flow/results/asap7/potoroo_dnr/base/6_final.def"]
release = true

# Plain SDC and drop-in faults, also after make handoff.
[[fault]]
name = "handoff_sdc_reference_dropped"
build = "bash tests/faults/handoff_sdc_reference_dropped.sh"
command = "make handoff-check HANDOFF_CHECK_PARTS=sdc"
says = "MISS: worst hold in func at SS"
needs = ["build/handoff/spef/potoroo_dnr.spef", "build/handoff/verilog/potoroo_dnr.v", "build/flow/results/asap7/potoroo_dnr/base/6_final.odb", "build/flow/results/asap7/potoroo_dnr/base/6_final.def"]
release = true

[[fault]]
name = "handoff_budget_tightened"
build = "bash tests/faults/handoff_budget_tightened.sh"
command = "make handoff-check HANDOFF_CHECK_PARTS=budget"
says = "MISS: negative budget slack on m_axis_tready in func at SS"
needs = ["build/handoff/spef/potoroo_dnr.spef", "build/handoff/verilog/potoroo_dnr.v", "build/flow/results/asap7/potoroo_dnr/base/6_final.odb", "build/flow/results/asap7/potoroo_dnr/base/6_final.def"]
release = true

[[fault]]
name = "handoff_model_optimistic"
build = "bash tests/faults/handoff_model_optimistic.sh"
command = "make handoff-check HANDOFF_CHECK_PARTS=budget"
says = "MISS: optimistic model on s_axis_tdata[5] in func at SS"
needs = ["build/handoff/spef/potoroo_dnr.spef", "build/handoff/verilog/potoroo_dnr.v", "build/flow/results/asap7/potoroo_dnr/base/6_final.odb", "build/flow/results/asap7/potoroo_dnr/base/6_final.def"]
release = true

[[fault]]
name = "handoff_lef_pin_shifted"
build = "bash tests/faults/handoff_lef_pin_shifted.sh"
command = "make handoff-check HANDOFF_CHECK_PARTS=reference"
says = "MISS: pin scan_out[3]"
needs = ["build/handoff/spef/potoroo_dnr.spef", "build/handoff/verilog/potoroo_dnr.v", "build/flow/results/asap7/potoroo_dnr/base/6_final.odb", "build/flow/results/asap7/potoroo_dnr/base/6_final.def"]
release = true

[[fault]]
name = "handoff_arrival_shifted"
build = "bash tests/faults/handoff_arrival_shifted.sh"
command = "make handoff-check HANDOFF_CHECK_PARTS=reference"
says = "MISS: mean core_clk arrival at SS"
needs = ["build/handoff/spef/potoroo_dnr.spef", "build/handoff/verilog/potoroo_dnr.v", "build/flow/results/asap7/potoroo_dnr/base/6_final.odb", "build/flow/results/asap7/potoroo_dnr/base/6_final.def"]
release = true

[[fault]]
name = "handoff_clock_tree_shifted"
build = "bash tests/faults/handoff_clock_tree_shifted.sh"
command = "make handoff-check HANDOFF_CHECK_PARTS=reference"
says = "MISS: clock-tree arc ring_clk"
needs = ["build/handoff/spef/potoroo_dnr.spef", "build/handoff/verilog/potoroo_dnr.v", "build/flow/results/asap7/potoroo_dnr/base/6_final.odb", "build/flow/results/asap7/potoroo_dnr/base/6_final.def"]
release = true
