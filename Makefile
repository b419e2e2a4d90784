# potoroo-dnr build and check targets
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/potoroo_dnr.toml

.PHONY: all test ci chain-table-check bench-ci flow-ci early-ci units units-full units-mutants model-test cases cases-check sim sim-taps5 sim-taps9 synth floorplan place cts route eco final checks place_report unit_report clock_report slice_report stage-report fourstate fourstate-t9 commit-reset-check netlist-digest netlist-check scan-shift slvt-share cell-kinds breakdown hold-compare ir-map bench signoff clean

all: test

# Hand-off views from the final database: make handoff, make handoff-check.
include flow/handoff.mk

test: ci

# CI
# The threads are pinned so that the flow repeats exactly.
FLOW = $(MAKE) -f flow/flow.mk NUM_CORES=8
PLACED = build/flow/results/asap7/potoroo_dnr/base/3_place.odb

ci: model-test cases-check chain-table-check units bench-ci commit-reset-check flow-ci early-ci early-ci-t9

# The sign-off configuration's scan port entries against the chain table.
chain-table-check:
	$(PYTHON) scripts/chain_table_check.py

bench-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

flow-ci:
	$(FLOW) place

early-ci:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED) --out build/signoff_early

# The nine-tap derivative's constraints on its synthesized netlist, which CI
# does not place.
T9_SYNTH = build/flow/results/asap7/potoroo_dnr/t9/1_2_yosys.v
early-ci-t9:
	$(FLOW) FLOW_VARIANT=t9 synth
	$(SIGNOFF) run signoff/potoroo_dnr_t9.toml --early $(T9_SYNTH) --out build/signoff_early_t9

# MODEL
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed vectors must equal what the generator writes now.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases > /dev/null
	diff -r tests/cases build/cases

# SIMULATION
units:
	PYTHON=$(PYTHON) bash tests/units/run_units.sh --quick

units-full:
	PYTHON=$(PYTHON) bash tests/units/run_units.sh

# Surviving normalizer mutants against the design, over every input they can move.
units-mutants:
	PYTHON=$(PYTHON) bash tests/units/mutant_equivalence.sh

sim:
	bash tb/run_bench.sh

sim-taps5:
	bash tb/run_taps5.sh

sim-taps9:
	bash tb/run_taps9.sh

# FLOW
synth floorplan place cts route eco final checks place_report unit_report clock_report slice_report:
	$(FLOW) $@

# The nine-tap derivative: make final-t9, clock_report-t9 CLOCK_STAGE=6_final and so on.
T9_TARGETS = $(addsuffix -t9,synth floorplan place cts route eco final checks place_report cts_report \
  unit_report clock_report slice_report spare_report)
.PHONY: early-ci-t9 $(T9_TARGETS)
$(T9_TARGETS):
	$(FLOW) FLOW_VARIANT=t9 $(@:-t9=)

stage-report:
	bash scripts/stage_report.sh

fourstate:
	bash scripts/fourstate.sh

fourstate-t9:
	DESIGN_JSON=design_t9.json OBJ=build/fourstate_t9 bash scripts/fourstate.sh

# The commit at a core reset: its test passes on the RTL and fails on the RTL
# with the request synchronizer cleared by the core reset again.
commit-reset-check:
	bash scripts/commit_reset_check.sh

# FIVE-TAP NETLIST GUARD
# Before an RTL change lands, the five-tap netlist must equal release 1.4's.
# Attributes carry each checkout's absolute paths and line numbers, so they are
# removed before the digest, and nothing else in the netlist names a source.
TAPS5_NETLIST = build/flow/results/asap7/potoroo_dnr/base/1_2_yosys.v
TAPS5_DIGEST = flow/netlist_taps5.sha256
NETLIST ?=
strip_attributes = sed -E '/\(\*/{ s/\(\*([^*]|\*+[^*)])*\*+\)//g; /^[[:space:]]*$$/d; }'

# make netlist-digest NETLIST=path/to/1_2_yosys.v
netlist-digest:
	@test -s "$(NETLIST)" || { echo "NETLIST DIGEST FAIL: NETLIST '$(NETLIST)' missing or empty"; exit 1; }
	@{ echo "# make netlist-digest NETLIST=$(NETLIST), sha256 with every (* ... *) attribute removed"; \
	  $(strip_attributes) "$(NETLIST)" | sha256sum | cut -d ' ' -f 1; } > $(TAPS5_DIGEST)
	@cat $(TAPS5_DIGEST)

netlist-check:
	$(FLOW) FLOW_VARIANT=base yosys
	@test -s $(TAPS5_NETLIST) || { echo "NETLIST CHECK FAIL: $(TAPS5_NETLIST) missing or empty"; exit 1; }
	@want=$$(grep -v '^#' $(TAPS5_DIGEST) | grep -E '^[0-9a-f]{64}$$'); \
	test -n "$$want" || { echo "NETLIST CHECK FAIL: no digest in $(TAPS5_DIGEST)"; exit 1; }; \
	have=$$($(strip_attributes) $(TAPS5_NETLIST) | sha256sum | cut -d ' ' -f 1); \
	if [ "$$have" != "$$want" ]; then \
	  echo "NETLIST CHECK FAIL: five-tap netlist differs from release 1.4 ($$have, want $$want)"; exit 1; \
	fi; \
	echo "NETLIST CHECK PASS: five-tap netlist equals release 1.4 ($$have)"

# Own checks on a database; ODB defaults to the final one.
ODB ?=
scan-shift:
	ODB=$(ODB) bash scripts/scan_shift.sh

slvt-share:
	ODB=$(or $(ODB),build/flow/results/asap7/potoroo_dnr/base/6_final.odb) openroad -no_init -no_splash -threads 1 -exit scripts/slvt_share.tcl

# Cells by kind and threshold voltage, for the run records.
cell-kinds:
	ODB=$(ODB) openroad -no_init -no_splash -threads 1 -exit scripts/cell_kinds.tcl

# The router's own markers by rule and layer; BOX in um, empty for the whole die.
.PHONY: router-markers
BOX ?=
OUT ?= build/router_markers.rpt
router-markers:
	mkdir -p $(dir $(OUT))
	ODB=$(or $(ODB),build/flow/results/asap7/potoroo_dnr/base/6_final.odb) BOX="$(BOX)" OUT=$(OUT) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/router_markers.tcl
	$(PYTHON) scripts/router_markers.py $(OUT)

# The flow's hold estimate against sign-off's, for the hold margin.
hold-compare:
	$(FLOW) hold_compare

# Power by group and hold and clock buffers by class, from a sign-off run.
SIGNOFF_DIR ?= build/signoff/potoroo_dnr
breakdown:
	SIGNOFF_DIR=$(SIGNOFF_DIR) BREAKDOWN_DIR=build/breakdown \
	  openroad -no_init -no_splash -threads 4 -exit scripts/power_breakdown.tcl
	SIGNOFF_DIR=$(SIGNOFF_DIR) BREAKDOWN_DIR=build/breakdown \
	  openroad -no_init -no_splash -threads 4 -exit scripts/cell_breakdown.tcl

# Drop maps of the last sign-off run, worst point marked.
# The nine-tap derivative: IR_DIR=build/signoff/potoroo_dnr_t9/ir IR_DIE="181.44 120.96".
IR_DIR ?= build/signoff/potoroo_dnr/ir
IR_DIE ?= 168.48 112.32
ir-map:
	$(PYTHON) scripts/ir_map.py $(IR_DIR)/VSS.voltage.csv build/ir_vss.png --supply 0.7 --ground --die $(IR_DIE)
	$(PYTHON) scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv build/ir_vdd.png --supply 0.7 --die $(IR_DIE)

# SIGN-OFF
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff_bench

# From a clean checkout to GDS for the five-tap block and the nine-tap
# derivative, then the sign-off command and every own check that it does not
# make, on both.
# A miss does not stop the later checks, and the summary fails unless all pass.
signoff: final final-t9
	SIGNOFF="$(SIGNOFF)" CONFIG=$(CONFIG) MAKE="$(MAKE)" bash scripts/signoff_summary.sh

clean:
	rm -rf build/*
