# potoroo-dnr build and check targets
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/potoroo_dnr.toml

.PHONY: all test ci model-test cases cases-check sim sim-taps5 sim-taps9 lint synth floorplan place cts route final views signoff early check-floorplan clean

all: test

# MODEL
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed vectors must equal what the generator writes now.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# SIMULATION
sim:
	bash tb/run_bench.sh

sim-taps5:
	bash tb/run_taps5.sh

sim-taps9:
	bash tb/run_taps9.sh

# SIGN-OFF
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff_bench

signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff/potoroo_dnr

clean:
	rm -rf build/*
