#!/usr/bin/env bash
# usage: flow/synth.sh VARIANT FRAME_LEN OUTDIR SHELL_JSON
set -euo pipefail

variant=$1
frame_len=$2
out=$(mkdir -p "$3" && cd "$3" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
shell_json=$(cd "$(dirname "$4")" && pwd)/$(basename "$4")
export TMPDIR=/tmp

cells=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v
test -f "$cells"
gen="$out/gen"
python3 "$root/flow/gen_tables.py" --frame-len "$frame_len" --out "$gen"

package_and_lib="$root/rtl/rtsa_pkg.sv $(ls "$root"/rtl/lib/*.sv | tr '\n' ' ')"
shell_files=$(ls "$root"/rtl/shell/*.sv | tr '\n' ' ')
core_files=$(ls "$root"/rtl/core/*.sv | tr '\n' ' ')
defines="-DSYNTHESIS -DRTSA_GEN_DIR=\"$gen\""

# core netlist
# synth_ecp5 stops before its flip-flop mapping, so that a synchronous set or reset serving fewer
# flip-flops than a logic tile holds becomes logic in front of the data input
# (flow/sync_resets.py); the check after the merge fails if one is left in the core.
cat > "$out/core.ys" <<EOF
read_slang $defines $package_and_lib $core_files $cells --top rtsa_core -G VARIANT="$variant" -G FRAME_LEN=$frame_len
synth_ecp5 -top rtsa_core -nowidelut -run begin:map_ffs
$(python3 "$root/flow/sync_resets.py" steps "$out/core_sdff")
synth_ecp5 -top rtsa_core -nowidelut -run map_ffs: -json $out/core.json
tee -o $out/core_stat.txt stat
EOF
yosys -q -l "$out/core.log" -s "$out/core.ys"

# merge without re-optimisation
yosys -q -l "$out/top.log" -p "
  read_slang $defines $package_and_lib $shell_files $core_files $root/rtl/rtsa_top.sv $cells --top rtsa_top -G VARIANT=\"$variant\" -G FRAME_LEN=$frame_len --blackboxed-module rtsa_shell --blackboxed-module rtsa_core
  write_json $out/top_raw.json
"
python3 "$root/flow/keep_module.py" "$out/top_raw.json" rtsa_top "$out/top_only.json"
python3 "$root/flow/keep_module.py" "$out/core.json" rtsa_core "$out/core_only.json"
yosys -q -l "$out/merge.log" -p "
  read_json $shell_json
  read_json $out/core_only.json
  read_json $out/top_only.json
  hierarchy -top rtsa_top
  flatten
  tee -o $out/stat.txt stat
  write_json $out/rtsa_top.json
"
python3 "$root/flow/sync_resets.py" check "$out/rtsa_top.json" --prefix u_core.
