#!/usr/bin/env bash
# usage: flow/pnr.sh NETLIST SEED OUTDIR
set -euo pipefail

netlist=$1
seed=$2
out=$(mkdir -p "$3" && cd "$3" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)

# The shell goes to its locked sites in both variants ("Floorplan", Shell lock). SHELL_LOCK=none
# places it freely, which only the run that makes a lock from a complete variant may do.
lock=${SHELL_LOCK:-$root/constraints/shell_lock.json}
lock_script=()
if [ "$lock" != none ]; then
  test -f "$lock" || { echo "pnr.sh: no shell lock $lock" >&2; exit 1; }
  lock_script=(--pre-place "$root/flow/shell_lock.py")
fi

# Around the locked shell HeAP legalised the core into 597k of wire (wide, seed 1) and
# router1 still had 90k arcs to route after 80 minutes; the static placer left 547k and
# the same run routed in 20 minutes. A free run keeps HeAP, which made the committed lock.
placer=heap
[ "$lock" != none ] && placer=static
placer=${PLACER:-$placer}

# The placer's default limit on legalisation attempts squares the cell count in a signed int,
# which overflows at this size and leaves 10,000 attempts, too few for the FF control sets
# of the wide core. 0 removes the per-cell limit; legality is still required.
# Multipliers are bound to their sites first, because the placer otherwise spread the four
# multipliers of one product across the die. With them bound, router1 routes the design
# where router2 kept a few hundred wires overused for hundreds of iterations, and the
# timing-driven HeAP placer left clk_dp at 144.57 MHz where the static placer reached
# 97 to 122 MHz. The shell lock goes first, so that the core's block RAMs avoid its sites.
start=$(date +%s)
status=0
RTSA_SHELL_LOCK="$lock" RTSA_NET_DELAYS="$out/net_delays.json" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf "$root/constraints/rtsa.lpf" \
  --placer "$placer" --placer-heap-cell-placement-timeout 0 --router "${ROUTER:-router1}" --seed "$seed" \
  "${lock_script[@]}" --pre-place "$root/flow/block_sites.py" \
  --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  --post-route "$root/flow/crossings.py" \
  --textcfg "$out/rtsa.config" \
  --log "$out/nextpnr.log" >/dev/null 2>&1 || status=$?
echo "$(( $(date +%s) - start ))" > "$out/seconds"
echo "$status" > "$out/status"

if [ "$status" -eq 0 ]; then
  ecppack --compress "$out/rtsa.config" "$out/rtsa.bit"
fi

# clock crossings against their bounds, on the routed net delays
if [ -f "$out/routed.json" ] && [ -f "$out/net_delays.json" ]; then
  crossings=0
  python3 "$root/flow/crossings.py" "$out/routed.json" "$out/report.json" \
    --delays "$out/net_delays.json" >"$out/crossings.txt" 2>&1 || crossings=$?
  echo "$crossings" > "$out/crossings_status"
fi
exit "$status"
