#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# design files and runs from design.json, once it exists
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t inc < <(python3 -c 'import json; print("\n".join("-I" + d for d in json.load(open("design.json"))["inc"]))')
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  rtl=(rtl/*.sv)
  inc=()
  runs=("+test=workload" "+test=stalls +seed=1" "+test=stalls +seed=2" "+test=widths"
        "+test=backtoback" "+test=config" "+test=reset" "+test=framing")
fi

# RTL="files" stands in for the design, for example a netlist
[ -n "${RTL:-}" ] && read -r -a rtl <<< "$RTL"
models=(sim/models/*.v)
[ -e "${models[0]}" ] || models=()

# the SRAM models report their accesses to the bench
defines=()
[ ${#models[@]} -gt 0 ] && defines=(+define+DNR_MACRO_PINS)

# Verilator options, then "--" and the runs to make instead of the listed ones
options=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do options+=("$1"); shift; done
[ $# -gt 0 ] && { shift; runs=("$@"); }

out=${OBJ:-build/tb/obj}
mkdir -p "$out"
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 3 \
  --top-module potoroo_dnr_tb -Mdir "$out" -o potoroo_dnr_tb "${inc[@]}" "${defines[@]}" "${options[@]}" \
  "${models[@]}" "${rtl[@]}" tb/potoroo_dnr_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "BUILD FAIL"; exit 1; }
built=$(date +%s.%N)
printf 'build %.1f s\n' "$(echo "$built - $start" | bc)"

# Verilator prints its own lines (starting "- ") after $finish, so the verdict is the last other line.
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/potoroo_dnr_tb" $plusargs ${EXTRA:-} +verilator+quiet +period_ns=1 > "$log" 2>&1
  t1=$(date +%s.%N)
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  taps=$(sed -n 's/^TAPS = \([0-9]*\) from the ID register.*/\1/p' "$log")
  printf '%-30s %-4s %6.2f s  taps %-2s %s\n' "$name" "$verdict" "$(echo "$t1 - $t0" | bc)" "${taps:-?}" \
    "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  [ "$verdict" = FAIL ] && grep -m 5 'BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
done
printf 'runs %.1f s\n' "$(echo "$(date +%s.%N) - $built" | bc)"
exit $failed
