#!/usr/bin/env bash
# usage: flow/pnr.sh NETLIST SEED OUTDIR
set -euo pipefail

netlist=$1
seed=$2
out=$(mkdir -p "$3" && cd "$3" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)

# The placer's default limit on legalisation attempts squares the cell count in a signed int,
# which overflows at this size and leaves 10,000 attempts, too few for the FF control sets
# of the wide core. 0 removes the per-cell limit; legality is still required.
# router1 had 111,000 arcs left after 66 minutes on the complete narrow design, so the
# negotiated-congestion router2 is used.
start=$(date +%s)
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf "$root/constraints/rtsa.lpf" \
  --placer "${PLACER:-heap}" --placer-heap-cell-placement-timeout 0 --router "${ROUTER:-router2}" --seed "$seed" \
  --report "$out/report.json" --write "$out/routed.json" \
  --textcfg "$out/rtsa.config" \
  --log "$out/nextpnr.log" >/dev/null 2>&1 || status=$?
echo "$(( $(date +%s) - start ))" > "$out/seconds"
echo "$status" > "$out/status"

if [ "$status" -eq 0 ]; then
  ecppack --compress "$out/rtsa.config" "$out/rtsa.bit"
fi
exit "$status"
