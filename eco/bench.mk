ECO_BENCH   := build/eco_bench
ECO_DESIGN  := eco/design_m1.json
ECO_NETLIST ?= build/flow/results/asap7/potoroo_dnr/m1/6_final.v
ECO_RUNS    ?= +test=access

.PHONY: eco-model-test eco-cases-check eco-sim eco-sim-netlist eco-bench-ci eco-root

# MODEL
eco-model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

# The patched generator must still write release 1.2's vectors.
eco-cases-check:
	rm -rf $(ECO_BENCH)/cases && mkdir -p $(ECO_BENCH)/cases
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_BENCH)/cases > /dev/null
	diff -r tests/cases $(ECO_BENCH)/cases

# SIMULATION

# build/eco/src stands in for the project's root, as tb/run_bench.sh expects: its design.json is
# eco/design_m1.json with the paths taken from there, and the vectors and macro models are linked.
eco-root:
	test -d $(ECO_SRC)/tb || { echo "no patched sources, run make eco-sources"; exit 1; }
	ln -sfn $(CURDIR)/tests $(ECO_SRC)/tests
	ln -sfn $(CURDIR)/sim $(ECO_SRC)/sim
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = "$(ECO_SRC)/"; \
	  strip = lambda f: f[len(p):] if f.startswith(p) else sys.exit(f"{f} is not under {p}"); \
	  d["files"] = [strip(f) for f in d["files"]]; d["bench"]["files"] = [strip(f) for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_DESIGN) $(ECO_SRC)/design.json

# Every run of eco/design_m1.json, then the access test on its own, at both tap counts.
eco-sim: eco-root
	OBJ=$(CURDIR)/$(ECO_BENCH)/taps5 bash $(ECO_SRC)/tb/run_taps5.sh
	OBJ=$(CURDIR)/$(ECO_BENCH)/taps5 bash $(ECO_SRC)/tb/run_taps5.sh -- +test=access
	OBJ=$(CURDIR)/$(ECO_BENCH)/taps9 bash $(ECO_SRC)/tb/run_taps9.sh
	OBJ=$(CURDIR)/$(ECO_BENCH)/taps9 bash $(ECO_SRC)/tb/run_taps9.sh -- +test=access

# ECO_RUNS, separated by ';', on the netlist. The netlist has no TAPS parameter, so the bench takes
# TAPS from ID alone. Cells come from the slow-corner Liberty as in scripts/scan_shift.sh, and every
# clock gate but the one in sim/models gets the same latch model.
ECO_NETLIST_DIR := $(ECO_BENCH)/netlist
ECO_LIBERTY = $(shell make -s --no-print-directory -f flow/config.mk -f $(FLOW_HOME)/platforms/asap7/config.mk \
  -f flow/flow.mk PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 --eval 'print-%: ; @echo $$($$*)' print-WC_NLDM_LIB_FILES)

eco-sim-netlist: SHELL := /bin/bash
eco-sim-netlist: eco-root
	test -s $(ECO_NETLIST) || { echo "no netlist $(ECO_NETLIST)"; exit 1; }
	mkdir -p $(ECO_NETLIST_DIR)
	@test -s $(ECO_NETLIST_DIR)/cells.v || { \
	  libs="$(ECO_LIBERTY)"; test -n "$$libs" || { echo "no Liberty files from the flow settings"; exit 1; }; \
	  TMPDIR=/tmp yosys -q -l $(ECO_NETLIST_DIR)/yosys.log \
	    -p "$$(for lib in $$libs; do printf 'read_liberty -ignore_miss_func %s; ' $$lib; done) write_verilog -noattr $(ECO_NETLIST_DIR)/cells.v" \
	    > /dev/null || { tail -n 20 $(ECO_NETLIST_DIR)/yosys.log; exit 1; }; }
	grep -o '^ *ICG[A-Za-z0-9_]*' $(ECO_NETLIST) | sort -u | while read -r gate; do \
	  test -e sim/models/$$gate.v && continue; \
	  sed "s/ICGx4_ASAP7_75t_R/$$gate/g" sim/models/ICGx4_ASAP7_75t_R.v; \
	done > $(ECO_NETLIST_DIR)/clock_gates.v
	IFS=';' read -r -a runs <<< "$(ECO_RUNS)"; \
	OBJ=$(CURDIR)/$(ECO_NETLIST_DIR)/obj \
	RTL="$(CURDIR)/$(ECO_NETLIST_DIR)/cells.v $(CURDIR)/$(ECO_NETLIST_DIR)/clock_gates.v $(abspath $(ECO_NETLIST))" \
	  bash $(ECO_SRC)/tb/run_bench.sh -- "$${runs[@]}"

# CI
eco-bench-ci: eco-sources
	$(MAKE) eco-model-test eco-cases-check eco-sim
