#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# ODB=... selects another database, and BREAK=N moves one SI pin of chain N
# in the scratch netlist, which must then fail. SCAN_CHAIN_TABLE=... gives
# the chain clocks of a database stitched to another map.
odb=${ODB:-build/flow/results/asap7/potoroo_dnr/base/6_final.odb}
chains=${CHAINS:-$(dirname "$odb")/scan_chains.txt}
table=${SCAN_CHAIN_TABLE:-constraints/scan_chains.tsv}
break_chain=${BREAK:-}
if [ -n "$break_chain" ]; then
  out=${OUT:-build/scan/broken_$break_chain}
else
  out=${OUT:-build/scan/shift}
fi
[[ -z $break_chain || $break_chain =~ ^[0-9]+$ ]] || fail "BREAK must be a chain number"
[[ $out == build/?* ]] || fail "OUT must lie under build/"

for tool in openroad yosys verilator make awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -s "$odb" ] || fail "no database $odb"
[ -s "$chains" ] || fail "no chain listing $chains"
[ -s "$table" ] || fail "no chain table $table"
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# CHAIN LENGTHS
mapfile -t lengths < <(awk '{ count[$1]++ } END { for (chain in count) print chain, count[chain] }' "$chains" | sort -n)
plusargs=()
for entry in "${lengths[@]}"; do
  read -r chain count <<< "$entry"
  plusargs+=("+length_$chain=$count")
done

# NETLIST
if ! SCAN_ODB=$odb SCAN_CHAINS=$chains SCAN_TABLE=$table SCAN_OUT=$out SCAN_BREAK=$break_chain \
    openroad -no_init -no_splash -threads 1 -exit scripts/scan_shift_netlist.tcl > "$out/openroad.log" 2>&1 \
    || grep -q '^\[ERROR' "$out/openroad.log"; then
  tail -n 20 "$out/openroad.log"
  fail "OpenROAD could not write the netlist"
fi
grep -h 'FLW-096[3-7]\|FLW-0982' "$out/openroad.log"

# CHAIN MAP
# The netlist step has checked the table against the listing and the block,
# so every chain of the table has a length here.
mapfile -t map < "$out/chain_clocks.txt"
[ ${#map[@]} -gt 0 ] || fail "no chain clocks from $table"
ring_chains=0
for entry in "${map[@]}"; do
  read -r chain clock <<< "$entry"
  [[ " ${plusargs[*]} " == *" +length_$chain="* ]] || fail "chain $chain is missing from $chains"
  case $clock in
    ring_clk) ring_chains=$((ring_chains | 1 << chain)) ;;
    core_clk) ;;
    *) fail "chain $chain has clock '$clock' in $out/chain_clocks.txt" ;;
  esac
done
[ ${#lengths[@]} -eq ${#map[@]} ] || fail "$chains lists ${#lengths[@]} chains, the table ${#map[@]}"

# CELL MODELS
# read_liberty builds every standard cell of the three Vt flavors from the
# flow's slow-corner Liberty. It leaves out the clock gates, whose models
# come from the netlist step.
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
read -r -a libs <<< "$(make -s --no-print-directory -f flow/config.mk -f "$PLATFORM_DIR/config.mk" \
  -f flow/flow.mk PLATFORM_DIR="$PLATFORM_DIR" --eval 'print-%: ; @echo $($*)' print-WC_NLDM_LIB_FILES)"
[ ${#libs[@]} -gt 0 ] || fail "no Liberty files from the flow settings"
read_libs=""
for lib in "${libs[@]}"; do
  [ -s "$lib" ] || fail "missing Liberty file $lib"
  read_libs+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$out/yosys.log" -p "$read_libs write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || { tail -n 20 "$out/yosys.log"; fail "Yosys could not read the Liberty files"; }

models=("$out/cells.v" "$out/clock_gates.v")
while read -r master kind; do
  case $kind in
    macro)
      [ -s "sim/models/$master.v" ] || fail "no model for macro $master"
      models+=("sim/models/$master.v")
      ;;
    gate)
      ;;
    *)
      grep -q "^module $master(" "$out/cells.v" || fail "no Liberty model for $master"
      ;;
  esac
done < "$out/masters.txt"

# BUILD
# The C++ is compiled without optimization: that saves half a minute of the
# build, and the shift itself takes well under a second.
if ! verilator --binary --timing -j 4 --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift \
    -GTABLE_CHAINS=${#map[@]} -GRING_CHAINS=$ring_chains \
    --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tb/scan_shift_tb.sv "${models[@]}" "$out/netlist.v" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "Verilator build failed"
fi
built=$SECONDS

# SHIFT
# The flops start from random values, so a chain that merely holds its
# reset state cannot pass.
"$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" > "$out/run.log" 2>&1
status=$?
grep '^chain\|passed,' "$out/run.log"
echo "netlist and build $((built - start)) s, shift $((SECONDS - built)) s"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log")
[ $status -eq 0 ] && [ "$summary" == "${#map[@]} passed, 0 failed" ] || fail "see $out/run.log"
echo "SCAN SHIFT PASS"
