#!/usr/bin/env bash
# CI testbenches, both variants: ./flow/sim.sh [name-filter]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb
filter=${1:-}
mkdir -p "$out/log" "$out/obj"
rm -f "$out/log/gen_tables.log"
export TMPDIR=/tmp

fail_early() {
  echo "sim: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# tools and inputs
command -v verilator >/dev/null || fail_early "verilator not found"
command -v python3 >/dev/null || fail_early "python3 not found"
python3 -c "import numpy" 2>/dev/null || fail_early "python3 has no numpy"
for file in model/gen_vectors.py flow/gen_tables.py rtl/rtsa_pkg.sv; do
  [ -f "$root/$file" ] || fail_early "missing $file"
done

# twiddle tables
for frame_len in 512 8192; do
  python3 "$root/flow/gen_tables.py" --frame-len $frame_len --out "$out/gen_$frame_len" >>"$out/log/gen_tables.log" 2>&1 \
    || fail_early "twiddle tables failed, see $out/log/gen_tables.log"
done

# reference vectors from the model
vectors() {
  local variant=$1 frame_len=$2 frames=$3 stimulus=$4 case=$5 dir=$6
  python3 "$root/model/gen_vectors.py" --variant "$variant" --frame-len "$frame_len" --frames "$frames" \
    --stimulus "$stimulus" --config "$root/tests/cases/tb/$case" --out "$out/vec/$dir" >"$out/log/vec_$dir.log" 2>&1 \
    && python3 "$root/tb/check/unit_config.py" "$out/vec/$dir" >>"$out/log/vec_$dir.log" 2>&1
}
for variant in wide narrow; do
  for stimulus in tone chirp pulse noise; do
    vectors $variant 512 8 $stimulus unit_$variant.json ${variant}_$stimulus \
      || fail_early "vectors ${variant}_$stimulus failed, see $out/log/vec_${variant}_$stimulus.log"
  done
done
vectors wide 8192 4 tone unit_wide.json wide_tone_8192 || fail_early "full-size vectors failed"

for case in "$root"/tests/cases/tb/trigger/*.json; do
  name=$(basename "$case" .json)
  python3 "$root/tb/check/trigger_case.py" "$case" --out "$out/trig/$name" >"$out/log/trig_$name.log" 2>&1 \
    || fail_early "trigger case $name failed, see $out/log/trig_$name.log"
done

# builds
rtl_files=("$root/rtl/rtsa_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/shell/*.sv "$root"/rtl/core/*.sv)
[ -f "$root/rtl/rtsa_top.sv" ] && rtl_files+=("$root/rtl/rtsa_top.sv")
sim_files=("$root"/sim/ecp5/*.sv)
build() {
  local name=$1 top=$2 source=$3
  shift 3
  local files=() tables=$out/gen_512
  [[ " $* " == *" -GFRAME_LEN=8192 "* ]] && tables=$out/gen_8192
  for file in "${rtl_files[@]}"; do [ -f "$file" ] && files+=("$file"); done
  if [ "$top" = tb_top ]; then
    for file in "${sim_files[@]}"; do [ -f "$file" ] && files+=("$file"); done
  fi
  verilator --binary --timing -j 0 -Wno-fatal --timescale 1ns/1fs --top-module "$top" "$@" \
    -DRTSA_GEN_DIR=\""$tables"\" "${files[@]}" "$root/tb/tb_pkg.sv" "$root/tb/adc_source.sv" "$source" "$root/tb/tb_exit.cpp" \
    --Mdir "$out/obj/$name" -o sim >"$out/log/build_$name.log" 2>&1
}

net_files="$root/tb/host_model.sv $root/tb/phy_model.sv $root/sim/ecp5/BB.sv $root/sim/ecp5/IDDRX1F.sv $root/sim/ecp5/ODDRX1F.sv"
builds=(
  "framer_512 tb_framer unit/tb_framer.sv -GFRAME_LEN=512"
  "framer_8192 tb_framer unit/tb_framer.sv -GFRAME_LEN=8192"
  "spectrum_512 tb_spectrum unit/tb_spectrum.sv -GFRAME_LEN=512"
  "spectrum_8192 tb_spectrum unit/tb_spectrum.sv -GFRAME_LEN=8192"
  "band_wide tb_band unit/tb_band.sv -GFRAME_LEN=512 -GNARROW=0"
  "band_narrow tb_band unit/tb_band.sv -GFRAME_LEN=512 -GNARROW=1"
  "trigger_wide tb_trigger unit/tb_trigger.sv -GNARROW=0"
  "trigger_narrow tb_trigger unit/tb_trigger.sv -GNARROW=1"
  "top_wide tb_top tb_top.sv -GVARIANT=\"wide\" -GFRAME_LEN=512"
  "top_narrow tb_top tb_top.sv -GVARIANT=\"narrow\" -GFRAME_LEN=512"
  "net_models tb_net_models unit/tb_net_models.sv $root/tb/host_model.sv $root/tb/phy_model.sv"
  "mac tb_mac unit/tb_mac.sv $net_files"
  "host tb_host unit/tb_host.sv $net_files"
)
# tests: name, build, plusargs; a selftest passes only when its bench reports a failure
tests=(
  "framer_start framer_512 +vec=$out/vec/wide_chirp +resync_frame=0 +seed=3"
  "framer_gaps framer_512 +vec=$out/vec/narrow_tone +resync_frame=0 +gaps=1 +seed=5"
  "framer_resync framer_512 +vec=$out/vec/wide_pulse +resync_frame=3 +seed=1"
  "framer_resync_cut framer_512 +vec=$out/vec/wide_pulse +resync_frame=3 +resync_offset=5 +seed=2"
  "framer_full framer_8192 +vec=$out/vec/wide_tone_8192 +resync_frame=0 +seed=4"
  "selftest_framer_overflow framer_512 +vec=$out/vec/wide_chirp +resync_frame=0 +inject_overflow=1"
)
for variant in wide narrow; do
  tests+=("spectrum_${variant}_tone spectrum_512 +vec=$out/vec/${variant}_tone +seed=1")
  tests+=("spectrum_${variant}_noise spectrum_512 +vec=$out/vec/${variant}_noise +seed=2")
  for stimulus in tone chirp pulse noise; do
    tests+=("band_${variant}_$stimulus band_$variant +vec=$out/vec/${variant}_$stimulus +seed=1")
  done
done
tests+=("spectrum_full spectrum_8192 +vec=$out/vec/wide_tone_8192 +seed=3")
tests+=("selftest_band_corrupt band_wide +vec=$out/vec/wide_tone +corrupt_expect=1")
for case in "$root"/tests/cases/tb/trigger/*.json; do
  name=$(basename "$case" .json)
  variant=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['variant'])" "$case")
  tests+=("trigger_$name trigger_$variant +case=$out/trig/$name")
done
tests+=("selftest_trigger_corrupt trigger_wide +case=$out/trig/ties +corrupt_expect=1")
tests+=("net_models net_models +seed=1")
tests+=("selftest_net_models_corrupt net_models +seed=1 +corrupt_expect=1")
tests+=("mac mac +seed=1")
tests+=("mac_slow_phy mac +seed=2 +ppm=-100")
tests+=("selftest_mac_counter mac +seed=1 +corrupt_expect=1")
# host protocol cases replayed against the host port; a case that does not convert fails at its open
mkdir -p "$out/host"
for case in "$root"/tests/cases/protocol/host/*.json; do
  name=$(basename "$case" .json)
  python3 "$root/tb/check/host_case.py" "$case" --out "$out/host/$name.txt" >"$out/log/host_case_$name.log" 2>&1 \
    || rm -f "$out/host/$name.txt"
  tests+=("host_case_$name host +case=$out/host/$name.txt")
done
tests+=("host_traffic host +scenario=traffic +seed=1")
tests+=("host_rate host +scenario=rate +seed=1")
tests+=("host_resets host +scenario=resets +seed=1")
# the replay must fail on one changed expectation; without its input this is an ordinary failing test
if python3 "$root/tb/check/host_case.py" "$root/tests/cases/protocol/host/delayed_duplicate.json" --corrupt 2 \
  --out "$out/host/selftest_delayed_duplicate.txt" >"$out/log/host_case_selftest.log" 2>&1; then
  tests+=("selftest_host_replay host +case=$out/host/selftest_delayed_duplicate.txt")
else
  tests+=("host_replay_selftest_input host +case=$out/host/selftest_delayed_duplicate.txt")
fi
for variant in wide narrow; do
  for case in "$root"/tests/cases/tb/top/*.json; do
    name=$(basename "$case" .json)
    dir=$out/top/${variant}_$name
    [ -n "$filter" ] && [[ top_${variant}_$name != *$filter* ]] && continue
    python3 "$root/tb/check/top_case.py" "$case" --variant $variant --frame-len 512 --out "$dir" \
      >"$out/log/prep_${variant}_$name.log" 2>&1 || fail_early "top case $name failed, see $out/log/prep_${variant}_$name.log"
    # each case and variant draws its own divider phases, skews and reset times, SIM_SEED moves them all
    seed=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1])).get('seed', 1))" "$case")
    seed=$((seed + ${SIM_SEED:-0}))
    [ $variant = narrow ] && seed=$((seed + 100))
    tests+=("top_${variant}_$name top_$variant +out=$dir +config=$dir/config.txt +samples=$dir/samples.txt +seed=$seed $(cat "$dir/plusargs.txt")")
  done
done

# the capture check must see one inverted lane
dir=$out/top/wide_traffic_tone
if [ -z "$filter" ] || [[ selftest_top_lane == *$filter* ]]; then
  tests+=("selftest_top_lane top_wide +out=$out/top/selftest_lane +config=$dir/config.txt +samples=$dir/samples.txt +seed=9 +scenario=traffic +traffic_us=5 +break_lane=3")
  mkdir -p "$out/top/selftest_lane"
fi

# build only what the selected tests need
declare -A wanted
for entry in "${tests[@]}"; do
  read -r name binary _ <<<"$entry"
  [ -n "$filter" ] && [[ $name != *$filter* ]] && continue
  wanted[$binary]=1
done
declare -A built
pids=()
for entry in "${builds[@]}"; do
  read -r name top source params <<<"$entry"
  [ -n "${wanted[$name]:-}" ] || continue
  ( build "$name" "$top" "$root/tb/$source" $params ) &
  pids+=("$!:$name")
  # three builds at a time, each already parallel inside
  if [ ${#pids[@]} -ge 3 ]; then
    for pid in "${pids[@]}"; do wait "${pid%%:*}" && built[${pid#*:}]=1 || built[${pid#*:}]=0; done
    pids=()
  fi
done
for pid in "${pids[@]}"; do wait "${pid%%:*}" && built[${pid#*:}]=1 || built[${pid#*:}]=0; done

run() {
  local name=$1 binary=$2
  shift 2
  local log=$out/log/$name.log status=FAIL
  if [ "${built[$binary]:-0}" != 1 ]; then
    echo "build $binary failed, see $out/log/build_$binary.log" >"$log"
  else
    local start=$SECONDS
    timeout 900 "$out/obj/$binary/sim" "$@" >"$log" 2>&1
    local code=$?
    echo "run time $((SECONDS - start)) s" >>"$log"
    local closing
    closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    [ -n "$closing" ] || closing="no closing line"
    closing="$closing ($((SECONDS - start)) s)"
    if [[ $name == selftest_* ]]; then
      [ $code -ne 0 ] && [[ $closing =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed ]] && status=PASS
    else
      [ $code -eq 0 ] && [[ $closing =~ ^[0-9]+\ passed,\ 0\ failed ]] && status=PASS
    fi
    [ $code -eq 124 ] && echo "timed out" >>"$log"
  fi
  echo "$status $name ${closing:-no closing line}" >"$out/log/$name.status"
}

rm -f "$out"/log/*.status
for entry in "${builds[@]}"; do
  read -r name _ <<<"$entry"
  [ -n "${wanted[$name]:-}" ] || continue
  if [ "${built[$name]}" = 1 ]; then
    echo "PASS build_$name" >"$out/log/build_$name.status"
  else
    echo "FAIL build_$name $(grep -m1 '%Error' "$out/log/build_$name.log")" >"$out/log/build_$name.status"
  fi
done
for entry in "${tests[@]}"; do
  read -r name binary args <<<"$entry"
  [ -n "$filter" ] && [[ $name != *$filter* ]] && continue
  # six processes at most
  while [ "$(jobs -rp | wc -l)" -ge 6 ]; do wait -n; done
  run "$name" "$binary" $args &
done
wait

# top-level dumps against the model
for dump in "$out"/top/*/dump.txt; do
  [ -f "$dump" ] || continue
  [ "$dump" -nt "$out/log/gen_tables.log" ] || continue
  name=top_$(basename "$(dirname "$dump")")
  [[ $name == top_selftest* ]] && continue
  [ -n "$filter" ] && [[ $name != *$filter* ]] && continue
  python3 "$root/tb/check/compare_top.py" "$(dirname "$dump")" >"$out/log/${name}_compare.log" 2>&1 \
    && echo "PASS ${name}_compare $(tail -1 "$out/log/${name}_compare.log")" >"$out/log/${name}_compare.status" \
    || echo "FAIL ${name}_compare $(tail -1 "$out/log/${name}_compare.log")" >"$out/log/${name}_compare.status"
done

# the comparison must see a changed band sample
selftest=$out/top/wide_traffic_pulse
if [ -z "$filter" ] || [[ selftest_compare_corrupt == *$filter* ]]; then
  python3 "$root/tb/check/compare_top.py" "$selftest" --corrupt >"$out/log/selftest_compare.log" 2>&1
  code=$?
  if [ $code -eq 3 ] && [ "$selftest/dump.txt" -nt "$out/log/gen_tables.log" ]; then
    echo "PASS selftest_compare_corrupt $(tail -1 "$out/log/selftest_compare.log")" >"$out/log/selftest_compare.status"
  else
    echo "FAIL selftest_compare_corrupt exit $code, $(tail -1 "$out/log/selftest_compare.log")" \
      >"$out/log/selftest_compare.status"
  fi
fi

passed=0
failed=0
for status in "$out"/log/*.status; do
  [ -f "$status" ] || continue
  cat "$status"
  if grep -q '^PASS' "$status"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
[ $((passed + failed)) -eq 0 ] && failed=1
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
