#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# DESIGN_JSON names another design file. DESIGN="files" replaces its RTL, for example with a netlist, and MODELS="files"
# replaces the macro and clock-gate models (a netlist adds the kit's cell models here).
out=${OBJ:-build/fourstate}
mkdir -p "$out"

# Icarus cannot parse the SystemVerilog, so by default Yosys elaborates the RTL of
# design.json into plain Verilog first, with the macros and the clock gate as black boxes.
if [ -n "${DESIGN:-}" ]; then
  read -r -a design <<< "$DESIGN"
else
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "${DESIGN_JSON:-design.json}")

  # The design file's own defines, not the bench's, pick the variant (DNR_TAPS9).
  if ! defines=$(python3 -c 'import json, sys
print(" ".join("-D " + name for name in json.load(open(sys.argv[1])).get("defines") or []))' \
      "${DESIGN_JSON:-design.json}"); then
    echo "FOURSTATE FAIL: could not read the defines of ${DESIGN_JSON:-design.json}"
    exit 1
  fi
  [ -z "$defines" ] || echo "fourstate: elaborating with $defines"

  rm -f "$out/rtl_elaborated.v"
  if ! yosys -q -l "$out/yosys.log" -p "read_verilog -lib sim/models/*.v; \
      read_slang --ignore-assertions $defines ${rtl[*]} --top potoroo_dnr; hierarchy -top potoroo_dnr; \
      proc; opt_clean; write_verilog -noattr $out/rtl_elaborated.v" > /dev/null 2>&1; then
    tail -n 20 "$out/yosys.log"
    echo "FOURSTATE FAIL: Yosys could not elaborate the RTL"
    exit 1
  fi
  design=("$out/rtl_elaborated.v")
fi
if [ -n "${MODELS:-}" ]; then
  read -r -a models <<< "$MODELS"
else
  models=(sim/models/*.v)
fi
if [ ${#design[@]} -eq 0 ]; then
  echo "FOURSTATE FAIL: no design files"
  exit 1
fi

command -v iverilog > /dev/null && command -v vvp > /dev/null || { echo "FOURSTATE FAIL: iverilog or vvp not found"; exit 1; }

# Icarus drops the concurrent assertions, which the Verilator testbench checks.
if ! iverilog -g2012 -gsupported-assertions -o "$out/fourstate.vvp" -s fourstate_tb \
    tb/fourstate_tb.sv "${models[@]}" "${design[@]}" > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "FOURSTATE FAIL: Icarus build failed"
  exit 1
fi

# PLUSARGS="+bad=core_x" and the like feed a broken reset, which must fail.
# shellcheck disable=SC2086
timeout 300 vvp -n "$out/fourstate.vvp" ${PLUSARGS:-} > "$out/run.log" 2>&1
status=$?
grep '^fourstate:\|^FOURSTATE' "$out/run.log"
if [ $status -ne 0 ] || [ "$(grep -v '^\$finish\|finish called' "$out/run.log" | tail -n 1)" != "FOURSTATE PASS" ]; then
  echo "FOURSTATE FAIL: vvp exit $status, see $out/run.log"
  exit 1
fi
