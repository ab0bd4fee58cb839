#!/usr/bin/env bash
# line coverage of rtl/ over the CI testbenches: flow/coverage.sh [target percent]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/rel/cov
target=${1:-90}
jobs=${JOBS:-5}
mkdir -p "$out/log" "$out/obj" "$out/dat" "$out/dat_jtag"
rm -f "$out"/log/*.status "$out"/dat/*.dat "$out"/dat_jtag/*.dat
export TMPDIR=/tmp

fail_early() {
  echo "coverage: $1"
  echo "FAIL coverage"
  exit 1
}

command -v verilator >/dev/null || fail_early "verilator not found"
command -v verilator_coverage >/dev/null || fail_early "verilator_coverage not found"
python3 -c "import numpy" 2>/dev/null || fail_early "python3 has no numpy"

# inputs and tests from the list of flow/sim.sh
filter=
source "$root/flow/tests.sh"
prepare_inputs
list_ci_tests
builds+=("${coverage_builds[@]}")

# builds, the commands of flow/sim.sh with line coverage and an exit that writes it
rtl_files=("$root/rtl/rtsa_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/shell/*.sv "$root"/rtl/core/*.sv "$root/rtl/rtsa_top.sv")
build() {
  local name=$1 top=$2 source=$3
  shift 3
  local files=("${rtl_files[@]}") tables=$out/gen_512
  [[ " $* " == *" -GFRAME_LEN=8192 "* ]] && tables=$out/gen_8192
  [[ $top == tb_top || $top == tb_sdram || $top == tb_jtag_top ]] && files+=("$root"/sim/ecp5/*.sv)
  verilator --binary --timing -j $jobs -Wno-fatal --timescale 1ns/1fs --coverage-line --top-module "$top" "$@" \
    -DRTSA_GEN_DIR=\""$tables"\" "${files[@]}" "$root/tb/tb_pkg.sv" "$root/tb/adc_source.sv" "$source" \
    "$root/tb/tb_exit_coverage.cpp" --Mdir "$out/obj/$name" -o sim >"$out/log/build_$name.log" 2>&1
}

declare -A built
for entry in "${builds[@]}"; do
  read -r name top source params <<<"$entry"
  if build "$name" "$top" "$root/tb/$source" $params; then
    built[$name]=1
  else
    built[$name]=0
    echo "FAIL build_$name $(grep -m1 '%Error' "$out/log/build_$name.log")" >"$out/log/build_$name.status"
  fi
done

# self-tests are left out, because they run on wrong inputs
covered_tests=()
for entry in "${tests[@]}"; do
  [[ $entry == selftest_* ]] || covered_tests+=("$entry")
done
covered_tests+=("${coverage_tests[@]}")

run() {
  local name=$1 binary=$2
  shift 2
  local dat=$out/dat/$name.dat
  [[ $name == jtag_* ]] && dat=$out/dat_jtag/$name.dat
  local log=$out/log/$name.log status=FAIL closing="no closing line"
  if [ "${built[$binary]:-0}" != 1 ]; then
    closing="build $binary failed"
  else
    local limit=1800
    [[ $name == top_*_deskew ]] && limit=3600
    timeout "$limit" "$out/obj/$binary/sim" "$@" +verilator+coverage+file+"$dat" >"$log" 2>&1
    local code=$?
    closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    [ -n "$closing" ] || closing="no closing line, exit $code"
    [ $code -eq 0 ] && [[ $closing =~ ^[0-9]+\ passed,\ 0\ failed ]] && status=PASS
    [ -f "$dat" ] || closing="$closing, no coverage file"
  fi
  echo "$status $name $closing" >"$out/log/$name.status"
}

for entry in "${covered_tests[@]}"; do
  read -r name binary args <<<"$entry"
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do wait -n; done
  run "$name" "$binary" $args &
done
wait
cat "$out"/log/*.status

# merge and report
shopt -s nullglob
merge() {
  local name=$1
  shift
  [ $# -gt 0 ] || fail_early "no coverage file for $name"
  verilator_coverage --write "$out/$name.dat" "$@" >>"$out/log/merge.log" 2>&1 \
    && verilator_coverage --write-info "$out/$name.info" "$out/$name.dat" >>"$out/log/merge.log" 2>&1 \
    || fail_early "verilator_coverage failed on $name"
}
rm -f "$out/log/merge.log"
merge merged_ci "$out"/dat/*.dat
merge merged_jtag "$out"/dat/*.dat "$out"/dat_jtag/*.dat
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged_ci.dat" >>"$out/log/merge.log" 2>&1 \
  || fail_early "verilator_coverage annotate failed"

report() {
python3 - "$root" "$1" "$target" <<'EOF'
import re
import sys
from pathlib import Path

root, info, target = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])

# lines between `ifndef SYNTHESIS and its `else or `endif are simulation checks. The `else
# branches of `ifdef SYNTHESIS (multiplier model, block RAM output register) are counted.
def simulation_only(path):
    lines, stack = set(), []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", text)
        if directive:
            kind, name = directive.groups()
            if kind in ("ifdef", "ifndef"):
                stack.append(True if kind == "ifndef" and name == "SYNTHESIS" else None)
            elif kind == "else" and stack and stack[-1] is not None:
                stack[-1] = not stack[-1]
            elif kind == "endif" and stack:
                stack.pop()
            continue
        if any(level for level in stack if level):
            lines.add(number)
    return lines

hits = {}
current = None
for text in open(info):
    text = text.strip()
    if text.startswith("SF:"):
        current = Path(text[3:]).resolve()
        hits.setdefault(current, {})
    elif text.startswith("DA:") and current is not None:
        number, count = (int(field) for field in text[3:].split(",")[:2])
        hits[current][number] = max(hits[current].get(number, 0), count)

rtl = sorted((root / "rtl").rglob("*.sv"))
total_lines = total_hit = 0
rows = []
for path in rtl:
    seen = hits.get(path.resolve(), {})
    excluded = simulation_only(path)
    counted = {number: count for number, count in seen.items() if number not in excluded}
    covered = sum(1 for count in counted.values() if count > 0)
    total_lines += len(counted)
    total_hit += covered
    missing = sorted(number for number, count in counted.items() if count == 0)
    rows.append((str(path.relative_to(root)), covered, len(counted), len(excluded & seen.keys()), missing))

print(f"{'file':40} {'covered':>8} {'lines':>6} {'percent':>8} {'sim-only':>8}  uncovered lines")
for name, covered, lines, excluded, missing in rows:
    percent = 100.0 * covered / lines if lines else float("nan")
    spans, start = [], None
    for index, number in enumerate(missing):
        if start is None:
            start = previous = number
        elif number != previous + 1:
            spans.append((start, previous))
            start = previous = number
        else:
            previous = number
    if start is not None:
        spans.append((start, previous))
    listed = ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)
    print(f"{name:40} {covered:8} {lines:6} {percent:7.1f}% {excluded:8}  {listed}")
percent = 100.0 * total_hit / total_lines if total_lines else 0.0
print(f"{'total':40} {total_hit:8} {total_lines:6} {percent:7.1f}%")
verdict = "PASS" if total_lines and percent >= target else "FAIL"
print(f"{verdict} line coverage {percent:.1f}% against {target:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
EOF
}

report "$out/merged_ci.info" | tee "$out/report.txt"
coverage_code=${PIPESTATUS[0]}
echo "with the JTAG bench added"
report "$out/merged_jtag.info" | tee "$out/report_jtag.txt" | tail -2

passed=$(grep -l '^PASS' "$out"/log/*.status | wc -l)
failed=$(grep -L '^PASS' "$out"/log/*.status | wc -l)
echo "$passed passed, $failed failed"
[ "$coverage_code" -eq 0 ] && [ "$failed" -eq 0 ]
