#!/usr/bin/env bash
cd "$(dirname "$0")/.."

# every run of design.json with dut.TAPS = 5, vectors from tests/cases/taps5
OBJ=${OBJ:-build/tb/taps5} exec tb/run_bench.sh +define+DNR_TAPS=5 "$@"
