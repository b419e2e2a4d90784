#!/usr/bin/env bash
cd "$(dirname "$0")/.."

# every run of design.json with dut.TAPS = 9, vectors from tests/cases/taps9
OBJ=${OBJ:-build/tb/taps9} exec tb/run_bench.sh +define+DNR_TAPS=9 "$@"
