#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "SCAN LISTING FAIL: $*"
  exit 1
}

[ $# -eq 2 ] || { echo "usage: tests/units/scan_listing_compare.sh BEFORE AFTER"; exit 2; }
before=$1
after=$2
for tool in awk sort diff; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$before" "$after"; do
  [ -s "$file" ] || fail "no listing $file"
  bad=$(grep -nvE '^[0-9]+ [^ ]+$' "$file" | head -n 1)
  [ -z "$bad" ] || fail "$file has an unreadable line $bad"
  twice=$(awk '{ print $2 }' "$file" | sort | uniq -d | head -n 1)
  [ -z "$twice" ] || fail "$file lists $twice more than once"
done

# MEMBERS AND LENGTHS
if ! changes=$(diff <(sort "$before") <(sort "$after")); then
  echo "$changes" | head -n 10
  fail "$(echo "$changes" | grep -c '^[<>]') lines differ in chain or membership"
fi

# SYNCHRONIZER PAIRS
# A first stage must be followed in its chain by a flop of its own
# synchronizer that is not itself a first stage.
broken=$(awk '
  pending != "" {
    if ($1 != chain || index($2, prefix) != 1 || index($2, "first_stage") > 0) {
      print pending
    }
    pending = ""
  }
  index($2, "first_stage") > 0 {
    pending = $2
    chain = $1
    prefix = substr($2, 1, index($2, "first_stage") - 1)
  }
  END { if (pending != "") print pending }
' "$after")
[ -z "$broken" ] || fail "first stage without its second stage after it: $(echo "$broken" | head -n 1)"

awk '{ count[$1]++ } END { for (chain in count) print chain, count[chain] }' "$after" | sort -n |
  awk '{ printf "chain %2d  %4d flops\n", $1, $2 }'
echo "SCAN LISTING PASS"
