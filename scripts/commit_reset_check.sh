#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/commit_reset_check
test_name=commit_reset
summary="commit_reset: [0-9]* stripes B after a core reset"

die() {
  echo "$*"
  echo "COMMIT-RESET CHECK FAIL"
  exit 1
}

for tool in verilator python3 awk sed grep diff bc timeout; do
  command -v "$tool" > /dev/null || die "missing tool: $tool"
done
[ -f design.json ] || die "missing design.json"
[ -f tb/run_bench.sh ] || die "missing tb/run_bench.sh"

# DELIVERED COPY
# The request synchronizer gets its core reset back, as the RTL was delivered.
rm -rf "$out"
mkdir -p "$out/delivered"
cp -r rtl "$out/delivered/rtl"
config=$out/delivered/rtl/dnr_config.sv
matches=$(awk '/dnr_sync u_request_sync/ { inside = 1 } inside && /^ *\.reset +\(1'\''b0\),$/ { count++ } inside && /\);/ { inside = 0 } END { print count + 0 }' "$config")
[ "$matches" = 1 ] || die "u_request_sync: .reset (1'b0) found $matches times in $config, expected once"
sed -i "/dnr_sync u_request_sync/,/);/ s/^\( *\.reset *\)(1'b0),\$/\1(core_reset),/" "$config"
matches=$(awk '/dnr_sync u_request_sync/ { inside = 1 } inside && /^ *\.reset +\(core_reset\),$/ { count++ } inside && /\);/ { inside = 0 } END { print count + 0 }' "$config")
[ "$matches" = 1 ] || die "u_request_sync: the edit did not give .reset (core_reset) in $config"
[ "$(diff rtl/dnr_config.sv "$config" | grep -c '^[<>]')" = 2 ] || die "the delivered copy differs from rtl/ in more than one line"

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#files[@]} -gt 0 ] || die "design.json lists no design files"
delivered=()
for file in "${files[@]}"; do
  case "$file" in
    rtl/*) delivered+=("$out/delivered/$file") ;;
    *) delivered+=("$file") ;;
  esac
  [ -f "${delivered[-1]}" ] || die "missing design file ${delivered[-1]}"
done

# BUILDS
# name, defines, TAPS and metal revision that the ID register must give
builds=(
  "taps5 +define+DNR_TAPS=5 5 1"
  "taps9 +define+DNR_TAPS=9 9 1"
  "taps9_rev0 +define+DNR_TAPS=9,+define+DNR_TAPS9 9 0"
)

failed=0
for rtl_kind in repaired delivered; do
  for build in "${builds[@]}"; do
    read -r name defines taps revision <<< "$build"
    obj=$out/$rtl_kind/$name
    log=$obj/test=$test_name.log
    rm -rf "$obj"
    mkdir -p "$obj"
    status=0
    if [ "$rtl_kind" = repaired ]; then
      OBJ=$obj bash tb/run_bench.sh ${defines//,/ } -- +test=$test_name > "$obj.out" 2>&1 || status=$?
    else
      RTL="${delivered[*]}" OBJ=$obj bash tb/run_bench.sh ${defines//,/ } -- +test=$test_name > "$obj.out" 2>&1 || status=$?
    fi

    verdict=FAIL
    reason=""
    last=$( [ -f "$log" ] && grep -v '^- ' "$log" | tail -n 1 || true)
    if grep -q '^BUILD FAIL' "$obj.out"; then
      reason="build failed, see $obj/build.log"
    elif [ ! -f "$log" ]; then
      reason="no run log $log"
    elif ! grep -q "^TAPS = $taps from the ID register" "$log"; then
      reason="ID register does not give TAPS = $taps"
    elif ! grep -q "^metal revision = $revision from the ID register" "$log"; then
      reason="ID register does not give metal revision $revision"
    elif [ "$rtl_kind" = repaired ]; then
      if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && grep -q "^$summary" "$log"; then
        verdict=pass
        reason=$(grep "^$summary" "$log")
      else
        reason="bench did not pass: $(grep -m 1 'BENCH FAIL\|%Error' "$log" || echo "$last")"
      fi
    else
      # The test itself must fail, not the build, a time-out or a crash.
      first=$(grep -m 1 "^BENCH FAIL at .*commit_reset [abc]:" "$log" || true)
      if [ "$status" != 0 ] && [[ "$last" == "BENCH FAIL"* ]] && [ -n "$first" ]; then
        verdict=pass
        reason="fails as expected: ${first#BENCH FAIL at }"
      else
        reason="the test did not fail on the delivered copy (exit $status, last line '$last')"
      fi
    fi
    [ "$verdict" = pass ] || failed=1
    printf '%-9s %-10s %-4s %s\n' "$rtl_kind" "$name" "$verdict" "$reason"
  done
done

if [ "$failed" = 0 ]; then
  echo "COMMIT-RESET CHECK PASS"
else
  echo "COMMIT-RESET CHECK FAIL"
  exit 1
fi
