#!/usr/bin/env bash
# usage: flow/netlist_smoke.sh wide|narrow
set -u

variant=${1:-}
case $variant in
  wide) bands=4 ;;
  narrow) bands=16 ;;
  *) echo "usage: flow/netlist_smoke.sh wide|narrow"; echo "FAIL netlist_smoke"; exit 1 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/rel/netlist/$variant
jobs=${JOBS:-4}
mkdir -p "$out/log"
rm -f "$out"/log/*.status
export TMPDIR=/tmp

fail_early() {
  echo "netlist_smoke: $1"
  echo "FAIL netlist_smoke"
  exit 1
}

for tool in verilator yosys yosys-config python3; do
  command -v $tool >/dev/null || fail_early "$tool not found"
done
lattice=$(yosys-config --datdir)/lattice
[ -f "$lattice/cells_sim_ecp5.v" ] || fail_early "no cells_sim_ecp5.v in $lattice"

# tables and the pulse case of the top-level testbench
python3 "$root/flow/gen_tables.py" --frame-len 512 --out "$out/gen" >"$out/log/gen_tables.log" 2>&1 \
  || fail_early "twiddle tables failed"
python3 "$root/tb/check/top_case.py" "$root/tests/cases/tb/top/traffic_pulse.json" --variant "$variant" --frame-len 512 \
  --out "$out/case" >"$out/log/case.log" 2>&1 || fail_early "top case failed"

# netlist, synthesized again only when the RTL or the tables changed
# The bench writes registers through the JTAG master, whose JTAGG cell is renamed to reach the
# model's tasks. synth_ecp5 turns every BB into a bidirectional TRELLIS_IO, and Verilator cannot
# elaborate the tristate compare in that cell's model, so they are written back as BB with the
# same pins and simulated by sim/ecp5/BB.sv.
# The arbiter's event strobe is merged into other nets during synthesis, so the three event
# outputs are kept by name for the bench to log every event. The cell count moves by less than
# 0.1% with the attribute, which is within the spread of ABC.
rtl="$root/rtl/rtsa_pkg.sv $(ls "$root"/rtl/lib/*.sv | tr '\n' ' ') $(ls "$root"/rtl/shell/*.sv | tr '\n' ' ')"
rtl="$rtl $(ls "$root"/rtl/core/*.sv | tr '\n' ' ') $root/rtl/rtsa_top.sv"
synth_script="
  read_slang -DSYNTHESIS -DRTSA_GEN_DIR=\"$out/gen\" $rtl $lattice/cells_bb_ecp5.v --top rtsa_top -G VARIANT=\"$variant\" -G FRAME_LEN=512
  setattr -set keep 1 rtsa_top/w:trig_event rtsa_top/w:trig_ts rtsa_top/w:trig_band
  synth_ecp5 -top rtsa_top -nowidelut -run begin:map_ffs
$(python3 "$root/flow/sync_resets.py" steps "$out/sdff")
  synth_ecp5 -top rtsa_top -nowidelut -run map_ffs:
  tee -o $out/stat.txt stat
  select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d
  chtype -set BB t:TRELLIS_IO
  setparam -unset DIR t:BB
  cd rtsa_top
  rename u_shell.u_jtag.u_jtagg tap
  cd ..
  write_verilog -noattr $out/rtsa_top_netlist.v
"
synth_hash=$( (cat $rtl "$out"/gen/*; echo "$synth_script"; yosys -V) | sha256sum | cut -d' ' -f1)
if [ -f "$out/rtsa_top_netlist.v" ] && [ "$(cat "$out/netlist.sha" 2>/dev/null)" = "$synth_hash" ]; then
  echo "netlist of $(date -r "$out/rtsa_top_netlist.v" '+%F %T') reused" >"$out/log/synth.log"
else
  rm -f "$out/netlist.sha"
  printf '%s\n' "$synth_script" >"$out/synth.ys"
  yosys -q -l "$out/log/synth.log" -s "$out/synth.ys" || fail_early "synthesis failed, see $out/log/synth.log"
  echo "$synth_hash" >"$out/netlist.sha"
fi

# block RAM model against word arrays, once as it is and once with the output register ignored
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module tb_dp16kd "$root/tb/tb_dp16kd.sv" \
  "$root/tb/dp16kd_model.sv" --Mdir "$out/obj_dp16kd" -o sim >"$out/log/build_dp16kd.log" 2>&1 \
  || fail_early "DP16KD model build failed, see $out/log/build_dp16kd.log"
sed 's/wire \[35:0\] read_b = REGMODE_B == "OUTREG" ? out_b : latch_b;/wire [35:0] read_b = latch_b;/' \
  "$root/tb/dp16kd_model.sv" >"$out/dp16kd_no_outreg.sv"
grep -q "read_b = latch_b;" "$out/dp16kd_no_outreg.sv" || fail_early "DP16KD fault did not apply"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module tb_dp16kd "$root/tb/tb_dp16kd.sv" \
  "$out/dp16kd_no_outreg.sv" --Mdir "$out/obj_dp16kd_no_outreg" -o sim >"$out/log/build_dp16kd_no_outreg.log" 2>&1 \
  || fail_early "DP16KD fault build failed, see $out/log/build_dp16kd_no_outreg.log"

# the netlist against the RTL, the same bench and models
build() {
  local name=$1
  shift
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs --top-module tb_jtag_top \
    -GVARIANT=\"$variant\" "$@" "$root"/sim/ecp5/*.sv "$root/tb/tb_jtag_top.sv" --Mdir "$out/obj_$name" -o sim >"$out/log/build_$name.log" 2>&1
}

# cells_sim_ecp5.v declares DP16KD without any behaviour and has no MULT18X18D, so both come from
# tb/ and the empty DP16KD is cut out of a copy. NO_INCLUDES drops cells_ff.vh and cells_io.vh,
# which the file includes twice and the netlist does not use.
sed '/^module DP16KD(/,/^endmodule/d' "$lattice/cells_sim_ecp5.v" >"$out/cells_sim_ecp5.v"
grep -q "^module DP16KD" "$out/cells_sim_ecp5.v" && fail_early "DP16KD still declared in the cell library copy"
grep -q "^module TRELLIS_FF\|^module LUT4" "$lattice/common_sim.vh" || fail_early "no TRELLIS_FF or LUT4 model in common_sim.vh"
# The generated C++ of the netlist takes about 20 minutes at the default -Os, so it is built
# with little optimization. The run is short either way.
build netlist -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -DELABORATED -DNO_INCLUDES -I"$lattice" \
  "$out/rtsa_top_netlist.v" "$out/cells_sim_ecp5.v" \
  "$root/tb/mult18x18d_model.sv" "$root/tb/dp16kd_model.sv" || fail_early "netlist build failed, see $out/log/build_netlist.log"
build rtl -GFRAME_LEN=512 -DRTSA_GEN_DIR=\""$out/gen"\" $rtl \
  || fail_early "RTL build failed, see $out/log/build_rtl.log"

# runs: name, build, the failure that the bench must report or pass, plusargs
run() {
  local name=$1 binary=$2 expect=$3
  shift 3
  local log=$out/log/$name.log status=FAIL closing
  (cd "$out" && timeout 3600 "obj_$binary/sim" "$@") >"$log" 2>&1
  local code=$?
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  [ -n "$closing" ] || closing="no closing line, exit $code"
  if [ "$expect" != pass ]; then
    [[ $closing =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed ]] && grep -q "$expect" "$log" && status=PASS
  else
    [ $code -eq 0 ] && [[ $closing =~ ^[1-9][0-9]*\ passed,\ 0\ failed ]] && status=PASS
  fi
  echo "$status $name $closing" >"$out/log/$name.status"
}

# both runs draw the same clock phases from +seed, so they must agree event by event
seed=$((1 + ${SIM_SEED:-0}))
plusargs=(+samples="$out/case/samples.txt" +config="$out/case/config.txt" +trigger_us=100 +run_us=5 +seed=$seed)
run dp16kd_model dp16kd pass &
run selftest_dp16kd_no_outreg dp16kd_no_outreg "OUTREG NORMAL: port B read" &
run smoke_rtl rtl pass "${plusargs[@]}" +events="$out/events_rtl.txt" &
run smoke_netlist netlist pass "${plusargs[@]}" +events="$out/events_netlist.txt" &
# thresholds out of reach, so the bench must report that nothing fired
run selftest_smoke_netlist netlist "no trigger output edge" "${plusargs[@]}" +thr_on=ffffffff &
wait

# arbiter events (ts, band, time), output edges, SDRAM commands and data, and the final
# TRIG_COUNT, line by line
compare() {
  local name=$1 expect=$2 rtl_events=$3 netlist_events=$4
  local log=$out/log/$name.log status=FAIL
  if [ ! -s "$rtl_events" ] || [ ! -s "$netlist_events" ]; then
    echo "missing events file" >"$log"
  else
    diff "$rtl_events" "$netlist_events" >"$log"
    local code=$?
    local summary="$(grep -c '^A' "$rtl_events") and $(grep -c '^A' "$netlist_events") events"
    summary="$summary, $(grep -c '^O 1' "$rtl_events") and $(grep -c '^O 1' "$netlist_events") edges"
    summary="$summary, $(grep -c '^M' "$rtl_events") and $(grep -c '^M' "$netlist_events") SDRAM lines"
    if [ "$expect" = pass ]; then
      [ $code -eq 0 ] && grep -q '^A' "$rtl_events" && grep -q '^C' "$rtl_events" && status=PASS
    else
      [ $code -eq 1 ] && status=PASS
    fi
    echo "$summary, diff exit $code" >>"$log"
  fi
  echo "$status $name $(tail -1 "$log")" >"$out/log/$name.status"
}

compare compare_rtl_netlist pass "$out/events_rtl.txt" "$out/events_netlist.txt"
# one band changed in a copy of the netlist events
awk -v bands=$bands '!done && $1 == "A" {$3 = ($3 + 1) % bands; done = 1} {print}' "$out/events_netlist.txt" >"$out/events_changed.txt"
compare selftest_compare_changed fail "$out/events_rtl.txt" "$out/events_changed.txt"

cat "$out"/log/*.status
passed=$(grep -l '^PASS' "$out"/log/*.status | wc -l)
failed=$(grep -L '^PASS' "$out"/log/*.status | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
