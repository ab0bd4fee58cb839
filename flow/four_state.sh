#!/usr/bin/env bash
# usage: flow/four_state.sh wide|narrow
set -u

variant=${1:-}
case $variant in
  wide | narrow) ;;
  *) echo "usage: flow/four_state.sh wide|narrow"; echo "FAIL four_state"; exit 1 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/rel/four_state/$variant
mkdir -p "$out/models" "$out/log"
rm -f "$out"/log/*.status
export TMPDIR=/tmp

fail_early() {
  echo "four_state: $1"
  echo "FAIL four_state"
  exit 1
}

for tool in iverilog vvp yosys yosys-config python3; do
  command -v $tool >/dev/null || fail_early "$tool not found"
done

# tables and the pulse case of the top-level testbench
python3 "$root/flow/gen_tables.py" --frame-len 512 --out "$out/gen" >"$out/log/gen_tables.log" 2>&1 \
  || fail_early "twiddle tables failed"
python3 "$root/tb/check/top_case.py" "$root/tests/cases/tb/top/traffic_pulse.json" --variant "$variant" --frame-len 512 \
  --out "$out/case" >"$out/log/case.log" 2>&1 || fail_early "top case failed"

# Icarus rejects assignment patterns ('{default: ..}, '{re: .., im: ..}) and inside in the RTL,
# so Yosys elaborates it and writes it out as plain Verilog, unsynthesized. SYNTHESIS is defined
# because read_slang needs the primitive declarations of ecp5_cells.sv. It also makes ram_sdp
# place DP16KD cells with the output register, which stay black boxes here and are simulated by
# tb/dp16kd_model.sv. The JTAGG cell is renamed so that the testbench reaches its tasks under
# one name.
rtl="$root/rtl/rtsa_pkg.sv $(ls "$root"/rtl/lib/*.sv | tr '\n' ' ') $(ls "$root"/rtl/shell/*.sv | tr '\n' ' ')"
rtl="$rtl $(ls "$root"/rtl/core/*.sv | tr '\n' ' ') $root/rtl/rtsa_top.sv"
cells=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v
yosys -q -l "$out/log/elaborate.log" -p "
  read_slang -DSYNTHESIS -DRTSA_GEN_DIR=\"$out/gen\" $rtl $cells --top rtsa_top -G VARIANT=\"$variant\" -G FRAME_LEN=512
  proc
  flatten
  bwmuxmap
  cd rtsa_top
  rename u_shell.u_jtag.u_jtagg tap
  cd ..
  write_verilog -noattr $out/rtsa_top_rtl.v
" || fail_early "yosys elaboration failed, see $out/log/elaborate.log"
grep -q "^ *DP16KD " "$out/rtsa_top_rtl.v" || fail_early "no DP16KD in the elaborated design, so the model check proves nothing"

# primitive models, copied with three changes that Icarus 13 needs
cp "$root"/sim/ecp5/*.sv "$out/models/"
sed -i -E "s/state <= tms \? ([A-Z0-9_]+) *: ([A-Z0-9_]+);/state <= tap_state_t'(tms ? \1 : \2);/" "$out/models/JTAGG.sv"
sed -i -E 's/clock\(i == length - 1, data_in\[i\], data_out\[i\]\);/begin logic seen; clock(i == length - 1, data_in[i], seen); data_out[i] = seen; end/' \
  "$out/models/JTAGG.sv"
sed -i -E 's/^( *)if \(FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP"\)/\1if (0)/' "$out/models/EHXPLLL.sv"
[ "$(grep -c "tap_state_t'(tms" "$out/models/JTAGG.sv")" -eq 16 ] || fail_early "JTAGG state casts did not apply"
grep -q "data_out\[i\] = seen" "$out/models/JTAGG.sv" || fail_early "JTAGG scan change did not apply"
grep -q "^ *if (0)$" "$out/models/EHXPLLL.sv" || fail_early "EHXPLLL change did not apply"

echo "+timescale+1ns/1ps" >"$out/cmd.f"
iverilog -g2012 -c "$out/cmd.f" -DELABORATED -Ptb_jtag_top.VARIANT=\"$variant\" -s tb_jtag_top -o "$out/sim.vvp" "$out/rtsa_top_rtl.v" "$out"/models/*.sv \
  "$root/tb/mult18x18d_model.sv" "$root/tb/dp16kd_model.sv" "$root/tb/tb_jtag_top.sv" >"$out/log/compile.log" 2>&1 \
  || fail_early "iverilog failed, see $out/log/compile.log"

# block RAM model against word arrays, once as it is and once with the output register ignored
sed 's/wire \[35:0\] read_b = REGMODE_B == "OUTREG" ? out_b : latch_b;/wire [35:0] read_b = latch_b;/' \
  "$root/tb/dp16kd_model.sv" >"$out/dp16kd_no_outreg.sv"
grep -q "read_b = latch_b;" "$out/dp16kd_no_outreg.sv" || fail_early "DP16KD fault did not apply"
iverilog -g2012 -s tb_dp16kd -o "$out/dp16kd.vvp" "$root/tb/tb_dp16kd.sv" "$root/tb/dp16kd_model.sv" \
  >"$out/log/compile_dp16kd.log" 2>&1 || fail_early "iverilog failed, see $out/log/compile_dp16kd.log"
iverilog -g2012 -s tb_dp16kd -o "$out/dp16kd_no_outreg.vvp" "$root/tb/tb_dp16kd.sv" "$out/dp16kd_no_outreg.sv" \
  >"$out/log/compile_dp16kd_no_outreg.log" 2>&1 || fail_early "iverilog failed, see $out/log/compile_dp16kd_no_outreg.log"

# runs: name, compiled design, the failure that the bench must report or pass, plusargs
run() {
  local name=$1 design=$2 expect=$3
  shift 3
  local log=$out/log/$name.log status=FAIL closing
  (cd "$out" && timeout 3600 vvp -n "$design.vvp" "$@") >"$log" 2>&1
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

samples=+samples=$out/case/samples.txt
run dp16kd_model dp16kd pass &
run selftest_dp16kd_no_outreg dp16kd_no_outreg "OUTREG NORMAL: port B read" &
wait
run four_state_idle sim pass "$samples" +run_us=40 &
run four_state_pulse sim pass "$samples" +config="$out/case/config.txt" +trigger_us=100 +run_us=20 &
run selftest_four_state_x sim "unknown control output" "$samples" +run_us=10 +inject_x=20 &
wait

cat "$out"/log/*.status
passed=$(grep -l '^PASS' "$out"/log/*.status | wc -l)
failed=$(grep -L '^PASS' "$out"/log/*.status | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
