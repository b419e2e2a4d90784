#!/usr/bin/env bash
cd "$(dirname "$0")/.."

# dut.TAPS = 5 through DNR_TAPS, on taps5.vec at full rate and under back-pressure
OBJ=${OBJ:-build/tb/taps5} exec tb/run_bench.sh +define+DNR_TAPS=5 -- "+test=taps5" "+test=stalls +seed=5 +vec=taps5"
