#!/usr/bin/env bash
set -euo pipefail

# Deliberate test bug: the last field of the first expected result in the
# reset vectors is raised by one.
vectors=tests/cases/taps5/reset.vec
awk '!done && $1 == "res" { $NF = $NF + 1; done = 1 } { print }' "$vectors" > "$vectors.new"
cmp -s "$vectors" "$vectors.new" && { echo "no result line in $vectors"; exit 1; }
mv "$vectors.new" "$vectors"
