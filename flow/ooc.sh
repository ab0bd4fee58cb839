#!/usr/bin/env bash
# usage: flow/ooc.sh TOP MHZ OUTDIR [-G NAME=VALUE ...]
set -euo pipefail

top=$1
mhz=$2
out=$(mkdir -p "$3" && cd "$3" && pwd)
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
export TMPDIR=/tmp

cells=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v
python3 "$root/flow/gen_tables.py" --frame-len 8192 --out "$out/gen" >/dev/null
files="$root/rtl/rtsa_pkg.sv $(ls "$root"/rtl/lib/*.sv "$root"/rtl/core/*.sv | tr '\n' ' ')"
files="$files $(ls "$root"/rtl/shell/*.sv | tr '\n' ' ')"

# Out of context there are no pads, so I/O registers are timed as fabric flip-flops and
# the pad, forwarded clock, input delay and input gearing cells are dropped.
yosys -q -l "$out/synth.log" -p "
  read_slang -DSYNTHESIS -DRTSA_GEN_DIR=\"$out/gen\" $files $cells --top $top $*
  synth_ecp5 -top $top -nowidelut
  setattr -unset syn_useioff t:TRELLIS_FF
  delete t:ODDRX1F t:IDDRX1F t:DELAYF t:TRELLIS_IO
  write_json $out/$top.json
  tee -o $out/stat.txt stat
"

start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$top.json" --out-of-context \
  --freq "$mhz" --placer "${PLACER:-heap}" --seed "${SEED:-1}" --report "$out/report.json" \
  --log "$out/nextpnr.log" >/dev/null 2>&1 || true
echo "$(( $(date +%s) - start ))" > "$out/seconds"
grep -E "Max frequency for clock|Hold/min" "$out/nextpnr.log" | tail -4
