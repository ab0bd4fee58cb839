#!/usr/bin/env bash
# full-size top-level runs, both variants: ./flow/sim_full.sh [name-filter ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/full
filters=("$@")
jobs=${JOBS:-6}
mkdir -p "$out/log" "$out/obj" "$out/top"
rm -f "$out"/log/*.status
export TMPDIR=/tmp

fail_early() {
  echo "sim_full: $1"
  echo "0 passed, 1 failed"
  exit 1
}

selected() {
  [ ${#filters[@]} -eq 0 ] && return 0
  local filter
  for filter in "${filters[@]}"; do [[ $1 == *$filter* ]] && return 0; done
  return 1
}

# tools and inputs
for tool in verilator python3 timeout; do
  command -v $tool >/dev/null || fail_early "$tool not found"
done
python3 -c "import numpy" 2>/dev/null || fail_early "python3 has no numpy"
for file in flow/tests.sh flow/gen_tables.py rtl/rtsa_pkg.sv rtl/rtsa_top.sv tb/tb_top.sv tb/tb_pkg.sv tb/adc_source.sv tb/tb_exit.cpp \
            tb/host_model.sv tb/phy_model.sv tb/sdram_model.sv \
            tb/check/top_case.py tb/check/compare_top.py tb/check/compare_record.py tb/check/latency_table.py; do
  [ -f "$root/$file" ] || fail_early "missing $file"
done
compgen -G "$root/tests/cases/tb/full/*.json" >/dev/null || fail_early "no cases in tests/cases/tb/full"

python3 "$root/flow/gen_tables.py" --frame-len 8192 --out "$out/gen_8192" >"$out/log/gen_tables.log" 2>&1 \
  || fail_early "twiddle tables failed, see $out/log/gen_tables.log"

# cases from the list
source "$root/flow/tests.sh"
list_full_tests
[ ${#tests[@]} -gt 0 ] || fail_early "no case matches '${filters[*]}'"

# builds that the cases name, side by side with a share of the jobs each
rtl_files=("$root/rtl/rtsa_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/shell/*.sv "$root"/rtl/core/*.sv "$root/rtl/rtsa_top.sv")
declare -A built pids
for entry in "${tests[@]}"; do
  read -r _ build _ <<<"$entry"
  built[$build]=0
done
build_jobs=$((jobs / ${#built[@]}))
[ $build_jobs -ge 1 ] || build_jobs=1
for build in "${!built[@]}"; do
  variant=${build%%_*}
  extra=
  if [ "$build" != "$variant" ]; then
    extra=${full_builds[${build#*_}]-}
    [ -n "$extra" ] || fail_early "no full-size build named ${build#*_} in flow/tests.sh"
  fi
  verilator --binary --timing -j $build_jobs -Wno-fatal --timescale 1ns/1fs --top-module tb_top \
    -GVARIANT=\"$variant\" -GFRAME_LEN=8192 $extra -DRTSA_GEN_DIR=\""$out/gen_8192"\" \
    "${rtl_files[@]}" "$root"/sim/ecp5/*.sv "$root/tb/tb_pkg.sv" "$root/tb/adc_source.sv" $top_models "$root/tb/tb_top.sv" \
    "$root/tb/tb_exit.cpp" --Mdir "$out/obj/top_$build" -o sim >"$out/log/build_$build.log" 2>&1 &
  pids[$build]=$!
done
for build in "${!built[@]}"; do
  if wait "${pids[$build]}"; then
    built[$build]=1
    echo "PASS build_$build" >"$out/log/build_$build.status"
  else
    echo "FAIL build_$build $(grep -m1 '%Error' "$out/log/build_$build.log")" >"$out/log/build_$build.status"
  fi
done

run() {
  local name=$1 build=$2
  shift 2
  local log=$out/log/$name.log status=FAIL closing="no closing line"
  if [ "${built[$build]}" != 1 ]; then
    echo "build $build failed, see $out/log/build_$build.log" >"$log"
  else
    local start=$SECONDS
    # the host-port configuration alone takes 10.4 ms of simulated time, and a loaded machine
    # brings the reconfig and record cases near an hour
    timeout 7200 "$out/obj/top_$build/sim" "$@" >"$log" 2>&1
    local code=$?
    local wall=$((SECONDS - start))
    echo "run time $wall s" >>"$log"
    [ $code -eq 124 ] && echo "timed out" >>"$log"
    closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    [ -n "$closing" ] || closing="no closing line"
    [ $code -eq 0 ] && [[ $closing =~ ^[0-9]+\ passed,\ 0\ failed ]] && status=PASS
    local end_ps
    end_ps=$(awk '$1 == "R" && $2 == "end" {print $3}' "${1#+out=}/dump.txt" 2>/dev/null)
    closing="$closing ($wall s, ${end_ps:-?} ps simulated)"
  fi
  echo "$status $name $closing" >"$out/log/$name.status"
}

# runs, six at a time unless JOBS says otherwise
for entry in "${tests[@]}"; do
  read -r name build args <<<"$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run "$name" "$build" $args &
done
wait

# dumps against the model, latency against the specification's limit
for entry in "${tests[@]}"; do
  read -r name _ <<<"$entry"
  dir=$out/top/$name
  python3 "$root/tb/check/compare_top.py" "$dir" >"$out/log/${name}_compare.log" 2>&1
  code=$?
  result=PASS
  [ $code -eq 0 ] || result=FAIL
  echo "$result ${name}_compare $(tail -2 "$out/log/${name}_compare.log" | paste -sd ' ')" >"$out/log/${name}_compare.status"
  if grep -qE '\+scenario=(latency|resets|clock_loss|first_frame)' "$dir/plusargs.txt"; then
    every_band=
    grep -q '+scenario=latency' "$dir/plusargs.txt" && every_band=--every-band
    python3 "$root/tb/check/latency_table.py" "$dir" --limit-us 200 $every_band >"$out/log/${name}_latency.log" 2>&1
    code=$?
    result=PASS
    [ $code -eq 0 ] || result=FAIL
    echo "$result ${name}_latency $(tail -1 "$out/log/${name}_latency.log")" >"$out/log/${name}_latency.status"
  fi
done

# each check passes its clean input and fails the same input with one value changed
selftest() {
  local name=$1 dir=$2 script=$3
  local log=$out/log/$name.log clean corrupt
  python3 "$root/tb/check/$script" "$dir" >"$log" 2>&1
  clean=$?
  python3 "$root/tb/check/$script" "$dir" --corrupt >>"$log" 2>&1
  corrupt=$?
  if [ $clean -eq 0 ] && [ $corrupt -eq 3 ]; then
    echo "PASS $name $(tail -1 "$log")" >"$out/log/$name.status"
  else
    echo "FAIL $name clean input exit $clean, changed input exit $corrupt" >"$out/log/$name.status"
  fi
}
if selected wide_traffic_pulse; then
  selftest selftest_compare_corrupt "$out/top/wide_traffic_pulse" compare_top.py
fi
selftest selftest_latency_corrupt "$root/tests/cases/tb/full/latency_selftest" latency_table.py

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
