#!/usr/bin/env bash
# CI testbenches, both variants: ./flow/sim.sh [name-filter | ^name-prefix]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb
filter=${1:-}
# a name matches when it contains the filter, or starts with it when the filter begins with ^
pattern="*$filter*"
[[ $filter == ^* ]] && pattern="${filter#^}*"
mkdir -p "$out/log" "$out/obj"
export TMPDIR=/tmp

# one pool of processors for builds and runs, or JOBS of them; a build takes up to a third of it
processors=$(nproc 2>/dev/null || echo 6)
jobs=${JOBS:-$processors}
verilator_jobs=$(( (jobs + 2) / 3 ))
[ -n "${JOBS:-}" ] && verilator_jobs=$JOBS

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

source "$root/flow/tests.sh"

# a command with its output in a log, which then ends with the command's wall and processor time
timed() {
  local label=$1 log=$2 start=$SECONDS
  shift 2
  # the subshell's times give the processor time of the command and its children
  (
    "$@" >"$log" 2>&1
    code=$?
    times >"$log.times"
    exit $code
  )
  local code=$?
  awk -v label="$label" -v wall=$((SECONDS - start)) \
    'NR == 2 { for (i = 1; i <= 2; i++) { split($i, part, /[ms]/); total += part[1] * 60 + part[2] }
               printf "%s time %d s, processor time %d s\n", label, wall, total + 0.5 }' "$log.times" >>"$log"
  rm -f "$log.times"
  return $code
}

# builds
rtl_files=("$root/rtl/rtsa_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/shell/*.sv "$root"/rtl/core/*.sv)
[ -f "$root/rtl/rtsa_top.sv" ] && rtl_files+=("$root/rtl/rtsa_top.sv")
sim_files=("$root"/sim/ecp5/*.sv)
build() {
  local name=$1 top=$2 source=$3 threads=$4
  shift 4
  local files=() tables=$out/gen_512 log=$out/log/build_$name.log
  [[ " $* " == *" -GFRAME_LEN=8192 "* ]] && tables=$out/gen_8192
  for file in "${rtl_files[@]}"; do [ -f "$file" ] && files+=("$file"); done
  if [ "$top" = tb_top ] || [ "$top" = tb_sdram ]; then
    for file in "${sim_files[@]}"; do [ -f "$file" ] && files+=("$file"); done
  fi
  # the top-level benches run for minutes, the unit benches for seconds
  local optimize=-O1
  [ "$top" = tb_top ] && optimize=-O2
  timed build "$log" verilator --binary --timing -j "$threads" -Wno-fatal --timescale 1ns/1fs --top-module "$top" "$@" \
    -DRTSA_GEN_DIR=\""$tables"\" "${files[@]}" "$root/tb/tb_pkg.sv" "$root/tb/adc_source.sv" "$source" "$root/tb/tb_exit.cpp" \
    -MAKEFLAGS "OPT_FAST=$optimize" -MAKEFLAGS "OPT_GLOBAL=$optimize" --Mdir "$out/obj/$name" -o sim
}

run() {
  local name=$1 binary=$2
  shift 2
  local log=$out/log/$name.log status=FAIL
  if [ "${built[$binary]:-0}" != 1 ]; then
    echo "build $binary failed, see $out/log/build_$binary.log" >"$log"
  else
    # the deskew cases sweep 16 taps of 14 lanes with a dwell each, and run past 900 s in CI
    local start=$SECONDS limit=900
    [[ $name == top_*_deskew ]] && limit=2400
    timed run "$log" timeout "$limit" "$out/obj/$binary/sim" "$@"
    local code=$?
    local closing
    closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    [ -n "$closing" ] || closing="no closing line"
    closing="$closing ($((SECONDS - start)) s)"
    if [[ $name == selftest_* ]]; then
      local expect=${selftest_expect[$name]:-}
      [ -n "$expect" ] || closing="$closing, no expected failure listed in flow/tests.sh"
      [ $code -ne 0 ] && [[ $closing =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed ]] && [ -n "$expect" ] \
        && grep -qE "$expect" "$log" && status=PASS
      [ "$status" = PASS ] || [ -z "$expect" ] || grep -qE "$expect" "$log" \
        || closing="$closing, without the expected failure"
    else
      [ $code -eq 0 ] && [[ $closing =~ ^[0-9]+\ passed,\ 0\ failed ]] && status=PASS
    fi
    [ $code -eq 124 ] && echo "timed out" >>"$log"
  fi
  echo "$status $name ${closing:-no closing line}" >"$out/log/$name.status"

  # a top-level dump is compared with the model as soon as its run has written it
  local dir=$out/top/${name#top_}
  [[ $name == top_* ]] || return 0
  [ -f "$dir/dump.txt" ] && [ "$dir/dump.txt" -nt "$out/log/gen_tables.log" ] || return 0
  python3 "$root/tb/check/compare_top.py" "$dir" >"$out/log/${name}_compare.log" 2>&1 \
    && echo "PASS ${name}_compare $(tail -1 "$out/log/${name}_compare.log")" >"$out/log/${name}_compare.status" \
    || echo "FAIL ${name}_compare $(tail -1 "$out/log/${name}_compare.log")" >"$out/log/${name}_compare.status"
}

# a status that fails the run, including a listed miss that passes
failing() {
  local verdict name
  read -r verdict name _ <"$1"
  if [ -n "${known_misses[$name]:-}" ]; then [ "$verdict" = PASS ]; else [ "$verdict" != PASS ]; fi
}

list_ci_tests

# the selected tests and the builds they need
declare -A wanted built
selected=()
for entry in "${tests[@]}"; do
  read -r name binary _ <<<"$entry"
  [ -n "$filter" ] && [[ $name != $pattern ]] && continue
  selected+=("$entry")
  wanted[$binary]=1
done
# their vectors and trigger cases only, because the planted-fault runs select a few unit tests
inputs=()
for entry in "${selected[@]}"; do
  for arg in $entry; do
    [[ $arg == +vec=$out/* || $arg == +case=$out/trig/* ]] && inputs+=("${arg#*=$out/}")
  done
done
if [ -n "$filter" ]; then
  prepare_inputs tables "${inputs[@]}"
else
  prepare_inputs
fi
for name in "${!wanted[@]}"; do built[$name]=0; done
for entry in "${builds[@]}"; do
  read -r name _ <<<"$entry"
  [ -n "${wanted[$name]:-}" ] && built[$name]=waiting
done

# Work starts in this order: the top-level builds, those of the longest runs first, the top-level runs
# (listed longest first), the other builds largest first, and the unit tests. A run waits for its own build
# only. The region and tRCD builds also go before the runs, because each ends in a run that finished last
# when they followed the runs.
queue=()
for name in top_narrow top_narrow_region top_wide top_wide_region top_wide_trcd; do
  [ "${built[$name]:-}" = waiting ] && queue+=("build $name")
done
for entry in "${selected[@]}"; do
  read -r name binary _ <<<"$entry"
  [[ $binary == top_* ]] && queue+=("run $entry")
done
for pass in large other; do
  for entry in "${builds[@]}"; do
    read -r name top _ <<<"$entry"
    [ "${built[$name]:-}" = waiting ] || continue
    [[ " ${queue[*]} " == *" build $name "* ]] && continue
    case $pass:$top in
      large:tb_top | large:tb_host | other:*) queue+=("build $name") ;;
    esac
  done
done
for entry in "${selected[@]}"; do
  read -r name binary _ <<<"$entry"
  [[ $binary == top_* ]] || queue+=("run $entry")
done

# With STOP_AT_FAILURE set, as in the planted-fault runs, no job starts after the first failure, because
# one failure decides the verdict. The jobs already running finish.
rm -f "$out"/log/*.status
declare -A job_item job_slots
used=0
stopped=
while [ ${#queue[@]} -gt 0 ] || [ $used -gt 0 ]; do
  waiting=()
  for item in "${queue[@]}"; do
    read -r kind name binary args <<<"$item"
    if [ -n "$stopped" ] || [ $used -ge $jobs ]; then
      waiting+=("$item")
      continue
    fi
    if [ "$kind" = build ]; then
      slots=$((jobs - used < verilator_jobs ? jobs - used : verilator_jobs))
      for entry in "${builds[@]}"; do
        read -r build_name top source params <<<"$entry"
        [ "$build_name" = "$name" ] && break
      done
      build "$name" "$top" "$root/tb/$source" "$slots" $params &
    else
      if [ "${built[$binary]}" = waiting ]; then
        waiting+=("$item")
        continue
      fi
      slots=1
      run "$name" "$binary" $args &
    fi
    job_item[$!]=$item
    job_slots[$!]=$slots
    used=$((used + slots))
  done
  queue=("${waiting[@]}")
  [ $used -gt 0 ] || break

  finished=
  wait -n -p finished
  code=$?
  [ -n "$finished" ] || break
  # wait can report a job of the case preparation a second time, which is passed over
  [ -n "${job_slots[$finished]:-}" ] || continue
  used=$((used - ${job_slots[$finished]}))
  read -r kind name _ <<<"${job_item[$finished]}"
  unset "job_item[$finished]" "job_slots[$finished]"
  statuses=("$out/log/$name.status" "$out/log/${name}_compare.status")
  if [ "$kind" = build ]; then
    statuses=("$out/log/build_$name.status")
    if [ $code -eq 0 ]; then
      built[$name]=1
      echo "PASS build_$name" >"${statuses[0]}"
    else
      built[$name]=0
      echo "FAIL build_$name $(grep -m1 '%Error' "$out/log/build_$name.log")" >"${statuses[0]}"
    fi
  fi
  if [ -n "${STOP_AT_FAILURE:-}" ] && [ -z "$stopped" ]; then
    for status in "${statuses[@]}"; do
      [ -f "$status" ] && failing "$status" && stopped=$name
    done
  fi
done
[ -n "$stopped" ] && echo "stopped after the failure of $stopped, ${#queue[@]} jobs not started"

# the comparison must see a changed band sample
selftest=$out/top/wide_traffic_pulse
if [ -z "$filter" ] || [[ selftest_compare_corrupt == $pattern ]]; then
  python3 "$root/tb/check/compare_top.py" "$selftest" --corrupt >"$out/log/selftest_compare.log" 2>&1
  code=$?
  if [ $code -eq 3 ] && [ "$selftest/dump.txt" -nt "$out/log/gen_tables.log" ]; then
    echo "PASS selftest_compare_corrupt $(tail -1 "$out/log/selftest_compare.log")" >"$out/log/selftest_compare.status"
  else
    echo "FAIL selftest_compare_corrupt exit $code, $(tail -1 "$out/log/selftest_compare.log")" \
      >"$out/log/selftest_compare.status"
  fi
fi

# A failing test named in known_misses is counted apart and does not fail the run. One that
# passes fails it, so that the list is kept to the tests that still fail.
passed=0
failed=0
missed=()
for status in "$out"/log/*.status; do
  [ -f "$status" ] || continue
  read -r verdict name _ <"$status"
  if [ -n "${known_misses[$name]:-}" ]; then
    if [ "$verdict" = PASS ]; then
      echo "FAIL $name passes but is listed in known_misses of flow/tests.sh"
      failed=$((failed + 1))
    else
      echo "MISS $(cut -d' ' -f2- "$status") [listed: ${known_misses[$name]}]"
      missed+=("$name")
    fi
    continue
  fi
  cat "$status"
  if [ "$verdict" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
[ $((passed + failed + ${#missed[@]})) -eq 0 ] && failed=1
[ ${#missed[@]} -gt 0 ] && echo "${#missed[@]} listed misses: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
